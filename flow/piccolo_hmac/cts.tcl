source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] back_end.tcl]
source [file join [file dirname [info script]] gate_balance.tcl]
read_db $build/place.odb

read_both_corners
read_sdc constraints/piccolo_hmac/func.sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_thread_count 4

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports $build/reports
file mkdir $reports

# The tree is sized against the clock-pin slew limit at the slow corner, which is stricter than
# the typical corner that the limit is judged at.
set_max_transition -clock_path $clock_slew_limit [all_clocks]

# slice clocks off the tree
# The slices are fed from the column taps of the trunk below, so their clock pins are taken off
# the clock before the tree builder sees them.
set slice_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend slice_clock_pins $iterm
    $iterm disconnect
  }
}

# clock gates in LVT, like the tree buffers, so gated and free branches scale alike between corners
set gate_master [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    $inst swapMaster $gate_master
  }
}

# The config clock mux stays one cell: a clone made by repair would take half of the config tree
# off the delay stages that follow the mux.
set config_mux {}
foreach inst [$block getInsts] {
  if {[string match *config_clock_mux/u_mux [$inst getName]]} {
    lappend config_mux $inst
  }
}
if {[llength $config_mux] != 1} {
  error "expected one config clock mux, found [llength $config_mux]"
}

repair_clock_inverters

# trunk
# A repeater chain climbs the port channel from the clk pin to the middle of the spine, through the
# windows that the channel's keep-out leaves, and an H-tree runs along the spine from there: the middle
# to the two quarter points, each quarter point to the two column taps beside it. The column taps stand
# at the slices' clock pins, so every branch from the middle has the same length and repeater count.
# cfg_clk climbs beside the trunk through the same windows to the config clock mux at the channel's
# north end, whose test input takes the trunk at the same height.
set trunk_master [[ord::get_db] findMaster $clock_root_buffer]
set trunk_segment_um 80.0

proc clock_pin_x {inst_name} {
  lassign [[[$::block findInst $inst_name] findITerm clk] getAvgXY] found x y
  return $x
}

# a row-aligned location in the row at or below y, and that row's orientation
proc row_site {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set site [[$row getSite] getWidth]
      set column [expr {([$box xMin] + (($x - [$box xMin]) / $site) * $site)}]
      return [list $column [$box yMin] [$row getOrient]]
    }
  }
  error "no row at ([expr {$x / double($::dbu)}], [expr {$y / double($::dbu)}]) um"
}

proc add_repeater {name x y input_net status} {
  global block trunk_master
  lassign [row_site $x $y] x y orient
  set repeater [odb::dbInst_create $block $trunk_master $name]
  $repeater setOrient $orient
  $repeater setLocation $x $y
  $repeater setPlacementStatus $status
  [$repeater findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$repeater findITerm Y] connect $net
  return $net
}

# repeaters on the straight line from x0 to x1 at height y, the last one at x1, with no gap longer than
# a segment; returns the net of the last
proc add_line {prefix x0 x1 y input_net} {
  global dbu trunk_segment_um
  set count [expr {int(ceil(abs($x1 - $x0) / ($trunk_segment_um * $dbu)))}]
  set net $input_net
  for {set k 1} {$k <= $count} {incr k} {
    set net [add_repeater ${prefix}_$k [expr {$x0 + $k * ($x1 - $x0) / $count}] $y $net PLACED]
  }
  return $net
}

set clock_net [[$block findBTerm clk] getNet]

# the sinks and the mux leave the port nets
set clock_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    if {[$iterm getInst] ne $config_mux} {
      lappend clock_sinks $iterm
    }
    $iterm disconnect
  }
}
set config_port_net [[$block findBTerm cfg_clk] getNet]
foreach iterm [$config_port_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $config_mux} {
    error "cfg_clk drives [[$iterm getInst] getName] besides the config clock mux"
  }
}
[$config_mux findITerm A1] disconnect
[$config_mux findITerm B1] disconnect

