set build $::env(TOP_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries
set vt_flavors {L R SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
set slow_libs {}
foreach vt $vt_flavors {
  lappend cell_lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}VT_SS_*.lib*]]
}
set tap_cell TAPCELL_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set channel_width 10.8
set die_margin 1.08
set macro_halo_x 0.54
set macro_halo_y 1.08
set spine_bus_wires 1350
set band_share [expr {1.0 / 3.0}]
set track_use 0.5

# power grid
set rail_width 0.018
set spine_strap_width 0.544
set spine_strap_pitch 10.8
set mesh_width 1.6
set mesh_spacing 2.4
set m8_pitch 10.0
set bump_pitch 50.0

# scan
set scan_master SDFHx1
set scan_strip_width 5.4

# placement
set place_density 0.70
# half a slice width and more, so a cell that global placement leaves over a slice reaches a channel
set legalize_displacement 100

# clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set slice_clock_buffer BUFx16f_ASAP7_75t_L
set clock_slew_limit 60
set config_delay_buffer BUFx4_ASAP7_75t_L
set config_stage_guess 30.0
set setup_margin 5
# flat timing reads hold inside a slice a few picoseconds worse than the slice alone
set hold_margin 10
set hold_buffer_percent 30

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# slow and fast corners
# Setup is repaired at the slow corner and hold at both, so the two are loaded together,
# each with the slice view of its own corner.
proc read_both_corners {} {
  global platform
  define_corners slow fast
  source $platform/liberty_suppressions.tcl
  foreach {corner tag slice_view} [list slow SS $::env(SLICE_LIB) fast FF $::env(SLICE_LIB_FAST)] {
    foreach vt {L R SL} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner \
          [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_2*.lib*]] 0]
      }
    }
    read_liberty -corner $corner $slice_view
  }
}

# The timing passes of the back-end stages, shared by the clock tree and global route. The
# functional constraints hold scan_en at 0, which hides the scan inputs' hold checks, so a second
# hold pass runs with the case lifted and repairs the shift paths too. That pass can reach its
# buffer cap (RSZ-0060), and the stage then goes on, with what is left shown in its report.
proc repair_setup_and_hold {} {
  global setup_margin hold_margin hold_buffer_percent
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
  unset_case_analysis [get_ports scan_en]
  if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "hold repair of the shift paths stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
}

proc write_timing_summary {file_name} {
  set report [open $file_name w]
  puts $report [format "setup WNS %.1f ps, TNS %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -max]]
  puts $report [format "hold WNS %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  unset_case_analysis [get_ports scan_en]
  puts $report [format "hold WNS with scan_en free %.1f ps at SS, %.1f ps at FF" \
    [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
  set_case_analysis 0 [get_ports scan_en]
  set violators [sta::max_slew_violation_count]
  puts $report "instances [llength [[ord::get_db_block] getInsts]], slew violations $violators"
  close $report
}
