s/^set_input_delay {\*}\$outside -max 3\.0 \[get_ports est_ready\]$/set_input_delay {*}$outside -rise -max 3.0 [get_ports est_ready]/
