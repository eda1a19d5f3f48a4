# queue_slice, first budget set
# Each port has 900 ps outside the slice and a minimum of 0, both counted from the mean register
# clock arrival that the sourcing SDC puts in $outside.

# Enqueue, from the intake
set_input_delay {*}$outside -max 900 [get_ports enq_*]
set_input_delay {*}$outside -min 0 [get_ports enq_*]

# Reset, from the core reset synchronizer
# A group of its own from run 12; until then it shared the enqueue inputs' group.
set_input_delay {*}$outside -max 900 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Command echo, from the echo fan-out
set_input_delay {*}$outside -max 900 [get_ports echo_*]
set_input_delay {*}$outside -min 0 [get_ports echo_*]

# Configuration writes, from the register file
# Run 3 timed this budget on the static timing and age limit ports that these replace.
set_input_delay {*}$outside -max 900 [get_ports config_*]
set_input_delay {*}$outside -min 0 [get_ports config_*]

# Queue credits, to the intake
set_output_delay {*}$outside -max 900 [get_ports credit_*]
set_output_delay {*}$outside -min 0 [get_ports credit_*]

# Batch former
set_input_delay {*}$outside -max 900 [get_ports {window_dir pop_* force_*}]
set_input_delay {*}$outside -min 0 [get_ports {window_dir pop_* force_*}]
set_output_delay {*}$outside -max 900 [get_ports {cand bank_aged head_changed read_* write_*}]
set_output_delay {*}$outside -min 0 [get_ports {cand bank_aged head_changed read_* write_*}]

# Scan
set_input_delay {*}$outside -max 900 [get_ports {scan_en scan_in}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in}]
set_output_delay {*}$outside -max 900 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
