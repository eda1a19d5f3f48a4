# Pin placement from the data flow
set checkpoint 3_macros.odb
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/column.tcl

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
                  rst_n scan_en scan_in scan_out config_write config_select config_data} {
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
    foreach base {write_count read_eligible write_eligible force_valid force_group force_bank window_dir} {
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
      set offset [expr {($slice / 2) * ($slice_height + [slice_channel $slice_height])}]
      foreach line $slice_pins {
        set name [lindex $line 0]
        set position [lindex $line 2]
        regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base index
        if {$base ni {cand pop_valid pop_bank pop_dir bank_aged head_changed write_count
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
    # Every pin from the pin order file
    # The file fixes the top's pins for chip integration, so a pin off its edge, layer or track,
    # or out of order, stops the stage rather than being moved.
    set file [open [file dirname [info script]]/../constraints/snipefish.pins]
    set lines [split [read $file] "\n"]
    close $file
    set layers [dict create south $pin_layer_vertical west $pin_layer_horizontal]
    set count {south 0 west 0}
    set previous {south 0 west 0}
    foreach line $lines {
      if {[regexp {^\s*(#|$)} $line]} {
        continue
      }
      if {[llength $line] != 5 || ![dict exists $layers [lindex $line 0]]} {
        error "snipefish.pins: unreadable line '$line'"
      }
      lassign $line edge place layer position name
      set length [expr {$edge eq "south" ? $width : $height}]
      set track [expr {($position - 0.012) / 0.048}]
      if {$position <= 0 || $position >= $length} {
        error "snipefish.pins: $name at $position um is off the $edge edge"
      }
      if {$layer ne [dict get $layers $edge] || abs($track - round($track)) > 1e-6} {
        error "snipefish.pins: $name at $position um on $layer is off the [dict get $layers $edge] tracks"
      }
      if {$place != [dict get $count $edge] + 1 || $position <= [dict get $previous $edge]} {
        error "snipefish.pins: $name is out of order on the $edge edge"
      }
      dict incr count $edge
      dict set previous $edge $position
      if {[$block findBTerm $name] eq "NULL"} {
        error "snipefish.pins: $name is not a port of snipefish"
      }
      put $name $edge $position $layer
    }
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
