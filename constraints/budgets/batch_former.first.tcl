# batch_former, first budget set
# Each port has 900 ps outside the batch former and a minimum of 0, both counted from the mean
# register clock arrival that the sourcing SDC puts in $outside.

# Slices
set_input_delay {*}$outside -max 900 [get_ports {cand bank_aged head_changed write_count read_eligible write_eligible}]
set_input_delay {*}$outside -min 0 [get_ports {cand bank_aged head_changed write_count read_eligible write_eligible}]
set_output_delay {*}$outside -max 900 [get_ports {window_dir pop_* force_*}]
set_output_delay {*}$outside -min 0 [get_ports {window_dir pop_* force_*}]

# Command echo, from the top
set_input_delay {*}$outside -max 900 [get_ports echo_*]
set_input_delay {*}$outside -min 0 [get_ports echo_*]

# Reset, from the core reset synchronizer
# A group of its own from run 12; until then it shared the echo inputs' group.
set_input_delay {*}$outside -max 900 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Configuration, from the register file
set_input_delay {*}$outside -max 900 [get_ports {write_high write_low read_to_write_cost write_to_read_cost grant_credits nready_credits}]
set_input_delay {*}$outside -min 0 [get_ports {write_high write_low read_to_write_cost write_to_read_cost grant_credits nready_credits}]

# Grant, to the grant port register
set_output_delay {*}$outside -max 900 [get_ports {grant_valid grant_data}]
set_output_delay {*}$outside -min 0 [get_ports {grant_valid grant_data}]

# Scan
set_input_delay {*}$outside -max 900 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 900 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