# the port channel's keep-out parts, south to north, and the windows between them
set channel_x0 [[[$block findInst u_slice_5] getBBox] xMax]
set channel_x1 [[[$block findInst u_slice_6] getBBox] xMin]
set spine_y0 [[[$block findInst u_slice_4] getBBox] yMax]
set channel_parts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1 && [$box yMax] <= $spine_y0} {
    lappend channel_parts [list [$box yMin] [$box yMax]]
  }
}
set channel_parts [lsort -integer -index 0 $channel_parts]
if {[llength $channel_parts] != 3} {
  error "expected the port channel's keep-out in three parts, found [llength $channel_parts]"
}
set spine_y1 [[[$block findInst u_slice_0] getBBox] yMin]
set spine_y [expr {($spine_y0 + $spine_y1) / 2}]
set row_height [$trunk_master getHeight]
set channel_x [expr {($channel_x0 + $channel_x1) / 2}]

set config_x [expr {$channel_x + 2 * [$trunk_master getWidth]}]
set root_y [expr {[lindex $channel_parts 0 0] - 4 * $row_height}]
set top_y [expr {($spine_y0 + [lindex $channel_parts 2 1]) / 2}]
set net [add_repeater trunk_root $channel_x $root_y $clock_net PLACED]
set config_net [add_repeater config_trunk_root $config_x $root_y $config_port_net PLACED]
foreach window {1 2} {
  set y [lindex $channel_parts [expr {$window - 1}] 1]
  set net [add_repeater trunk_channel_$window $channel_x $y $net FIRM]
  set config_net [add_repeater config_trunk_channel_$window $config_x $y $config_net FIRM]
}
set test_feeds [list $net]
set net [add_repeater trunk_channel_3 $channel_x $top_y $net PLACED]
set config_net [add_repeater config_trunk_channel_3 $config_x $top_y $config_net PLACED]
lappend test_feeds $net

# the mux at the channel's north end, both inputs from the same height
lassign [row_site $config_x [expr {$top_y + 2 * $row_height}]] mux_x mux_y mux_orient
$config_mux setOrient $mux_orient
$config_mux setLocation $mux_x $mux_y
$config_mux setPlacementStatus PLACED
[$config_mux findITerm A1] connect $config_net
[$config_mux findITerm B1] connect $net
$config_mux setDoNotTouch 1
# The mux's select pins get a local driver. The resizer cannot insert a buffer in front of a
# dont_touch pin (RSZ-3006), so a long wire into the mux stops its repair: in run r30 the tree stage
# stopped on the wire from the mux's own inverter, left where placement put it, and the global route
# stage on the test_mode wire into B2. The inverter moves beside the mux, and a buffer beside both
# takes test_mode and drives B2 and the inverter, so that the long test_mode wire ends on a pin that
# repair may buffer in front of.
set config_mux_inverter [$block findInst [string map {u_mux u_inv} [$config_mux getName]]]
if {$config_mux_inverter eq "NULL"} {
  error "no inverter beside the config clock mux"
}
set inverter_width [[$config_mux_inverter getMaster] getWidth]
$config_mux_inverter setOrient $mux_orient
$config_mux_inverter setLocation [expr {$mux_x - $inverter_width}] $mux_y
$config_mux_inverter setPlacementStatus PLACED
set select_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set select_buffer [odb::dbInst_create $block $select_master config_clock_mux_select]
$select_buffer setOrient $mux_orient
$select_buffer setLocation [expr {$mux_x - $inverter_width - [$select_master getWidth]}] $mux_y
$select_buffer setPlacementStatus PLACED
set test_mode_net [[$config_mux findITerm B2] getNet]
set select_net [odb::dbNet_create $block config_clock_mux_select_net]
[$select_buffer findITerm A] connect $test_mode_net
[$select_buffer findITerm Y] connect $select_net
$config_mux setDoNotTouch 0
[$config_mux findITerm B2] disconnect
[$config_mux findITerm B2] connect $select_net
$config_mux setDoNotTouch 1
[$config_mux_inverter findITerm A] disconnect
[$config_mux_inverter findITerm A] connect $select_net

