# snipefish, scan shift

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 38 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test
# scan_mode is high while shifting, and both resets are held inactive.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports reg_rst_n]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The functional budgets stand, well inside the 10 ns shift cycle.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# Descriptor intake
set_input_delay {*}$core -max 500 [get_ports desc_*]
set_input_delay {*}$core -min 0 [get_ports desc_*]

# Credit return
set_output_delay {*}$core -max 500 [get_ports credit_*]
set_output_delay {*}$core -min 0 [get_ports credit_*]

# Command echo
set_input_delay {*}$core -max 560 [get_ports echo_*]
set_input_delay {*}$core -min 0 [get_ports echo_*]

# Granted transaction
set_output_delay {*}$core -max 625 [get_ports grant_*]
set_output_delay {*}$core -min 0 [get_ports grant_*]

# Register port
set_input_delay {*}$register -max 4000 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_input_delay {*}$register -min 0 [get_ports {cfg_req cfg_write cfg_addr cfg_wdata}]
set_output_delay {*}$register -max 4000 [get_ports {cfg_ack cfg_rdata}]
set_output_delay {*}$register -min 0 [get_ports {cfg_ack cfg_rdata}]

# Scan chains
# The tester drives scan_in and strobes scan_out a quarter of the shift cycle from each edge.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set register_scan_in [get_ports {scan_in[10]}]
set register_scan_out [get_ports {scan_out[10]}]
set_input_delay {*}$core -max 2500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 2500 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 2500 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out

# Scan enable
# scan_en is timed as an input rather than held at 1, because OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1 and leaves the registers behind it untimed. Both
# the scan and the capture input of every flop are then timed at the shift clock.
set_input_delay {*}$core -max 2500 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# Crossings between clk and reg_clk
# The register port's request and acknowledge cross through sync_bit, and the words they qualify
# are held until the other side has seen them. One clk period bounds every path between the
# two clocks' registers, as in functional mode. No chain crosses, because chain 10 holds the
# reg_clk flops alone. The bounds start at registers, so that scan_en, which the tester drives
# into both domains, is timed at the shift clock into the reg_clk flops too.
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [all_registers -clock clk] -to [get_clocks reg_clk]
set_false_path -hold -from [all_registers -clock clk] -to [get_clocks reg_clk]
