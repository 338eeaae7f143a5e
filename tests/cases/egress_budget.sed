s/^set_output_delay {\*}\$outside -max 650 \[get_ports {out_valid out_data\* out_result\*}\]$/set_output_delay {*}$outside -max 600 [get_ports {out_valid out_data* out_result*}]/
