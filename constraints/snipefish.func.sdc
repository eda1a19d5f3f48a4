# snipefish, functional mode

# clk
create_clock -name clk -period 1250 [get_ports clk]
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
# The flow leaves scan_en and scan_mode free, so that hold repair also covers the enable's paths
# into the SE pins, which shift mode times.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en and scan_mode are low in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
}

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Slew at partition pins
# The partitions' views carry no transition limit on their pins. Without one here, a net into all
# four slices (103.7 fF in run 7) reached 1.94 ns at a slice pin, far beyond the view's tables,
# and flat timing missed setup by 87.5 ps where the top's own run read it met. The cells' limit
# of 320 ps is therefore held on every pin, partition pins included.
set_max_transition 320 [current_design]

# Port budgets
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

# Scan
# Scan pins carry nothing in functional mode, but SDFH keeps its SI checks whatever scan_en is,
# so chains 0 to 9 get the descriptor's budget on clk and chain 10 the register port's on reg_clk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set register_scan_in [get_ports {scan_in[10]}]
set register_scan_out [get_ports {scan_out[10]}]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$register -max 4000 $register_scan_in
set_input_delay {*}$register -min 0 $register_scan_in
set_output_delay {*}$register -max 4000 $register_scan_out
set_output_delay {*}$register -min 0 $register_scan_out

# Hold margin on the clk inputs, in the flow only
# Sign-off of the top times the clk inputs from the mean clock arrival over the top's own
# registers. Flat timing (scripts/flat_timing.sh) times them from the mean over every register
# of the block, and the partitions' registers are clocked earlier than the top's. In run 13 that
# mean came 21.0 ps before the top's own at FF (310.2 ps against 331.3 ps), and scan_in[3] into
# u_register_file.hash_mask[83] met hold by 13.9 ps at the top and missed it by 7.1 ps flat. The
# flow therefore repairs the clk inputs' hold from 30 ps before sign-off's reference: the 21 ps
# measured, and 9 ps for the slice's clock tree, which differs from run to run. Setup keeps the
# budgets above; the clk inputs' setup slack at SS was 114.2 ps or more in run 13.
if {![info exists ::env(SIGNOFF_MODE)]} {
  set_input_delay {*}$core -min -30 [get_ports {desc_* echo_*}]
  set_input_delay {*}$core -min -30 $core_scan_in
}

# Scan enable, free in the flow only
# The tester drives scan_en into both domains, so it is launched on each clock. The crossing
# bounds below then drop the hold check of the other clock's launch, and every SE pin keeps one.
if {![info exists ::env(SIGNOFF_MODE)]} {
  # scan_en switches only under the 10 ns shift clock, and shift mode times its setup there.
  set_false_path -setup -from [get_ports scan_en]
  set_input_delay {*}$core -max 500 [get_ports scan_en]
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$register -max 4000 -add_delay [get_ports scan_en]
  set_input_delay {*}$register -min 0 -add_delay [get_ports scan_en]
}

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through their reset_sync,
# so they reach only synchronizer stages. Assertion must reach them within one clk period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The register port's request and acknowledge cross through sync_bit, and the words they qualify
# are held until the other side has seen them. One clk period bounds every path between the
# clocks, so a word settles before the synchronized request or acknowledge that samples it.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
