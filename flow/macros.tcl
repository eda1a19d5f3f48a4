# Macro placement and taps
set checkpoint 2_floorplan.odb
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/column.tcl

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]

# place_macro refuses a macro outside the core or over another one, which stops the stage.
switch $level {
  queue_slice {
    # SRAM cluster
    # Two columns of two at the west edge, all mirrored so that their pins face east.
    # Group l sits in row l/2, even groups in the inner column next to the logic.
    set srams {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $sram_master} {
        lappend srams [$inst getName]
      }
    }
    set master [[ord::get_db] findMaster $sram_master]
    set sram_width [expr {[$master getWidth] / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
    set cluster_y [expr {$core_y + ($core_height - 2 * $sram_height - $sram_row_gap) / 2}]
    set outer_x $core_x
    set inner_x [expr {$outer_x + $sram_width + $sram_column_gap}]
    foreach name [lsort -dictionary $srams] group {0 1 2 3} {
      set x [expr {$group % 2 ? $outer_x : $inner_x}]
      set y [expr {$cluster_y + ($group / 2) * ($sram_height + $sram_row_gap)}]
      place_macro -macro_name $name -location [list $x $y] -orientation MY
    }

    # Hold-buffer gaps
    # Global placement keeps logic out of the strip in front of each SRAM's pins, so the hold
    # buffers that its inputs need can be placed next to them.
    foreach name $srams {
      set box [[$block findInst $name] getBBox]
      set x [expr {[$box xMax] / double($dbu)}]
      create_blockage -region [list $x [expr {[$box yMin] / double($dbu)}] [expr {$x + $sram_column_gap}] [expr {[$box yMax] / double($dbu)}]] -soft
    }
    set halo $sram_halo
  }
  snipefish {
    # Partitions
    # The batch former stands full height in the middle with two slices on each side.
    # East slices are mirrored so that their pins face it too.
    set slice [[ord::get_db] findMaster queue_slice]
    set slice_width [expr {[$slice getWidth] / double($dbu)}]
    set slice_height [expr {[$slice getHeight] / double($dbu)}]
    set former_x [expr {2 * $vertical_channel + $slice_width}]
    set east_x [expr {$former_x + [[[ord::get_db] findMaster batch_former] getWidth] / double($dbu) + $vertical_channel}]
    foreach inst [$block getInsts] {
      switch [[$inst getMaster] getName] {
        queue_slice {
          regexp {(\d+)\D*$} [$inst getName] -> index
          set column [expr {$index % 2}]
          set row [expr {$index / 2}]
          set x [expr {$column ? $east_x : $vertical_channel}]
          set y [expr {$south_channel + $row * ($slice_height + [slice_channel $slice_height])}]
          place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$column ? "MY" : "R0"}] -exact
        }
        batch_former {
          place_macro -macro_name [$inst getName] -location [list $former_x $south_channel] -orientation R0 -exact
        }
      }
    }
    set halo $core_margin
  }
  default {
    set halo 0
  }
}

# Taps
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

write_db $build/3_macros.odb
