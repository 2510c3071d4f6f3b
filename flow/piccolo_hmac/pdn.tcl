source [file join [file dirname [info script]] settings.tcl]

read_db $build/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# bump columns
set bumps {}
set map [open power/piccolo_hmac_bumps.csv]
foreach line [split [read $map] "\n"] {
  if {[regexp {^B_\d+_\d+,(VDD|VSS),([0-9.]+),([0-9.]+)$} $line -> net x y]} {
    lappend bumps [list $net $x $y]
  }
}
close $map
set bump_x [lsort -real -unique [lmap bump $bumps {lindex $bump 1}]]
set die_width [expr {[$die dx] / double($dbu)}]
set expected_x0 [expr {($die_width - (floor($die_width / $bump_pitch) - 1) * $bump_pitch) / 2}]
if {![llength $bump_x] || abs([lindex $bump_x 0] - $expected_x0) > 0.001} {
  error "power/piccolo_hmac_bumps.csv does not fit this die: run make -f flow/piccolo_hmac.mk top-bumps"
}

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# top grid
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M7 -width $spine_strap_width -spacing [expr {$spine_strap_pitch / 2 - $spine_strap_width}] \
  -pitch $spine_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset 2.0

# every bump sits over two straps of each net, so its pad lands on its own net wherever it falls in the column
set core_x0 [expr {[$core xMin] / double($dbu)}]
foreach shift {-6.0 2.0} {
  add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $bump_pitch \
    -offset [expr {[lindex $bump_x 0] + $shift - $core_x0}]
}

# rails to straps
# The rails join the M7 straps through M3 straps under them and M4 straps over the rows, and not through a
# stack on every rail: those stacks' M4 and M6 pads, one on each rail under every M7 strap, left the
# spine's tracks near each rail to short wires only, which closed about a third of its M4 tracks and half
# of its M6 tracks to long wires (run r26). An M3 strap stands under each M7 strap and takes every rail
# it crosses; the M4 straps below link M3 to M7. The M3 strap is 522 nm wide, seven M3 tracks: at 90 nm
# each rail reached it through a V2 array of two cuts, and OpenROAD's drop estimate on run r27's placement
# (SS, activity 0.2) read a worst VDD drop of 22.6 mV against 16.7 mV at 522 nm and 16.5 mV for the stacks
# of run r26, whose V2 arrays had seven cuts.
set m3_strap_width 0.522
add_pdn_stripe -grid top -layer M3 -width $m3_strap_width -spacing [expr {$spine_strap_pitch / 2 - $m3_strap_width}] \
  -pitch $spine_strap_pitch -offset [expr {2.0 + $spine_strap_width / 2 - $m3_strap_width / 2}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M3}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# slices
# The grid's halo is kept inside the placement halo. At the placement halo, the via stacks of the spine's
# outermost rails reached into it and pdngen left only the 20 in the channels of 69 (run r18), so the
# slice clock buffers on those rails were fed over up to 70 um of M2 and read 10.5% VSS drop.
set grid_halo_y [expr {$macro_halo_y - 0.18}]
define_pdn_grid -name slice -macro -cells hmac_slice -voltage_domains CORE \
  -halo [list $macro_halo_x $grid_halo_y $macro_halo_x $grid_halo_y]
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078

pdngen

# M4 straps over the rows
# The M4 straps are drawn by odb, one every 2.16 um (eight rows), VDD and VSS in turn, along each row of
# the core, so that they end where the rows end, and a second grid on the existing shapes joins them to M3
# and to M7. pdngen's default cut arrays
# break the via spacing rules from V6 up (V6 cuts 34 nm apart on run r18's stacks, against the deck's
# 45 nm), so the M4 to M7 vias take a 78 nm cut pitch.
set m4_strap_width 0.120
set m4_strap_step 2.16
set m4 [[ord::get_db_tech] findLayer M4]
set half [expr {int(round($m4_strap_width * $dbu / 2))}]
set core_y0 [$core yMin]
set swires {}
foreach net_name {VDD VSS} {
  dict set swires $net_name [odb::dbSWire_create [$block findNet $net_name] ROUTED]
}
set drawn 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set k0 [expr {int(ceil(([$box yMin] - $core_y0) / ($m4_strap_step * $dbu) - 0.5))}]
  for {set k $k0} {1} {incr k} {
    set y [expr {$core_y0 + int(round(($k + 0.5) * $m4_strap_step * $dbu))}]
    if {$y >= [$box yMax]} break
    if {$y < [$box yMin]} continue
    set net_name [expr {$k % 2 ? "VSS" : "VDD"}]
    odb::dbSBox_create [dict get $swires $net_name] $m4 [$box xMin] [expr {$y - $half}] [$box xMax] \
      [expr {$y + $half}] STRIPE
    incr drawn
  }
}
puts "M4 strap pieces drawn: $drawn"
pdngen -reset
define_pdn_grid -name links -existing
add_pdn_connect -grid links -layers {M3 M4}
add_pdn_connect -grid links -layers {M4 M7} -cut_pitch 0.078
pdngen

# supply pins under the bumps
# Each bump's 16 um pad lands on the M9 straps of its net below it, and those
# strap pieces become the top's supply pins, so the grid has the real feed points.
set pad_half 8.0
set m9 [[ord::get_db_tech] findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
  }
  $bterm setSigType [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]
  $bterm setIoType INOUT
  $bterm setSpecial
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        lappend straps $box
      }
    }
  }
  set pins 0
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net_name} {
      continue
    }
    foreach box $straps {
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y0 [expr {max([$box yMin], int(round(($y - $pad_half) * $dbu)))}]
      set y1 [expr {min([$box yMax], int(round(($y + $pad_half) * $dbu)))}]
      if {abs($center - $x) > $pad_half || $y1 <= $y0} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$box xMin] $y0 [$box xMax] $y1
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  if {!$pins} {
    error "no bump of $net_name lands on an M9 strap of its net"
  }
  puts "$net_name: $pins supply pins under the bumps"
}

write_db $build/pdn.odb
