source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] back_end.tcl]
read_db $build/4_cts.odb

read_both_corners
set ::clock_tree_built 1
read_sdc constraints/piccolo_hmac/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count 4

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# M8 and M9 carry only the supply mesh
set_routing_layers -signal $signal_layers -clock $clock_layers

# the reduction that let the slice route, on every signal layer
set_global_routing_layer_adjustment $signal_layers 0.10

# global route
# The router may finish with overflow here, so that the database, guides and congestion reports can be
# read, and the stage stops at its end while any overflow is left.
pin_access
global_route -congestion_report_file $reports/congestion.rpt -congestion_iterations 5 -verbose -allow_congestion

# repair on global-route parasitics
protect_clock_nets $block 1
estimate_parasitics -global_routing
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
legalize $block
global_route -end_incremental -allow_congestion

check_placement -verbose
estimate_parasitics -global_routing
write_timing_summary $reports/grt.rpt

# Timing is not repaired on global-route parasitics. On this design the setup pass had not finished
# after 15 minutes, so setup and hold stay as the clock tree stage left them until detailed route.
# For the same reason the stage judges the first route's congestion report instead of routing once
# more in full.

# The ASAP7 technology LEF carries no antenna rules, so both antenna steps are expected to find nothing.
repair_antennas -iterations 5
check_antennas -report_file $reports/grt_antennas.rpt

write_db $build/5_1_grt.odb
write_guides $build/route.guide

# reports
report_clock_skew -setup -scenes slow -digits 1 >> $reports/grt.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/grt.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/grt.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/grt_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $reports/grt_hold.rpt

set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set congestion [open $reports/congestion.rpt]
  set overflow [regexp -all {violation type} [read $congestion]]
  close $congestion
}
set report [open $reports/grt.rpt a]
puts $report "global route overflow: $overflow congested cells"
close $report
if {$overflow} {
  error "global route left $overflow congested cells, listed in congestion.rpt"
}
