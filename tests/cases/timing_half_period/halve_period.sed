s/^set core_period 8\.695$/set core_period 4.3475/
