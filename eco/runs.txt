# bench runs of the ECO that release 1.1 fails
