# Pin placement from the data flow
set checkpoint 3_macros.odb
source [file dirname [info script]]/open.tcl

set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set plan [open $build/4_pins.plan w]

# Bits of a port, lowest index first
proc bits {base} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base || [string first "$base\[" $name] == 0} {
      lappend found $name
    }
  }
  return [lsort -dictionary $found]
}

# One pin on an edge, on the nearest M4 or M5 track (every 0.048 um from 0.012)
proc put {name edge position layer} {
  upvar #0 width width height height plan plan
  set track [expr {round(($position - 0.012) / 0.048) * 0.048 + 0.012}]
  set size {0.24 0.024}
  switch $edge {
    west {
      set location [list 0.12 $track]
    }
    east {
      set location [list [expr {$width - 0.12}] $track]
    }
    south {
      set location [list $track 0.12]
      set size {0.024 0.24}
    }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  puts $plan [format "%s %s %.3f" $name $edge $track]
}

# A group of pins spread evenly between two points of an edge
proc spread {names edge from to layer} {
  set step [expr {($to - $from) / max(1, [llength $names])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    put $name $edge $position $layer
    set position [expr {$position + $step}]
  }
}

switch $level {
  queue_slice {
    # Every pin faces the batch former. The top's interfaces come in at the south end,
    # the clock at mid-height, and each bank group's candidate, pop and status pins above it
    # in group order, so that the wires to the batch former run straight across the channel.
    set south {}
    foreach base {credit_valid credit_queue enq_valid enq_dir enq_group enq_bank enq_entry
                  echo_code echo_phase echo_own echo_group echo_bank echo_row
                  rst_n scan_en scan_in scan_out
                  timing_rcd timing_rp timing_rtp timing_ras timing_wr timing_wtr_l timing_wtr_s
                  timing_rfc timing_rfcsb age_limit} {
      lappend south {*}[bits $base]
    }
    spread $south east [expr {0.02 * $height}] [expr {0.46 * $height}] $pin_layer_horizontal
    put clk east [expr {0.5 * $height}] $pin_layer_horizontal

    set former {}
    foreach group {0 1 2 3} {
      lappend former {*}[lrange [bits cand] [expr {$group * 52}] [expr {$group * 52 + 51}]]
      lappend former [lindex [bits pop_valid] $group]
      lappend former {*}[lrange [bits pop_bank] [expr {$group * 2}] [expr {$group * 2 + 1}]]
      lappend former [lindex [bits pop_dir] $group]
      lappend former {*}[lrange [bits bank_aged] [expr {$group * 4}] [expr {$group * 4 + 3}]]
      lappend former {*}[lrange [bits head_changed] [expr {$group * 4}] [expr {$group * 4 + 3}]]
    }
    foreach base {read_count write_count read_eligible write_eligible force_valid force_group force_bank window_dir} {
      lappend former {*}[bits $base]
    }
    spread $former east [expr {0.54 * $height}] [expr {0.98 * $height}] $pin_layer_horizontal
  }

  batch_former {
    # Slice pins face their slice across the channel: slices 0 and 2 on the west edge, 1 and 3
    # on the east, each at the height of the slice's own pin. Bit k of a slice port is bit
    # k + s * (slice port width) of the batch former's port for slice s, and a slice's
    # single-bit port is bit s.
    set slice_height [lindex [exec cat $builds/queue_slice/2_floorplan.outline] 1]
    set file [open $builds/queue_slice/4_pins.plan]
    set slice_pins [split [string trim [read $file]] "\n"]
    close $file
    foreach slice {0 1 2 3} {
      set edge [expr {$slice % 2 ? "east" : "west"}]
      set offset [expr {($slice / 2) * ($slice_height + $channel)}]
      foreach line $slice_pins {
        set name [lindex $line 0]
        set position [lindex $line 2]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
        if {$base ni {cand pop_valid pop_bank pop_dir bank_aged head_changed read_count write_count
                      read_eligible write_eligible force_valid force_group force_bank}} {
          continue
        }
        if {$index eq ""} {
          set bit $slice
        } else {
          set bit [expr {$index + $slice * [llength [bits $base]] / 4}]
        }
        put "$base\[$bit\]" $edge [expr {$position + $offset}] $pin_layer_horizontal
      }
    }

    # South edge
    # Configuration and echo come from the top's channel logic to the west of the clock entry,
    # the grant leaves to the east towards the grant port register.
    set west {}
    foreach base {write_high write_low read_to_write_cost write_to_read_cost grant_credits nready_credits
                  rst_n scan_en scan_in scan_out echo_column echo_rank echo_group echo_bank} {
      lappend west {*}[bits $base]
    }
    set east {}
    foreach base {window_dir grant_valid grant_data} {
      lappend east {*}[bits $base]
    }
    spread $west south [expr {0.04 * $width}] [expr {0.46 * $width}] $pin_layer_vertical
    put clk south [expr {0.5 * $width}] $pin_layer_vertical
    spread $east south [expr {0.54 * $width}] [expr {0.96 * $width}] $pin_layer_vertical
  }

  snipefish {
    # South edge, in the back end's order
    # The clock and reset enter under the batch former, between the credit and echo groups.
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "batch_former"} {
        set centre [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
      }
    }
    set west {}
    foreach base {desc_valid desc_data credit_return} {
      lappend west {*}[bits $base]
    }
    set east {}
    foreach base {echo_data grant_valid grant_data} {
      lappend east {*}[bits $base]
    }
    spread $west south $channel [expr {$centre - 2.0}] $pin_layer_vertical
    put clk south [expr {$centre - 0.5}] $pin_layer_vertical
    put rst_n south [expr {$centre + 0.5}] $pin_layer_vertical
    spread $east south [expr {$centre + 2.0}] [expr {$width - $channel}] $pin_layer_vertical

    # West edge
    # The register port sits low, next to the register file in the south-west channel.
    set west {}
    foreach base {cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata reg_clk reg_rst_n
                  scan_en scan_mode scan_in scan_out} {
      lappend west {*}[bits $base]
    }
    spread $west west $south_channel [expr {$height - $outer_margin}] $pin_layer_horizontal
  }
}
close $plan

# Every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "[$bterm getName] has no place in the pin plan"
  }
}
write_db $build/4_pins.odb
