# Flow settings, by stage

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {R L SL} {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set sram_master fakeregfile_32x46
set sram_lef $platform/lef/$sram_master.lef
set site asap7sc7p5t
set partitions {queue_slice batch_former}

# Liberty by corner
# The flow times the slow and fast corners. The typical one only serves the partitions' views,
# since sign-off reads a hardened block at all three.
set corners {slow fast}
set corner_tags {slow SS fast FF typical TT}
foreach {corner tag} $corner_tags {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
    }
    lappend files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    lappend files $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  dict set liberty $corner $files
}
# The SRAM has one typical view, read at every corner and derated 10% in the SDC.
set sram_liberty $platform/lib/NLDM/$sram_master.lib

# Synthesis
set synth_vts {LVT RVT}
set flop_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set clock_gate_cell ICGx1_ASAP7_75t_R
set clock_gate_pins ENA:CLK:GCLK
set clock_gate_test_pin SE
# An enable gets a clock gate only when it holds at least 4 flops, because a gate for fewer
# costs more area than their enable muxes.
set clock_gate_min_flops 4
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set synchronizer_modules {sync_bit reset_sync}
set synth_period_ps 1250

# Floorplan
set utilization {queue_slice 0.54 batch_former 0.50}
set slice_aspect 1.8
# The top's outline is fixed at RTL freeze.
set die_width 318.816
set die_height 167.184
# Channels are whole steps of the 0.432 um partition grid, so partitions land on the top's tracks.
# The channel between stacked slices also sets the batch former's height.
set channel 9.936
set vertical_channel 11.664
set south_channel 11.664
set core_margin 1.08

# Macros
set sram_column_gap 4.0
set sram_row_gap 1.08
set sram_halo 0.5
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set partition_top_layer M6
set top_layer M7

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513}
set m8_strap {-width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0}
set m9_strap {-width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0}

# Scan
set scan_chains {queue_slice 2 batch_former 2 snipefish 11}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Placement
set place_density {queue_slice 0.62 batch_former 0.58 snipefish 0.55}
set placement_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
# Buffers barred from the scan enable's tree (flow/place.tcl)
set scan_enable_dont_use {BUFx5* BUFx6* BUFx8* BUFx10* BUFx12* BUFx16* BUFx24*}
set slvt_cells *_ASAP7_75t_SL
set slvt_limit 25
# Setup repair aims this far above zero, in ps, because legalizing its changes cost up to
# 23 ps in the top's crowded channels.
set setup_repair_margin 20

# Clock tree
# The platform estimates clock wire at M3's resistance. Trees are routed on M4 and up, so the
# estimate takes M5's.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# Port registers within this share of the period of their clock's mean arrival at the slow corner
# after the tree (sign-off allows 5%), and the buffer that delays a leaf net whose registers come
# earlier.
set port_skew_target 0.02
set port_skew_buffer BUFx4_ASAP7_75t_L
set clock_estimate_layer M5
set clock_bottom_layer M4
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
# Hold inside a block reads a few ps worse in flat timing than alone, so the blocks keep 10 ps.
set hold_repair_margin 10

# Routing
set routing_adjustment 0.25
set antenna_iterations 5
set filler_cells {}
foreach tag {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$tag
  }
}
set rcx_rules $platform/rcx_patterns.rules
# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set upper_layer_rc {M8 {8.4e-3} M9 {8.9e-3}}
