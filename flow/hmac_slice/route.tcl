source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_1_grt.odb
set block [ord::get_db_block]

# M7 carries the slice's power pins and M8 and M9 belong to the top
set_routing_layers -signal M2-M6 -clock M4-M6
read_guides $build_dir/route.guide

# detailed route
set_thread_count 8
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1
  incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $report_dir/route_antennas.rpt]

if {![design_is_routed]} {
  error "hmac_slice has unrouted nets"
}

write_db $build_dir/5_route.odb

set drc_file [open $report_dir/route_drc.rpt]
set markers [regexp -all {violation type} [read $drc_file]]
close $drc_file
set report [open $report_dir/route.rpt w]
puts $report "detailed route: $markers DRC markers, $antenna_nets antenna violations, $antenna_rounds antenna rounds"
puts $report "instances [llength [$block getInsts]]"
close $report
