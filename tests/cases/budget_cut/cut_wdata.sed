s/^set_input_delay {\*}\$outside -max 6\.5 \[get_ports {cfg_wdata\[\*\]}\]$/set_input_delay {*}$outside -max 5.0 [get_ports {cfg_wdata[*]}]/
