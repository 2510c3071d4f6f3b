source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_eco_final.odb
set_thread_count 4

set block [ord::get_db_block]

# Only plain fillers go in after routing, because decaps add metal that can
# break spacing to wires already in place.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def

# abstract for the top
# The M6 keep-out only steers the slice's own router, so it is removed in
# this session and the abstract shows the top the band's free tracks.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] eq "M6"} {
    odb::dbObstruction_destroy $obstruction
  }
}
write_abstract_lef $build_dir/views/hmac_slice.lef

# utilization as the floorplan counts it: cells, taps and macros over the core
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used 0.0
set counts [dict create cells 0 taps 0 macros 0 fill 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name]} {
    dict incr counts fill
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
}
set placed [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts macros]}]

set report [open $report_dir/final.rpt w]
puts $report [format "instances %d (cells %d, taps %d, macros %d), fillers %d" $placed [dict get $counts cells] \
  [dict get $counts taps] [dict get $counts macros] [dict get $counts fill]]
puts $report [format "utilization %.2f%% of %.1f um2" [expr {100 * $used / $core_area}] $core_area]
puts $report [format "SLVT %d, %.1f%% of instances" [dict get $counts slvt] [expr {100.0 * [dict get $counts slvt] / $placed}]]
close $report
