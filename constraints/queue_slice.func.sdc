# queue_slice, functional mode

# clk
create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has only a typical view, so its delays take 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_32x46]

# Test
# The flow leaves scan_en free, so that hold repair also covers the enable's paths into the SE
# pins, which shift mode times.
if {[info exists ::env(SIGNOFF_MODE)]} {
  # scan_en is low in functional mode.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en switches only under the 10 ns shift clock, and shift mode times its setup there.
  set_false_path -setup -from [get_ports scan_en]
}

# Port environment
# Every input, the clock too, is driven from the top's channel, and each output drives about
# 40 um of channel wire and a pin, taken as 8 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets
# The rebudget set: each port group takes the latest and earliest delay that the top delivers
# to any instance in flat timing, with 25 ps of setup and 20 ps of hold margin, counted from the
# mean register clock arrival. The first set (900 ps outside and a minimum of 0) and the
# delivered delays that the rebudget rests on stand beside it in budgets/.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source [file join [file dirname [file normalize [info script]]] budgets queue_slice.rebudget.tcl]
