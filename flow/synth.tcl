# Synthesis of one level with Yosys
yosys -import
source [file dirname [info script]]/settings.tcl
set level $::env(LEVEL)
set build $::env(BUILD)

# Cell views
foreach file [dict get $liberty slow] {
  read_liberty -lib $file
}
read_liberty -lib $sram_liberty

# Elaboration
set blackboxes {}
foreach partition $partitions {
  if {$partition ne $level} {
    lappend blackboxes --blackboxed-module $partition
  }
}
read_slang --keep-hierarchy --ignore-assertions --top $level {*}$blackboxes {*}$::env(RTL_FILES)
hierarchy -check -top $level
yosys proc

# Synchronizer flops
# They stay off the scan chains, so they are marked here while their module is still known.
foreach module $synchronizer_modules {
  setattr -set synchronizer 1 $module*/t:\$*dff*
}

# Generic synthesis
# The stock adder map is left out, so ABC builds the adders from gates for delay.
synth -top $level -flatten -noabc -run coarse:check

# Instance map for the reports
set scopes [tee -q -s result.string dump t:\$scopeinfo]
set map [open $build/1_synth.modules w]
foreach {all module path} [regexp -all -inline {attribute \\module "([^$"]+)[^"]*"\s+cell \$scopeinfo \\(\S+)} $scopes] {
  puts $map "$path $module"
}
close $map

# Flop names
splitnets
yosys rename -wire t:*DFF*

# Clock gates
# SE is tied low here and joined to scan_en by the scan step.
clockgate -pos $clock_gate_cell $clock_gate_pins -tie_lo $clock_gate_test_pin -min_net_size $clock_gate_min_flops

# Flops
set dont_use {}
foreach pattern $synth_dont_use {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use
opt

# Logic
set constraints [open $build/1_synth.abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_R"
puts $constraints "set_load 3.9"
close $constraints
set mapping {}
foreach vt $synth_vts {
  foreach file [dict get $liberty slow] {
    if {[string match *_${vt}_SS_* $file] && ![string match *_SEQ_* $file]} {
      lappend mapping -liberty $file
    }
  }
}
setundef -zero
abc -D $synth_period_ps -constr $build/1_synth.abc.constr {*}$mapping {*}$dont_use
splitnets
opt_clean -purge

# Ties
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Synchronizer list
set synchronizers [tee -q -s result.string select -list a:synchronizer]
set list [open $build/1_synth.synchronizers w]
foreach line [split [string trim $synchronizers] "\n"] {
  if {$line ne ""} {
    puts $list [string map {\\ {}} [string range $line [string first / $line]+1 end]]
  }
}
close $list

# Partition instances
# The elaborator copies parameters onto black-box instances, which the netlist reader refuses.
# The top overrides none, so they go.
foreach partition $partitions {
  set instances [tee -q -s result.string dump t:$partition]
  foreach {all name} [regexp -all -inline {parameter \\(\S+)} $instances] {
    setparam -unset $name t:$partition
  }
}

# Netlist and reports
check -assert -mapped
set areas {}
foreach file [concat [dict get $liberty slow] $sram_liberty] {
  lappend areas -liberty $file
}
tee -q -o $build/1_synth.stat.txt stat {*}$areas
write_verilog -noattr -nohex -nodec $build/1_synth.v
