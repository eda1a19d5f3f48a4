# batch_former, scan shift

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 38 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test
# The top holds the reset inactive while shifting.
set_case_analysis 1 [get_ports rst_n]

# Port environment
# Every input, the clock too, is driven from the top's channel, and each output drives about
# 40 um of channel wire and a pin, taken as 8 fF.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port budgets
# The functional budgets stand, well inside the 10 ns shift cycle. scan_en is timed as an
# input rather than held at 1, because OpenSTA passes no rising edge through a clock gate
# whose SE is held at 1 and leaves the registers behind it untimed. Both the scan and the
# capture input of every flop are then timed at the shift clock.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
source [file join [file dirname [file normalize [info script]]] budgets batch_former.rebudget.tcl]