set column_x [lmap slice {u_slice_0 u_slice_1 u_slice_2 u_slice_3} {clock_pin_x $slice}]
lassign $column_x x0 x1 x2 x3
set middle_x [expr {($x0 + $x3) / 2}]
set west_x [expr {($x0 + $x1) / 2}]
set east_x [expr {($x2 + $x3) / 2}]
set middle_net [add_line trunk_spine $channel_x $middle_x $spine_y $net]
set west_net [add_line trunk_west $middle_x $west_x $spine_y $middle_net]
set east_net [add_line trunk_east $middle_x $east_x $spine_y $middle_net]
set tap_nets {}
foreach column {0 1 2 3} quarter [list $west_net $west_net $east_net $east_net] \
  start [list $west_x $west_x $east_x $east_x] {
  lappend tap_nets [add_line trunk_column_$column $start [lindex $column_x $column] $spine_y $quarter]
}
set trunk_repeaters [llength [lmap inst [$block getInsts] {
  expr {[string match *trunk_* [$inst getName]] ? 1 : [continue]}
}]]

# column clocks
# Each column's top registers and clock gates, by x between the quarter and middle points, hang on two
# nets below root buffers at the column tap: the gates on one, so that their branches start early, and
# the other registers on the second, whose root then gets delay stages. A tree builder given its roots
# balances no gated branch against an ungated one: in a trial the config registers behind a gate sat
# 264 ps after the ungated ones.
proc add_root {name x y input_net} {
  global block trunk_master
  set root [odb::dbInst_create $block $trunk_master $name]
  lassign [row_site $x $y] root_x root_y orient
  $root setOrient $orient
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $input_net
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$root findITerm Y] connect $net
  return $net
}

proc is_gate_clock {iterm} {
  expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

set bounds [list $west_x $middle_x $east_x]
set column_nets {}
set gate_nets {}
foreach column {0 1 2 3} tap $tap_nets {
  set x [lindex $column_x $column]
  lappend column_nets [add_root column_root_$column $x [expr {$spine_y + $row_height}] $tap]
  lappend gate_nets [add_root column_gate_root_$column $x [expr {$spine_y - $row_height}] $tap]
}
set column_sinks {0 0 0 0}
foreach iterm $clock_sinks {
  lassign [$iterm getAvgXY] found x y
  set column 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr column
    }
  }
  $iterm connect [lindex [expr {[is_gate_clock $iterm] ? $gate_nets : $column_nets}] $column]
  lset column_sinks $column [expr {[lindex $column_sinks $column] + 1}]
}

# the config clock's gates and registers split the same way below the mux
set config_loads [lmap iterm [[[$config_mux findITerm Y] getNet] getITerms] {
  expr {[$iterm isInputSignal] ? $iterm : [continue]}
}]
lassign [$config_mux getLocation] mux_x mux_y
set config_mux_net [[$config_mux findITerm Y] getNet]
set config_register_net [add_root config_root $mux_x [expr {$mux_y + $row_height}] $config_mux_net]
set config_gate_net [add_root config_gate_root $mux_x [expr {$mux_y + 2 * $row_height}] $config_mux_net]
foreach iterm $config_loads {
  $iterm disconnect
  $iterm connect [expr {[is_gate_clock $iterm] ? $config_gate_net : $config_register_net}]
}

