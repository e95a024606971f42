#!/usr/bin/env python3
import sys

USAGE = "usage: add_port.py SDC PORT OUTPUT"

if len(sys.argv) != 4:
    sys.exit(USAGE)
source, port, output = sys.argv[1:]
text = open(source).read()
if "set_input_delay" not in text:
    sys.exit("add_port: %s holds no input delay" % source)
line = "set_input_delay -max -clock clk_core 6.0 [get_ports %s]\n" % port
open(output, "w").write(text.replace("\n# the routed clock tree\n", "\n" + line + "\n# the routed clock tree\n", 1))
print("add_port: an input delay on %s added to %s" % (port, output))
