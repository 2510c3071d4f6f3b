# slice abstract for the global router
# The global router adds to a macro's M6 blockage wherever the macro has obstructions on both M5 and
# M7. The slice's M7 obstruction runs the full height of each supply strap pair, so every strap column
# would close the band's M6 tracks, which the abstract leaves free. Global routes are therefore made
# on a copy of the abstract without its M7 obstruction, where the straps still block M7 as supply pins.
# The copy gets the slice's timing views under its own name, since the timer needs them to swap masters.
# use_routing_abstract swaps every slice onto the copy and returns the slices; drop_routing_abstract
# swaps them back before detailed routing, which reads the real abstract.
proc use_routing_abstract {block} {
  global build
  set abstract [open $::env(SLICE_LEF)]
  set lines [split [read $abstract] "\n"]
  close $abstract
  set kept {}
  set in_obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
      set in_obstruction 0
      set skip 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer_name]} {
      set skip [expr {$layer_name eq "M7"}]
    }
    if {!$skip} {
      lappend kept [regsub {^(MACRO|END|\s*FOREIGN) hmac_slice\M} $line {\1 hmac_slice_routing}]
    }
  }
  file mkdir $build/objects
  set routing_abstract $build/objects/hmac_slice_routing.lef
  set copy [open $routing_abstract w]
  puts $copy [join $kept "\n"]
  close $copy
  read_lef -library $routing_abstract
  foreach {corner view} [list slow $::env(SLICE_LIB) fast $::env(SLICE_LIB_FAST)] {
    set timing [open $view]
    set text [read $timing]
    close $timing
    regsub {library \((\w+)\)} $text {library (\1_routing)} text
    regsub {cell \("hmac_slice"\)} $text {cell ("hmac_slice_routing")} text
    set copy [open $build/objects/hmac_slice_routing_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $build/objects/hmac_slice_routing_$corner.lib
  }
  set slice_master [[ord::get_db] findMaster hmac_slice]
  set routing_master [[ord::get_db] findMaster hmac_slice_routing]
  set slices {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $slice_master} {
      lappend slices $inst
      $inst swapMaster $routing_master
    }
  }
  return $slices
}

proc drop_routing_abstract {slices} {
  set slice_master [[ord::get_db] findMaster hmac_slice]
  set routing_master [[ord::get_db] findMaster hmac_slice_routing]
  foreach inst $slices {
    $inst swapMaster $slice_master
  }
  odb::dbLib_destroy [$routing_master getLib]
}