# slice buffers at the clock pins, fed from the quarter points
# The top's registers are balanced to the slices' clock pins plus the slice's own insertion, 341.8 ps at
# SS in the views written with their wires. Fed from the column taps, the slice pins sat at about 404 ps
# (run r28's tree). The quarter points lie two repeaters before the taps and 94 um from the slice pins of
# both their columns; fed from them, the slice pins sat at 396 to 399 ps and the taps, under the added
# load, about 30 ps later than before (run r29's tree), and the top's target came to 740.2 ps at SS
# against about 746 ps with the tap feed.
set slice_feed_nets [list $west_net $west_net $east_net $east_net]
set buffer_master [[ord::get_db] findMaster $slice_clock_buffer]
set buffer_height [$buffer_master getHeight]
set slice_buffers {}
foreach iterm $slice_clock_pins {
  set macro [[$iterm getInst] getName]
  regexp {([0-7])$} $macro -> slice_number
  lassign [$iterm getAvgXY] found x y
  set buffer [odb::dbInst_create $block $buffer_master slice_clock_buffer_$slice_number]
  set offset [expr {[[$iterm getInst] getOrient] eq "R0" ? -$buffer_height : $buffer_height}]
  $buffer setLocation $x [expr {$y + $offset}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $slice_feed_nets [expr {$slice_number % 4}]]
  set net [odb::dbNet_create $block slice_clock_$slice_number]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend slice_buffers $buffer
}

# local trees
# Only the listed nets get a tree: the column nets, every gated clock, and the config clock.
set tree_roots [lmap net [concat $column_nets $gate_nets [list $config_register_net $config_gate_net]] {$net getName}]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend tree_roots [$gated getName]
    }
  }
}
clock_tree_synthesis -clk_nets [join $tree_roots " "] -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 40 \
  -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $reports/cts_tree.rpt

# long tree nets
# The tree builder ends its H-tree at 15 sinks a region, so one of its buffers can drive loads that lie
# far apart along the spine. In run r26 such a net under the output stage's beat gate spanned 151.7 um,
# the global router took it over the slices south of the spine (425 um of wire), and the registers at
# its west end were clocked 140 ps after the mean. A tree net with four loads or more that spans more
# than the limit gets a clone of its driver, on the same input net, for the loads of its far half, so
# that every register keeps its buffer count from the root.
set tree_span_limit 60.0

proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($::dbu)}
}

# the loads in two groups by distance to two centres, started at the westmost and eastmost load
proc two_groups {loads} {
  set points [lsort -integer -index 1 [lmap iterm $loads {concat [list $iterm] [lrange [$iterm getAvgXY] 1 2]}]]
  set centres [list [lrange [lindex $points 0] 1 2] [lrange [lindex $points end] 1 2]]
  for {set round 0} {$round < 20} {incr round} {
    set groups {{} {}}
    foreach point $points {
      lassign $point iterm x y
      set distances [lmap centre $centres {expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $side [concat [lindex $groups $side] [list $point]]
    }
    set centres [lmap group $groups {
      list [expr {[tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 1}]] / max(1, [llength $group])}] \
        [expr {[tcl::mathop::+ 0 {*}[lmap point $group {lindex $point 2}]] / max(1, [llength $group])}]
    }]
  }
  list $groups $centres
}

set split_count 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4 || [net_span $net] <= $tree_span_limit} {
    continue
  }
  lassign [two_groups $loads] groups centres
  lassign [$driver getAvgXY] found driver_x driver_y
  set distances [lmap centre $centres {expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}}]
  set far [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  set driver_inst [$driver getInst]
  lassign [lindex $centres $far] x y
  set clone [odb::dbInst_create $block [$driver_inst getMaster] tree_split_$split_count]
  lassign [row_site [expr {int($x)}] [expr {int($y)}]] site_x site_y orient
  $clone setOrient $orient
  $clone setLocation $site_x $site_y
  $clone setPlacementStatus PLACED
  [$clone findITerm A] connect [[$driver_inst findITerm A] getNet]
  set clone_net [odb::dbNet_create $block tree_split_${split_count}_clock]
  $clone_net setSigType CLOCK
  [$clone findITerm Y] connect $clone_net
  foreach point [lindex $groups $far] {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $clone_net
  }
  incr split_count
}
puts "long tree nets: $split_count split at $tree_span_limit um"
set_propagated_clock [all_clocks]

