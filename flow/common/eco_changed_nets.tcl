# Procedures of an ECO that routes only the changed nets and keeps every
# other wire as it is; they extend those of eco.tcl.

# Removes the wires of every net on a cell that is new, resized, moved or
# connected anew, on both sides of the change; returns the count of cells
# changed, the names of the changed nets and the count of nets opened
proc eco_open_touched_nets {block before} {
  set dirty [dict create]
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [eco_instance_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr touched
    foreach net_name [lindex $now 3] {
      dict set dirty $net_name 1
    }
    if {[dict exists $before $name]} {
      foreach net_name [lindex [dict get $before $name] 3] {
        dict set dirty $net_name 1
      }
    }
  }
  dict unset dirty -
  set names {}
  foreach net_name [dict keys $dirty] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names $net_name
    }
  }
  set opened [eco_destroy_wires $block $names]
  return [list $touched $names $opened]
}

# Detailed route of the changed nets alone, every other wire held
# The router, given a routed block, takes every via of a kept wire for a cut
# short against its own net (890 markers in one 4 um window of an unchanged
# slice), and its pin access covers every pin. So the changed nets are routed
# in a scratch session of their own, read from the DEF, in which every other
# signal net is special and its wires are special wires: the router reads
# those as fixed shapes and skips their pins. The changed nets' new wires come
# back by name, and every other net keeps its wires exactly.
#
# A held wire can stand where a changed net must go, and the router can
# neither move it nor reach the pin (DRT-1231). The nets named in markers that
# remain, and the nets of the instances around a pin without access, are
# opened too, and the scratch session runs again, at most three times. Layers
# are the signal and the clock ranges of set_routing_layers. Returns the notes
# on each run, the count of runs and the names of the nets rerouted.
set eco_scratch_script [file join [file dirname [file normalize [info script]]] eco_scratch_route.tcl]
proc eco_route_changed_nets {block names work_dir lef_files layers drc_file args} {
  file mkdir $work_dir
  set notes {}
  set attempts 0
  while 1 {
    incr attempts
    eco_write_guides $block $names $work_dir/changed.guide
    set out [open $work_dir/changed.nets w]
    puts $out [join $names \n]
    close $out
    write_def $work_dir/patched.def
    set ::env(ECO_LEFS) $lef_files
    set ::env(ECO_DEF) $work_dir/patched.def
    set ::env(ECO_NETS) $work_dir/changed.nets
    set ::env(ECO_GUIDES) $work_dir/changed.guide
    set ::env(ECO_WIRES) $work_dir/changed.wires
    set ::env(ECO_DRC) $drc_file
    set ::env(ECO_ROUTE_OPTIONS) $args
    lassign $layers ::env(ECO_SIGNAL_LAYERS) ::env(ECO_CLOCK_LAYERS)
    file delete -force $work_dir/changed.wires
    set log $work_dir/scratch_$attempts.log
    set status [catch {
      exec openroad -threads [sta::thread_count] -no_splash -exit -log $log $::eco_scratch_script >@ stdout 2>@ stderr
    } message]
    if {$status || ![file exists $work_dir/changed.wires]} {
      set in [open $log]
      set text [read $in]
      close $in
      if {$attempts >= 3 || ![regexp {Pin (\S+) does not have access point} $text -> pin]} {
        error "scratch route of the eco stopped, see $log: $message"
      }
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        error "scratch route of the eco stopped at $pin, which names no pin"
      }
      set more [eco_neighbour_nets $block [$iterm getInst] 1.0]
      lappend notes "scratch route: no access point at $pin"
    } else {
      set more [eco_marker_nets $block $drc_file $names]
      if {![llength $more] || $attempts >= 3} {
        break
      }
      lappend notes "scratch route: markers on [llength $more] held nets"
    }
    set added [eco_destroy_wires $block $more]
    set names [lsort -unique [concat $names $more]]
    lappend notes "scratch route: $added held nets opened for run [expr {$attempts + 1}]"
  }
  eco_read_wires $block $work_dir/changed.wires
  return [list $notes $attempts $names]
}

# signal nets named in the router's markers that are not among names
proc eco_marker_nets {block drc_file names} {
  set in [open $drc_file]
  set text [read $in]
  close $in
  set listed [dict create]
  foreach name $names {
    dict set listed $name 1
  }
  set found [dict create]
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $listed $name]} {
        dict set found $name 1
      }
    }
  }
  return [dict keys $found]
}

