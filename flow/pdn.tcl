# Power grid
set checkpoint 4_pins.odb
source [file dirname [info script]]/open.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level in $partitions} {
  # Standard cell grid
  # Rails on M1 and M2, M5 and M6 straps. The M6 straps are the partition's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M6 {*}$m6_strap -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM grid
  # The SRAM's supply pins are M4 bars across its width, so dense M5 straps over it reach each bar.
  if {$level eq "queue_slice"} {
    define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo [lrepeat 4 $sram_halo]
    add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.296 -offset 0.3
    add_pdn_connect -grid sram -layers {M4 M5}
    add_pdn_connect -grid sram -layers {M5 M6}
  }
} else {
  # Standard cell grid
  # Rails in the channels, M5 straps there, and the M8 and M9 mesh over the whole die.
  # The mesh straps are the top's supply pins.
  define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
  add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 {*}$m5_strap
  add_pdn_stripe -grid core -layer M8 {*}$m8_strap -extend_to_boundary
  add_pdn_stripe -grid core -layer M9 {*}$m9_strap -extend_to_boundary
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  # Vias through V6 and V8 are spaced out, because pdngen's default arrays break the deck's cut spacing there.
  # A stack's pads on M6 and M7 take the size of its array, and the deck allows M6 640 nm across
  # its direction (M6.W.2), so the M5 to M8 stack under a 1.6 um M8 strap keeps to 6 rows.
  add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partition grid
  # A partition's supply pins are horizontal M6 straps, so they are joined to the vertical M9
  # straps that cross them, through stacked vias spaced for V8.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions -grid_over_boundary
  # The M7 pad of each stack is held to 640 nm across its direction (M7.W.2): 4 columns give 630 nm.
  add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch 0.114 -max_columns 4
}
pdngen

# Every supply pin on its net and every net on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/5_pdn.odb
