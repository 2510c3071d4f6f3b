# Scratch session of eco_route_changed_nets, started by it with its ECO_*
# variables: the patched DEF, the changed nets and their guides.
source [file join [file dirname [info script]] eco_changed_nets.tcl]
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [[$block getDataBase] getTech]

set changed [dict create]
set in [open $::env(ECO_NETS)]
foreach name [split [string trim [read $in]] \n] {
  dict set changed $name 1
}
close $in

# working region
# Only the gcells within 2 um of a changed net's guide are kept: the held
# shapes and the instances outside them are left out of the session, which
# shortens pin access and keeps the router's memory down. The check on the
# patched database covers every wire, so a new wire that strays beyond the
# region shows up there.
set gcell_grid [$block getGCellGrid]
set gcell_step [lindex [$gcell_grid getGridX] 1]
set reach [expr {int(ceil(2.0 * [$block getDefUnits] / $gcell_step))}]
set region [dict create]
set in [open $::env(ECO_GUIDES)]
foreach line [split [read $in] \n] {
  if {[llength $line] != 5} {
    continue
  }
  lassign $line x1 y1 x2 y2
  for {set i [expr {$x1 / $gcell_step - $reach}]} {$i <= $x2 / $gcell_step + $reach} {incr i} {
    for {set j [expr {$y1 / $gcell_step - $reach}]} {$j <= $y2 / $gcell_step + $reach} {incr j} {
      dict set region $i,$j 1
    }
  }
}
close $in
proc in_region {x1 y1 x2 y2} {
  global region gcell_step
  for {set i [expr {$x1 / $gcell_step}]} {$i <= $x2 / $gcell_step} {incr i} {
    for {set j [expr {$y1 / $gcell_step}]} {$j <= $y2 / $gcell_step} {incr j} {
      if {[dict exists $region $i,$j]} {
        return 1
      }
    }
  }
  return 0
}
set dropped 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![in_region [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    odb::dbInst_destroy $inst
    incr dropped
  }
}
puts "eco scratch: [dict size $region] gcells in the working region, $dropped instances left out"

# standard cells on held nets only
# Pin access covers every instance of a cell class as soon as one of them has
# a pin on a changed net, which took 8 minutes on 4 threads at the slice. So
# every standard cell without a changed net is replaced by obstructions of its
# pins and of its own obstructions on the routing and cut layers. Only R0, MX,
# MY and R180 are mapped here; a cell in any other orientation stays.
set obstructed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getOrient] ni {R0 MX MY R180}} {
    continue
  }
  set touches 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $changed [$net getName]]} {
      set touches 1
      break
    }
  }
  if {$touches} {
    continue
  }
  foreach iterm [$inst getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer pin_rect
      if {[$layer getType] in {ROUTING CUT}} {
        odb::dbObstruction_create $block $layer [$pin_rect xMin] [$pin_rect yMin] [$pin_rect xMax] [$pin_rect yMax]
      }
    }
  }
  set bbox [$inst getBBox]
  set x0 [$bbox xMin]
  set y0 [$bbox yMin]
  set width [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {[$layer getType] ni {ROUTING CUT}} {
      continue
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$x0 + $width - [$box xMax]}] [expr {$x0 + $width - [$box xMin]}]] x1 x2
    } else {
      lassign [list [expr {$x0 + [$box xMin]}] [expr {$x0 + [$box xMax]}]] x1 x2
    }
    if {$orient in {MX R180}} {
      lassign [list [expr {$y0 + $height - [$box yMax]}] [expr {$y0 + $height - [$box yMin]}]] y1 y2
    } else {
      lassign [list [expr {$y0 + [$box yMin]}] [expr {$y0 + [$box yMax]}]] y1 y2
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
  odb::dbInst_destroy $inst
  incr obstructed
}
puts "eco scratch: $obstructed cells on held nets only turned into obstructions"

# held nets
# Every other signal net becomes special, with each shape of its wire as a
# special wire. The boxes are of shape type STRIPE, since the router extends
# those of type NONE by half a width at both ends.
set start [clock seconds]
set held 0
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set paths [odb::new_dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          if {[in_region $x $y $x $y]} {
            odb::dbSBox_create $special_wire $via $x $y STRIPE
          }
        } else {
          if {[in_region [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
            odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
          }
        }
      }
    }
    # patches, which the path iterator leaves out
    set tech_layer ""
    foreach step [eco_wire_steps $wire] {
      set args [lassign $step code]
      switch $code {
        path {
          set tech_layer [$tech findLayer [lindex $args 0]]
        }
        junction - short {
          set tech_layer [$tech findLayer [lindex $args 1]]
        }
        point - point_ext {
          lassign $args id x y
        }
        tech_via - via {
          set via [expr {$code eq "via" ? [$block findVia [lindex $args 1]] : [$tech findVia [lindex $args 1]]}]
          set tech_layer [expr {[$via getBottomLayer] eq $tech_layer ? [$via getTopLayer] : [$via getBottomLayer]}]
        }
        rect {
          lassign $args x1 y1 x2 y2
          if {[in_region [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]} {
            odb::dbSBox_create $special_wire $tech_layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] \
              STRIPE
          }
        }
      }
    }
    odb::dbWire_destroy $wire
    incr held
  }
  $net setSpecial
}
puts "eco scratch: $held nets held as special wires in [expr {[clock seconds] - $start}] s"

set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
read_guides $::env(ECO_GUIDES)
set start [clock seconds]
detailed_route -output_drc $::env(ECO_DRC) -verbose 1 {*}$::env(ECO_ROUTE_OPTIONS)
puts "eco scratch: detailed route of [dict size $changed] nets in [expr {[clock seconds] - $start}] s"

# wires of the changed nets
set out [open $::env(ECO_WIRES).part w]
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco scratch: $name has no wire after the route"
    }
    continue
  }
  puts $out [list [list $name [eco_wire_steps $wire]]]
}
close $out
file rename -force $::env(ECO_WIRES).part $::env(ECO_WIRES)
