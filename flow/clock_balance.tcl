# Port registers' clock arrivals, balanced by the tree stage and again by the ECO stage
# Sign-off holds every register on a port path within 5% of the period of its clock's mean
# arrival, taken midway between the early and the late arrival at each corner over every register
# of the clock (sign-off's timing rules, 'clocks'). The tree builder balances the branches behind
# clock gates only coarsely, and in run 6 the 27 input_source registers of the top's intake, behind
# one gate, came 75 ps before the mean at SS (62.5 ps allowed). A leaf net whose port registers
# arrive on average more than a target share of the period before the reference gets a buffer,
# round by round, until none does.
#
# The tree stage measures on placement parasitics, with the late arrival at the slow corner and the
# mean over the port registers as reference. On run 8's routed top that estimate put the intake's
# leaf 49 ps before that mean and the extraction 40 ps before sign-off's mean, where sign-off read
# 75.1 ps: the placement estimate ran 25 to 80 ps late leaf by leaf, and the late arrival leaves out
# the early one that sign-off averages in. The ECO stage therefore measures again on the extracted
# parasitics, the way sign-off does.

proc port_register_clock_pins {} {
  set sources {}
  foreach clock [all_clocks] {
    lappend sources {*}[get_full_name [get_property $clock sources]]
  }
  set pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $sources} {
      continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint] {
      set clock [$end target_clk]
      if {$clock ne "NULL"} {
        dict set pins [get_full_name [[[$end path] pin] instance]] [get_name $clock]
      }
    }
  }
  foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 \
                   -unique_paths_to_endpoint] {
      set start [lindex [[$end path] pins] 0]
      set clock [sta::get_property $end startpoint_clock]
      if {![$start is_top_level_port] && $clock ne "NULL"} {
        dict set pins [get_full_name [$start instance]] [get_name $clock]
      }
    }
  }
  # Registers only: a partition's pins carry its own tree's latency in its view.
  set found {}
  dict for {instance clock} $pins {
    set pin [get_pins -quiet $instance/CLK]
    if {$pin ne ""} {
      dict lappend found $clock $pin
    }
  }
  return $found
}

# Arrival of a register's clock pin as sign-off takes it: midway between the early and the late
# arrival of the rising edge at the slow corner, by the procedure that the constraints source for
# their mean (at_vertex of the sign-off constraints' clock_arrival helpers).
proc midway_slow_arrival {clock pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times $clock slow]} {
    error "$::level: no arrival of $clock at [get_full_name $pin] at the slow corner"
  }
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# A cell whose outputs drive nothing
proc dummy_load {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# Leaf nets before the reference by more than target (in ps): a leaf net moves behind a buffer as a
# whole, so that the registers left on it do not speed up. A net that a port or a clock gate's
# output drives, or that feeds more than registers, stays as it is. With extracted set, arrivals
# and the reference are sign-off's (above); otherwise the late arrival and the port registers' mean.
proc early_port_leaves {clock pins target extracted} {
  # The arrivals are read from the timing graph, which a slack query brings up to date.
  sta::worst_slack_cmd max
  set arrivals {}
  set leaves {}
  foreach pin $pins {
    if {$extracted} {
      set arrival [midway_slow_arrival $clock $pin]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    lappend arrivals $arrival
    dict lappend leaves [[sta::sta_to_db_pin $pin] getNet] $arrival
  }
  if {$extracted} {
    set mean [mean_clock_arrival $clock slow]
  } else {
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  }
  set early {}
  set earliest 0.0
  dict for {net leaf} $leaves {
    set before [expr {$mean - [tcl::mathop::+ {*}$leaf] / [llength $leaf]}]
    set driver [$net getFirstOutput]
    if {$before <= $target || $driver eq "NULL"
        || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    # A clock gate counts as sequential, but a buffer ahead of it delays its whole branch. On the
    # routed tree a dummy load of the tree builder (a buffer whose output drives nothing) moves with
    # the leaf's registers: on run 8's top the intake's early leaf carried one (clkload114). The tree
    # stage counts such a leaf as balanced by the builder and leaves it.
    set registers 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$iterm isInputSignal] && (![$master isSequential] || [string match ICG* [$master getName]])
          && !($extracted && [dummy_load $inst])} {
        set registers 0
      }
    }
    if {$registers} {
      lappend early $net
      set earliest [expr {max($earliest, $before)}]
    }
  }
  return [list $early $mean $earliest [llength $pins]]
}

# Buffers ahead of early leaf nets, round by round. Each buffer and net gets a name of its own,
# since insert_buffer finds the net by name; the prefixes keep the two stages' names apart.
proc balance_port_registers {share extracted buffer_prefix net_prefix} {
  global port_skew_buffer dbu
  set inserted 0
  dict for {clock pins} [port_register_clock_pins] {
    set target [expr {$share * [get_property [get_clocks $clock] period]}]
    for {set round 0} {$round < 8} {incr round} {
      lassign [early_port_leaves $clock $pins $target $extracted] early mean earliest count
      puts [format "port registers of %s, round %d: %d, mean arrival %.1f ps at slow, %d leaf nets before it by more than %.1f ps%s" \
        $clock $round $count $mean [llength $early] $target \
        [expr {[llength $early] ? [format ", the earliest by %.1f ps" $earliest] : ""}]]
      if {![llength $early]} {
        break
      }
      foreach net $early {
        lassign [[$net getFirstOutput] getAvgXY] found x y
        insert_buffer -buffer_cell $port_skew_buffer -net [$net getName] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name ${buffer_prefix}_$inserted -net_name ${net_prefix}_$inserted
        incr inserted
      }
      if {$extracted} {
        # The nets that a buffer splits take placement estimates; the others keep their extraction.
        estimate_parasitics -placement
        read_extracted_again
      } else {
        estimate_parasitics -placement
      }
    }
  }
  puts "port registers: $inserted clock buffers inserted"
  return $inserted
}
