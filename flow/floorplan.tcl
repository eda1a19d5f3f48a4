# Floorplan: the outline from the synthesized area
set checkpoint 1_synth.v
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/column.tcl

# Synthesis buffers
# ABC buffers nets against a load model of its own. Its buffers go here and placement repair
# buffers the nets that need it, so the outline is sized without them.
remove_buffers

# Area after the scan swap
set file [open $build/1_synth.synchronizers]
set synchronizers [split [string trim [read $file]] "\n"]
close $file
set logic_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[string match DFF* $name] && [string map {\\ {}} [$inst getName]] ni $synchronizers} {
    set master [[ord::get_db] findMaster [string map $scan_flop_map $name]]
    incr flops
  }
  set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Outline
# Sizes are rounded to a grid of 0.432 um so that every partition pin lies on a track of the top.
set grid 0.432
proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
switch $level {
  queue_slice {
    set core_area [expr {($logic_area + $macro_area) / [dict get $utilization $level]}]
    set height [snap [expr {sqrt($core_area / $slice_aspect) + 2 * $core_margin}] $grid]
    set width [snap [expr {$core_area / ($height - 2 * $core_margin) + 2 * $core_margin}] $grid]
  }
  batch_former {
    set file [open $builds/queue_slice/2_floorplan.outline]
    lassign [read $file] slice_width slice_height
    close $file
    set core_area [expr {($logic_area + $macro_area) / [dict get $utilization $level]}]
    set height [snap [expr {2 * $slice_height + [slice_channel $slice_height]}] $grid]
    set width [snap [expr {$core_area / ($height - 2 * $core_margin) + 2 * $core_margin}] $grid]
  }
  snipefish {
    # The west channel starts at the die's west edge, and what the partitions and channels leave
    # of the fixed width is the east margin. Nothing of the top's own sits east or north of the
    # partitions, so those margins need only keep the partitions inside the core.
    set slice [[ord::get_db] findMaster queue_slice]
    set former [[ord::get_db] findMaster batch_former]
    set slice_width [expr {[$slice getWidth] / double($dbu)}]
    set slice_height [expr {[$slice getHeight] / double($dbu)}]
    set former_width [expr {[$former getWidth] / double($dbu)}]
    set former_height [expr {[$former getHeight] / double($dbu)}]
    set width $die_width
    set height $die_height
    set east_margin [expr {$width - 3 * $vertical_channel - 2 * $slice_width - $former_width}]
    set north_margin [expr {$height - $south_channel - max($former_height, 2 * $slice_height + [slice_channel $slice_height])}]
    if {min($east_margin, $north_margin) < $core_margin - 1e-6} {
      error [format "the partitions do not fit the fixed die of %.3f x %.3f um: east margin %.3f um, north margin %.3f um, at least %.3f um each (slice %.3f x %.3f um, batch former %.3f x %.3f um)" \
        $width $height $east_margin $north_margin $core_margin $slice_width $slice_height $former_width $former_height]
    }
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Report
set cells [llength [$block getInsts]]
set core [$block getCoreArea]
set core_um2 [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set report [open $build/2_floorplan.report w]
puts $report [format "cells %d\nflops %d\nlogic_area_um2 %.1f\nmacro_area_um2 %.1f" $cells $flops $logic_area $macro_area]
puts $report [format "die_um %.3f %.3f\ncore_um2 %.1f\nutilization %.3f" $width $height $core_um2 [expr {($logic_area + $macro_area) / $core_um2}]]
if {$level eq "snipefish"} {
  puts $report [format "east_margin_um %.3f\nnorth_margin_um %.3f" $east_margin $north_margin]
}
close $report
puts [exec cat $build/2_floorplan.report]

set file [open $build/2_floorplan.outline w]
puts $file "$width $height"
close $file
write_db $build/2_floorplan.odb