# signal nets on every instance within margin um of inst
proc eco_neighbour_nets {block inst margin} {
  set grow [expr {round($margin * [$block getDefUnits])}]
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $grow}]
  set y1 [expr {[$box yMin] - $grow}]
  set x2 [expr {[$box xMax] + $grow}]
  set y2 [expr {[$box yMax] + $grow}]
  set names {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend names [$net getName]
      }
    }
  }
  return [lsort -unique $names]
}

# the guides of the named nets, in the global router's file format
proc eco_write_guides {block names file_name} {
  set out [open $file_name w]
  foreach name $names {
    set net [$block findNet $name]
    set guides [$net getGuides]
    if {![llength $guides]} {
      error "net $name has no global route to follow"
    }
    puts $out "$name\n("
    foreach guide $guides {
      set box [$guide getBox]
      puts $out "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$guide getLayer] getName]"
    }
    puts $out ")"
  }
  close $out
}

# Steps of a wire as its decoder gives them, each point and via with its id,
# so that a branch can name the point that it starts from. A patch's box is
# read from the wire's raw data, relative to the point before it. One decoder
# serves every call, because deleting decoders one after another ended the
# session with a double free.
proc eco_wire_steps {wire} {
  if {![info exists ::eco_wire_decoder]} {
    set ::eco_wire_decoder [odb::dbWireDecoder]
  }
  set decoder $::eco_wire_decoder
  $decoder begin $wire
  set steps {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType] [eco_step_rule $decoder]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [[$decoder getLayer] getName] \
          [$decoder getWireType] [eco_step_rule $decoder]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } \
      $odb::dbWireDecoder_RECT {
        set id [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap offset {0 1 2 3} {$wire getData [expr {$id + $offset}]}]]
      } \
      $odb::dbWireDecoder_RULE - $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "wire of [[$wire getNet] getName] has a step ($code) that is not carried over"
      }
  }
  return $steps
}

proc eco_step_rule {decoder} {
  if {[$decoder peek] != $odb::dbWireDecoder_RULE} {
    return ""
  }
  return [[[$decoder getRule] getNonDefaultRule] getName]
}

# Wires of the scratch session, encoded again in this database. Each must
# decode to exactly the steps that the scratch session wrote.
proc eco_read_wires {block file_name} {
  set in [open $file_name]
  set entries [read $in]
  close $in
  set tech [[$block getDataBase] getTech]
  set encoder [odb::dbWireEncoder]
  foreach entry $entries {
    lassign $entry name steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "scratch route gave wires to $name, which is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    set ids [dict create]
    foreach step $steps {
      set args [lassign $step code]
      switch $code {
        path {
          lassign $args layer_name type rule
          set layer [$tech findLayer $layer_name]
          if {$rule eq ""} {
            $encoder newPath $layer $type
          } else {
            $encoder newPath $layer $type [eco_layer_rule $block $rule $layer]
          }
        }
        junction {
          lassign $args junction layer_name type rule
          if {$rule eq ""} {
            $encoder newPath [dict get $ids $junction] $type
          } else {
            $encoder newPath [dict get $ids $junction] $type [eco_layer_rule $block $rule [$tech findLayer $layer_name]]
          }
        }
        short {
          lassign $args junction layer_name type
          $encoder newPathShort [dict get $ids $junction] [$tech findLayer $layer_name] $type
        }
        point {
          lassign $args id x y
          dict set ids $id [$encoder addPoint $x $y]
        }
        point_ext {
          lassign $args id x y extension
          dict set ids $id [$encoder addPoint $x $y $extension]
        }
        tech_via {
          lassign $args id via_name
          set via [$tech findVia $via_name]
          if {$via eq "NULL"} {
            error "scratch route used via $via_name, which the technology does not have"
          }
          dict set ids $id [$encoder addTechVia $via]
        }
        via {
          lassign $args id via_name
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            error "scratch route used the generated via $via_name, which this block does not have"
          }
          dict set ids $id [$encoder addVia $via]
        }
        rect {
          $encoder addRect {*}$args
        }
      }
    }
    $encoder end
    if {[eco_wire_steps $wire] ne $steps} {
      error "wire of $name does not decode as the scratch session wrote it"
    }
  }
  return [llength $entries]
}

proc eco_layer_rule {block rule_name layer} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[[$block getDataBase] getTech] findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} {
    error "no non-default rule $rule_name"
  }
  return [$rule getLayerRule $layer]
}

