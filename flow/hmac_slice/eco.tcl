source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/hold.tcl
read_db $build_dir/5_route.odb

read_both_corners
set ::clock_tree_built 1
read_sdc $sdc_dir/func.sdc

set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count 8
set_routing_layers -signal M2-M6 -clock M4-M6

# parasitics of the routed wires
# Hold read +9.6 ps at FF on global-route parasitics and -46.1 ps once
# extracted, mostly at SRAM inputs, so the last hold repair works on
# extracted parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir $build_dir/objects
write_spef $build_dir/objects/5_route.spef
read_spef -corner slow $build_dir/objects/5_route.spef
read_spef -corner fast $build_dir/objects/5_route.spef

proc hold_summary {label} {
  set line [format "%s: hold WNS %.1f ps at SS, %.1f ps at FF with scan_en at 0" $label \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_en]
  append line [format ", %.1f ps at SS, %.1f ps at FF at 1" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  append line [format ", setup WNS %.1f ps at SS" [sta::worst_slack -corner slow -max]]
  return $line
}
set before_line [hold_summary "routed"]
puts $before_line

set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [$inst getLocation]
}

# hold repair, as in the clock tree and global route stages
global_route -start_incremental
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
if {[isolate_short_scan_inputs $block]} {
  repair_timing -hold -hold_margin 15 -max_buffer_percent 5
}
unset_case_analysis [get_ports scan_en]
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 5
unset_case_analysis [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# legalize the new cells only
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $placed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# reroute every net with a new or moved pin
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed $name] && [dict get $placed $name] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"
global_route -end_incremental
global_connect

detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
set antenna_nets [check_antennas -report_file $report_dir/eco_antennas.rpt]
if {![design_is_routed]} {
  error "hmac_slice has unrouted nets after the eco"
}

write_db $build_dir/5_eco.odb

# figures on the rerouted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/objects/5_eco.spef
read_spef -corner slow $build_dir/objects/5_eco.spef
read_spef -corner fast $build_dir/objects/5_eco.spef
set drc_file [open $report_dir/eco_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
set report [open $report_dir/eco.rpt w]
puts $report $before_line
puts $report [hold_summary "after the eco"]
puts $report "[dict size $touched] nets rerouted, $markers DRC markers, $antenna_nets antenna violations"
puts $report "instances [llength [$block getInsts]]"
close $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $report_dir/eco.rpt
