source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/../common/eco.tcl
source [file dirname [info script]]/../common/eco_changed_nets.tcl

# Slew on the last ECO's wires
# The last setup ECO repairs slew on estimated wires for the nets that it
# changes, and the routed wires can come out longer. In run r30 a long-wire
# repeater that it inserted (BUFx16f, fanout 54 in context_unit[2]) reached
# its far pins at 323.3 ps at SS and 337.3 ps at FF against the 320 ps limit.
# This stage reads that stage's extraction, repairs the pins over the limit
# with a wider margin than the estimate needed, and routes only the nets on
# changed cells, as the last ECO does. With no pin over the limit it changes
# nothing and the database passes through.
read_db $build_dir/5_eco_final.odb

read_both_corners
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count 8
set_routing_layers -signal M2-M6 -clock M4-M6

# the previous stage's extraction, for the reason given in eco_final.tcl
read_spef -corner slow $build_dir/objects/5_eco_final.spef
read_spef -corner fast $build_dir/objects/5_eco_final.spef

# the pins over the Liberty slew limit at SS or FF, with the worst
proc slew_line {label} {
  set file [file join $::report_dir eco_slew_$label.rpt]
  report_check_types -max_slew -violators -digits 1 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  set count [regexp -all {\(VIOLATED\)} $text]
  set worst ""
  if {[regexp {\n(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $text -> pin limit slew slack]} {
    set worst [format ", worst %s at %.1f ps (limit %.1f)" $pin $slew $limit]
  }
  return [list $count "$label: $count slew checks over the limit at SS and FF$worst"]
}

set report_lines [list [eco_timing_line "before"]]
lassign [slew_line before] violations line
lappend report_lines $line

if {$violations > 0} {
  set before [eco_snapshot $block]
  global_route -start_incremental
  # 25% of margin: the last ECO's 15% left its routed wire 3.3 ps over at SS
  repair_design -slew_margin 25 -cap_margin 10
  eco_legalize $block $before [list eval {join_fence_groups $block; detailed_placement}]
  check_placement -verbose
  global_connect
  lassign [eco_open_touched_nets $block $before] touched changed_nets opened
  lappend report_lines "reroute: $touched cells changed on [llength $changed_nets] nets, $opened routed nets opened"
  global_route -end_incremental -congestion_report_file $report_dir/eco_slew_congestion.rpt

  set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {L R SL} {
    lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lef_files $platform_dir/lef/fakeram7_64x256.lef $platform_dir/lef/fakeram7_64x28.lef
  lassign [eco_route_changed_nets $block $changed_nets $build_dir/eco_slew_route $lef_files {M2-M6 M4-M6} \
    $report_dir/eco_slew_drc.rpt -droute_end_iter 8] route_notes route_attempts rerouted
  lappend report_lines {*}$route_notes "detailed route: [llength $rerouted] nets"
  set antenna_nets [check_antennas -report_file $report_dir/eco_slew_antennas.rpt]
  if {![design_is_routed]} {
    error "hmac_slice has unrouted nets after the slew eco"
  }
  write_db $build_dir/5_eco_slew.odb
  eco_extract $platform_dir/rcx_patterns.rules $build_dir/objects/5_eco_slew.spef
  set drc_file [open $report_dir/eco_slew_drc.rpt]
  set markers [regexp -all {violation type} [read $drc_file]]
  close $drc_file
  lappend report_lines [eco_timing_line "after"]
  lassign [slew_line after] violations line
  lappend report_lines $line
  lappend report_lines "$markers markers in the last scratch route, $antenna_nets antenna violations, $route_attempts scratch route runs"
} else {
  write_db $build_dir/5_eco_slew.odb
  file copy -force $build_dir/objects/5_eco_final.spef $build_dir/objects/5_eco_slew.spef
  lappend report_lines "no pin over the limit: nothing changed"
}
lappend report_lines "instances [llength [$block getInsts]]"
set report [open $report_dir/eco_slew.rpt w]
puts $report [join $report_lines "\n"]
close $report
