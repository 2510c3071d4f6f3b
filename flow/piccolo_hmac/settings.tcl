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
# The spine's own cells wire on its horizontal layers too, which the bus count leaves out. At 37.8 um,
# the height that the stream pins set, the first global route of run r14 read M2 and M4 in the spine
# at 87 to 89% of their capacity along its whole length and left overflow on M2, M4 and M6 over the
# west column, where the input stage, the walker and the dispatcher meet the column's slice pins.
set spine_min_height 54.0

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
# The spine is 20% full on average, so this target sets how far the walker spreads: at 0.70 its densest
# 25 um2 bin held 912 pins, at 0.55 518 (run r24)
set place_density 0.55
set west_padding 1
# half a slice width and more, so a cell that global placement leaves over a slice reaches a channel
set legalize_displacement 100
# channel ends left open to placement, at the spine and, in the port channel, at the south edge
set channel_reach 20.0
set port_reach 15.0

# nets of both clock trees, from the ports through buffers, the config clock mux and the clock gates
proc clock_nets {block} {
  set found [dict create]
  set pending [lmap port {clk cfg_clk} {[$block findBTerm $port] getNet}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "ENA"} {
        continue
      }
      if {[regexp {^(BUF|INV|HB|ICG)} $master] || [string match *clock_mux* [$inst getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [dict values $found]
}

# Buffers that repair puts on a clock net move its sinks away from the tree's balance, and ahead of the
# tree they would split the net that the tree builder starts from, so the clock nets are dont_touch
# while the design is repaired.
proc protect_clock_nets {block on} {
  foreach net [clock_nets $block] {
    $net setDoNotTouch $on
  }
}

# legalization
# A repair buffer left over a slice or a blocked channel part can lie further from a free row than the
# legalizer searches, so it is first moved to the keep-out's edge on the spine side. A channel's keep-out
# reaches across the halo and end cap columns on both sides, which hold no free site either.
proc legalize {block} {
  global legalize_displacement macro_halo_x tap_cell
  set core [$block getCoreArea]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set side [expr {int($macro_halo_x * [$block getDbUnitsPerMicron]) + [[[ord::get_db] findMaster $tap_cell] getWidth]}]
  set keepouts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend keepouts [list [expr {[$box xMin] - $side}] [$box yMin] [expr {[$box xMax] + $side}] [$box yMax]]
    }
  }
  # A channel's keep-out can come in pieces with the clock trunk's windows between them. A cell in any
  # piece goes to the channel's open end at the spine, never into a window.
  set spine_ends [dict create]
  foreach box $keepouts {
    lassign $box x0 y0 x1 y1
    set key [list $x0 $x1 [expr {$y0 > $middle_y}]]
    if {![dict exists $spine_ends $key]} {
      dict set spine_ends $key [expr {$y0 > $middle_y ? $y0 : $y1}]
    } elseif {$y0 > $middle_y} {
      dict set spine_ends $key [expr {min([dict get $spine_ends $key], $y0)}]
    } else {
      dict set spine_ends $key [expr {max([dict get $spine_ends $key], $y1)}]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $keepouts {
      lassign $box x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        set spine_end [dict get $spine_ends [list $x0 $x1 [expr {$y0 > $middle_y}]]]
        if {$y0 > $middle_y} {
          set y [expr {$spine_end - [[$inst getMaster] getHeight]}]
        } else {
          set y $spine_end
        }
        $inst setLocation $x $y
        incr moved
        break
      }
    }
  }
  puts "legalize: $moved cells moved out of keep-outs"
  detailed_placement -max_displacement $legalize_displacement
}

