# Liberty timing model of the loaded design, with the derates of its constraints
# write_timing_model sets every set_timing_derate aside while it times the design. The slice's
# SS view came out byte for byte the same with and without the derates in its constraints, and
# in run 7 that left the views' setup and hold arcs up to 30 ps (slice) and 54 ps (top) short of
# sign-off. The derates are folded into annotated delays here, which write_timing_model keeps.
# The level above derates the model's delay arcs again, as it does any cell's, but not its setup
# and hold arcs, so the check arcs keep the derates and the delay tables are set back afterwards
# by the global cell derate, which the constraints of every level share.
proc write_derated_timing_model {sdc_lines scene library cell file} {
  # Derates of the constraints
  # Only early and late cell and net derates, for the whole design or a library cell, are
  # understood. Any other form stops the stage rather than being left out of the view.
  set derates [dict create cell {early 1.0 late 1.0} net {early 1.0 late 1.0}]
  set masters {}
  foreach line $sdc_lines {
    if {![regexp {^\s*set_timing_derate\M} $line]} {
      continue
    }
    if {![regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+([0-9.]+)(.*)$} $line \
            -> side type factor objects]} {
      error "timing model: no rule to fold '$line' into the arc delays"
    }
    set objects [string trim $objects]
    if {$objects eq ""} {
      dict set derates $type $side $factor
    } elseif {$type eq "cell" && [regexp {^\[get_lib_cells [^\]]+\]$} $objects]} {
      foreach lib_cell [uplevel #0 [list subst $objects]] {
        dict set masters [get_property $lib_cell name] $side $factor
      }
    } else {
      error "timing model: no rule to fold '$line' into the arc delays"
    }
  }
  puts "timing model: derates $derates, by master {$masters}"

  # Delays with the derates folded in
  # Arcs of a cell between the same two pins under different conditions are written one by one,
  # but the reader cannot match the condition of some of them (on OA222x2, OAI21x1, AO21x1 and
  # others in the kit) and leaves those with the unconditional value. Read back that way, the
  # slice's setup slack at SS moved by up to 3.5 ps and its hold slack by up to 16.7 ps. The
  # unconditional value now goes first, as the least early and greatest late delay of all the
  # arcs between the pins, which is what the analysis takes from parallel arcs anyway, and each
  # condition that the reader can match then sets its own arc. Timing checks are left out, so
  # they stay with the delay calculator, and the constraints derate no checks.
  set sdf [file rootname $file].sdf
  write_sdf -scene $scene -digits 6 -no_timestamp -no_version $sdf
  set stream [open $sdf]
  set lines [split [read $stream] "\n"]
  close $stream
  set scaled {}
  set factors [dict get $derates cell]
  set paths {}
  set condition ""
  set arcs 0
  set depth 0
  foreach line $lines {
    if {$depth || [regexp {^\s*\(TIMINGCHECK\s*$} $line]} {
      incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      continue
    }
    if {[regexp {^\s*\(COND (.*\S)\s*$} $line -> condition]} {
      continue
    }
    if {[regexp {^\s*\((IOPATH|INTERCONNECT) (.*)$} $line -> kind rest]
        && [regexp -indices {\((?:[-0-9.eE]*:[-0-9.eE]*:[-0-9.eE]*)?\)} $rest first]} {
      set ends [string trim [string range $rest 0 [lindex $first 0]-1]]
      set delays [lmap {match early late} [regexp -all -inline {\(([-0-9.eE]*):[-0-9.eE]*:([-0-9.eE]*)\)|\(\)} \
        [string range $rest [lindex $first 0] end]] {
        list $early $late
      }]
      dict lappend paths [list $kind $ends] [list $condition $delays]
      set condition ""
      continue
    }
    dict for {key entries} $paths {
      lassign $key kind ends
      set derate [expr {$kind eq "IOPATH" ? $factors : [dict get $derates net]}]
      set merged {}
      foreach entry $entries {
        set merged [lmap old [expr {[llength $merged] ? $merged : [lindex $entry 1]}] new [lindex $entry 1] {
          lassign $old old_early old_late
          lassign $new new_early new_late
          list [expr {$old_early eq "" ? $new_early : $new_early eq "" ? $old_early : min($old_early, $new_early)}] \
            [expr {$old_late eq "" ? $new_late : $new_late eq "" ? $old_late : max($old_late, $new_late)}]
        }]
      }
      foreach entry [concat [list [list "" $merged]] [lsearch -all -inline -not -index 0 $entries ""]] {
        lassign $entry condition delays
        set triples [lmap pair $delays {
          lassign $pair early late
          if {$early eq "" || $late eq ""} {
            string cat "()"
          } else {
            format "(%.6f::%.6f)" [expr {$early * [dict get $derate early]}] [expr {$late * [dict get $derate late]}]
          }
        }]
        if {$condition eq ""} {
          lappend scaled "    ($kind $ends [join $triples])"
        } else {
          lappend scaled "    (COND $condition" "     ($kind $ends [join $triples]))"
        }
        incr arcs
      }
    }
    set paths {}
    set condition ""
    if {[regexp {^\s*\(CELLTYPE "([^"]+)"\)} $line -> master]} {
      set factors [dict merge [dict get $derates cell] [expr {[dict exists $masters $master] ? [dict get $masters $master] : {}}]]
    }
    lappend scaled $line
  }
  set stream [open $sdf w]
  puts -nonewline $stream [join $scaled "\n"]
  close $stream
  # The conditions that the reader cannot match are already covered by the unconditional value.
  suppress_message STA 191
  read_sdf -scene $scene $sdf
  unsuppress_message STA 191
  file delete $sdf
  puts "timing model: $arcs arcs derated"

  write_timing_model -scene $scene -library_name $library -cell_name $cell $file

  # Delay tables back by the derate of the level above
  # The level above derates a model arc as it does a cell's, the delay arcs late and the minimum
  # clock tree latency early. Only the part of a delay that was derated here is set back, which
  # is its value at the load the model was written with (the pin's capacitance). The rest of the
  # table is the output driver's change with load, which write_timing_model takes from the
  # library without derates and the level above derates once. Where every path has the 5% alone,
  # the tables come out as write_timing_model gives them without derates.
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set scaled {}
  set type ""
  set divisor ""
  set load 0.0
  set index {}
  foreach line $lines {
    if {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)\s*;} $line -> load]} {
    } elseif {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set divisor [dict get $derates cell [expr {$type eq "min_clock_tree_path" ? "early" : "late"}]]
      set index {}
    } elseif {$divisor ne "" && [regexp {^\s*index_1\s*\(\s*"([^"]*)"} $line -> numbers]} {
      set index [lmap number [split $numbers ","] {string trim $number}]
    } elseif {$divisor ne "" && [regexp {^\s*values\s*\(} $line]} {
      if {![regexp {^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$} $line -> head numbers tail]
          || [llength $index] > 1 && [llength [split $numbers ","]] != [llength $index]} {
        error "timing model: no rule to set back the table at '$line' in $file"
      }
      set values [lmap number [split $numbers ","] {string trim $number}]
      set at_load [lindex $values 0]
      if {[llength $index] > 1} {
        set segment 0
        while {$segment < [llength $index] - 2 && $load > [lindex $index $segment+1]} {
          incr segment
        }
        lassign [lrange $index $segment $segment+1] low high
        lassign [lrange $values $segment $segment+1] low_value high_value
        set at_load [expr {$low_value + ($load - $low) * ($high_value - $low_value) / ($high - $low)}]
      }
      set line $head[join [lmap value $values {format %.5f [expr {$value - $at_load * (1 - 1.0 / $divisor)}]}] ","]$tail
      set divisor ""
    } elseif {[regexp {^\s*\}} $line]} {
      set divisor ""
    }
    lappend scaled $line
  }
  set stream [open $file w]
  puts -nonewline $stream [join $scaled "\n"]
  close $stream
}