# The balance below is measured on legal places: the tree builder leaves buffers in the blocked channels,
# and measured there in a trial, the config registers behind a gate read 727 ps before legalization and
# 403 ps after it, which undid the stages sized from the first figure.
legalize $block
estimate_parasitics -placement

proc pin_arrival {pin} {
  sta::worst_slack_cmd max
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

proc clock_arrival {iterm} {
  pin_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set insertion_mode [expr {[info exists ::env(SLICE_CLOCK_INSERTION)] ? $::env(SLICE_CLOCK_INSERTION) : "view"}]
if {$insertion_mode eq "none"} {
  set insertion_delay 0.0
} elseif {$insertion_mode eq "view"} {
  set insertion_delay [slice_insertion_delay $::env(SLICE_LIB)]
} else {
  error "SLICE_CLOCK_INSERTION must be view or none, not $insertion_mode"
}
if {$insertion_delay >= 840} {
  error "the slice view gives $insertion_delay ps of clock insertion, more than a period: it was written before\
    the slice's clock tree, so run with SLICE_CLOCK_INSERTION=none"
}
puts [format "slice clock insertion %.1f ps (%s)" $insertion_delay $insertion_mode]

# delay stages: count buffers put in series between a net's driver and its loads, at x y;
# returns the last net
set delay_master [[ord::get_db] findMaster $config_delay_buffer]
proc add_delay_stages {net count prefix x y} {
  global block delay_master
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set first [llength [lmap inst [$block getInsts] {expr {[string match ${prefix}_* [$inst getName]] ? 1 : [continue]}}]]
  for {set k $first} {$k < $first + $count} {incr k} {
    set buffer [odb::dbInst_create $block $delay_master ${prefix}_$k]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${prefix}_${k}_clock]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach load $loads {
      $load disconnect
      $load connect $net
    }
  }
  estimate_parasitics -placement
  return $net
}

# column balance
# The target is the latest of each column's gated registers' mean and of its slices' pin arrival plus
# the slice insertion. Each column's other registers get delay stages at their root up to it, slices
# that it leaves early get stages at their buffers, and gates whose registers lie before it get stages
# at their clock pins. A stage's delay is measured on the first and the rest sized from it.
proc column_registers {net} {
  lassign [tree_sinks $net] registers gates
  while {[llength $gates]} {
    set gates [lassign $gates gate]
    lassign [tree_sinks [[$gate findITerm GCLK] getNet]] more deeper
    lappend registers {*}$more
    lappend gates {*}$deeper
  }
  return $registers
}

proc slice_pin_mean {column} {
  global slice_clock_pins
  set arrivals {}
  foreach iterm $slice_clock_pins {
    regexp {([0-7])$} [[$iterm getInst] getName] -> slice_number
    if {$slice_number % 4 == $column} {
      lappend arrivals [clock_arrival $iterm]
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# stages on a root net until its registers' mean reaches the target; returns the count and stage delay
proc delay_to_target {net registers target prefix} {
  global config_stage_guess
  set before [mean_arrival $registers]
  if {$target - $before <= $config_stage_guess / 2} {
    return [list 0 0.0]
  }
  lassign [[[lindex [$net getITerms] 0] getInst] getLocation] x y
  set end [add_delay_stages $net 1 $prefix $x $y]
  set stage_delay [expr {[mean_arrival $registers] - $before}]
  set stages [expr {max(1, int(round(($target - $before) / max(1.0, $stage_delay))))}]
  add_delay_stages $end [expr {$stages - 1}] $prefix $x $y
  return [list $stages $stage_delay]
}

set column_lines {}
set target 0.0
foreach column {0 1 2 3} net $column_nets gate_net $gate_nets {
  set registers [column_registers $net]
  set gated [column_registers $gate_net]
  set slice_mean [slice_pin_mean $column]
  dict set column_state $column [list $registers [mean_arrival $registers] $gated [mean_arrival $gated] $slice_mean]
  set target [expr {max($target, $slice_mean + $insertion_delay, [mean_arrival $gated])}]
}
foreach column {0 1 2 3} net $column_nets {
  lassign [dict get $column_state $column] registers before gated gated_mean slice_mean
  lassign [delay_to_target $net $registers $target column_delay_$column] stages stage_delay
  lappend column_lines [format "column %d: %d sinks; %d gated registers at %.1f ps; %d others at %.1f ps, %d delay stages of %.1f ps, now %.1f ps; slice pins at %.1f ps; target %.1f ps" \
    $column [lindex $column_sinks $column] [llength $gated] $gated_mean [llength $registers] $before \
    $stages $stage_delay [mean_arrival $registers] $slice_mean $target]
}

# slices that the target leaves early get delay stages at their buffers
foreach buffer $slice_buffers {
  regexp {([0-7])$} [$buffer getName] -> slice_number
  set pin [[$block findInst u_slice_$slice_number] findITerm clk]
  set gap [expr {$target - $insertion_delay - [clock_arrival $pin]}]
  if {$gap > $config_stage_guess / 2} {
    lassign [$buffer getLocation] x y
    set input [[$buffer findITerm A] getNet]
    set count [expr {max(1, int(round($gap / $config_stage_guess)))}]
    set stage_net [odb::dbNet_create $block slice_delay_${slice_number}_feed]
    $stage_net setSigType CLOCK
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $stage_net
    set driver [odb::dbInst_create $block $delay_master slice_delay_${slice_number}_0]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $input
    [$driver findITerm Y] connect $stage_net
    estimate_parasitics -placement
    add_delay_stages $stage_net [expr {$count - 1}] slice_delay_$slice_number $x $y
    lappend column_lines [format "u_slice_%d: %d delay stages for a gap of %.1f ps" $slice_number $count $gap]
  }
}

# gated branches before the target get delay at their gates
set balance_lines [balance_clock_gates $block gate_delay_cts "" $target]
estimate_parasitics -placement

# the config clock's own balance: its other registers up to its gated ones, and early gates
set config_gated [column_registers $config_gate_net]
set config_others [column_registers $config_register_net]
set config_reference [expr {max([mean_arrival $config_gated], [mean_arrival $config_others])}]
lassign [delay_to_target $config_register_net $config_others $config_reference config_register_delay] stages stage_delay
lappend column_lines [format "config: %d gated registers at %.1f ps, %d others now at %.1f ps after %d delay stages of %.1f ps" \
  [llength $config_gated] [mean_arrival $config_gated] [llength $config_others] [mean_arrival $config_others] $stages $stage_delay]
lappend balance_lines {*}[balance_clock_gates $block config_gate_delay_cts $config_mux_net $config_reference]
estimate_parasitics -placement

# config clock against the core clock
# The delay stages follow the config clock mux, so that cfg_clk in func and clk in shift, which reach
# the mux through matched repeaters, pass the same stages to the config registers. They are added until the
# config registers' mean arrival meets the core registers' at the slow corner, in two rounds, the
# second sized from the delay that the first gave.
set config_net [[$config_mux findITerm Y] getNet]
lassign [$config_mux getLocation] config_x config_y
set config_gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
set config_stages [expr {max(0, int($config_gap / $config_stage_guess))}]
set config_end $config_net
if {$config_stages > 0} {
  set config_end [add_delay_stages $config_net $config_stages config_clock_delay $config_x $config_y]
  set residual [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]
  set stage_delay [expr {($config_gap - $residual) / $config_stages}]
  set more [expr {max(0, int(round($residual / $stage_delay)))}]
  if {$more > 0} {
    add_delay_stages $config_end $more config_clock_delay $config_x $config_y
    incr config_stages $more
  }
}
set config_offset [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival cfg_clk slow]}]

# the config registers in shift, where the mux passes clk
# The test input takes the trunk either at the mux's height or one window below it, whichever puts the
# config registers in shift nearer the core registers' mean: the mux's test arc and the trunk's load at
# the spine make the first about 50 ps later than cfg_clk in func (trial of the clock tree stage).
proc config_registers {} {
  lmap pin [all_registers -clock cfg_clk -clock_pins] {expr {[string match *CLK [get_full_name $pin]] ? $pin : [continue]}}
}
set config_clock_pins [config_registers]
set shift_core [mean_clock_arrival clk slow]
set test_input [$config_mux findITerm B1]
set test_choice {}
foreach feed $test_feeds {
  $config_mux setDoNotTouch 0
  $test_input disconnect
  $test_input connect $feed
  $config_mux setDoNotTouch 1
  estimate_parasitics -placement
  set_case_analysis 1 [get_ports test_mode]
  set arrival [expr {[tcl::mathop::+ {*}[lmap pin $config_clock_pins {pin_arrival $pin}]] / max(1, [llength $config_clock_pins])}]
  set_case_analysis 0 [get_ports test_mode]
  if {![llength $test_choice] || abs($arrival - $shift_core) < abs([lindex $test_choice 1] - $shift_core)} {
    set test_choice [list $feed $arrival]
  }
}
lassign $test_choice test_feed shift_config
$config_mux setDoNotTouch 0
$test_input disconnect
$test_input connect $test_feed
$config_mux setDoNotTouch 1
estimate_parasitics -placement
foreach line [concat $column_lines $balance_lines] {
  puts $line
}
puts [format "config clock: %d stages, %.1f ps before, %.1f ps after; in shift config %.1f ps, core %.1f ps" \
  $config_stages $config_gap $config_offset $shift_config $shift_core]

# port budgets against the built tree
set ::clock_tree_built 1
read_sdc constraints/piccolo_hmac/func.sdc
set_max_transition -clock_path $clock_slew_limit [all_clocks]
legalize $block
estimate_parasitics -placement

# timing repair
protect_clock_nets $block 1
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_setup_and_hold
legalize $block
check_placement -verbose
global_connect

write_db $build/4_cts.odb

# reports
estimate_parasitics -placement
write_timing_summary $reports/cts.rpt
set report [open $reports/cts.rpt a]
puts $report [format "trunk: %d repeaters; slice clock insertion %.1f ps (%s)" $trunk_repeaters $insertion_delay $insertion_mode]
puts $report [format "tree nets split for spans over %.0f um: %d" $tree_span_limit $split_count]
foreach name [list trunk_root trunk_channel_3 config_trunk_channel_3 trunk_spine_1 {*}[lmap column {0 1 2 3} {expr {"column_root_$column"}}]] {
  puts $report [format "%s/A: %.1f ps at SS" $name [clock_arrival [[$block findInst $name] findITerm A]]]
}
foreach line $column_lines {
  puts $report $line
}
foreach line $balance_lines {
  puts $report $line
}
puts $report [format "config clock: %d delay stages after the mux, core mean less config mean %.1f ps before, %.1f ps after at SS" \
  $config_stages $config_gap $config_offset]
puts $report [format "config clock in shift: test input on %s, config registers at %.1f ps, core mean %.1f ps at SS (before repair)" \
  [$test_feed getName] $shift_config $shift_core]
# the balance read on the final database
foreach column {0 1 2 3} net $column_nets gate_net $gate_nets {
  set registers [concat [column_registers $net] [column_registers $gate_net]]
  set arrivals [lmap iterm $registers {clock_arrival $iterm}]
  puts $report [format "column %d at the end: %d registers, mean %.1f ps, from %.1f to %.1f ps, slice pins at %.1f ps, plus insertion less mean %.1f ps" \
    $column [llength $registers] [mean_arrival $registers] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [slice_pin_mean $column] [expr {[slice_pin_mean $column] + $insertion_delay - [mean_arrival $registers]}]]
}
close $report
report_clock_skew -setup -scenes slow -digits 1 >> $reports/cts.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports/cts.rpt
report_clock_latency -scenes slow -digits 1 >> $reports/cts.rpt
report_check_types -max_slew -max_capacitance -violators >> $reports/cts.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format end > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format end > $reports/cts_hold.rpt
