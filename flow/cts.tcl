# Clock tree and timing repair
source [file dirname [info script]]/settings.tcl
read_db $build_dir/3_place.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl
source [file dirname [info script]]/balance.tcl
source [file dirname [info script]]/band.tcl

read_constraints func
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Estimate clock wires on the clock layers
# The platform's clock estimate of 51 ohm/um is four times M6's and M7's, and leaves the tree too deep.
set_wire_rc -clock -layers [list $min_clock_layer $max_signal_layer]
estimate_parasitics -placement

# Detach the macro clock pins
# The tree builder would put the macros on a tree of their own, clocked well before the registers.
# They are hung on the register tree's nearest leaf once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins detached"

# Split a list of {pin x y} into clusters by halving the longer side at the median
proc split_sinks {sinks size span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $size $span] [split_sinks [lrange $sorted $half end] $size $span]]
}

# Place an instance with its center at x, y in um
proc place_at {inst x y} {
  global dbu
  set master [$inst getMaster]
  $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# Clone each clock gate per group of register clusters
# Flat synthesis leaves one gate for each enable, and the registers of one core port's datapath
# spread over 340 um of the die. The builder gave such a branch an H-tree of its own, whose long
# nets reached 188 ps of slew on the routes, and clocked it apart from the ungated registers.
# The registers are split into clusters, each with a tree buffer at its centroid, and nearby
# clusters share a copy of the gate (same enable and test enable) that drives them through one
# more buffer. A gate with its two buffers then stands in for the two lowest levels of the
# register tree. The gates are hung on that tree once it is built, so that the builder sees only
# ungated registers.
set tree_buffer BUFx12_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set buffer_count 0

# Add a tree buffer at x, y between a net and a new net
proc add_tree_buffer {input x y} {
  global block gated_master buffer_count
  set buffer [odb::dbInst_create $block $gated_master clkbuf_gated_$buffer_count]
  set output [odb::dbNet_create $block clknet_gated_$buffer_count]
  incr buffer_count
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $output
}

# Build the gated branches from faster cells than the ungated tree
# A gate copy's path (gate, trunk and leaf buffer) has one stage more than the two tree buffers
# below its tap, and was about 13 ps longer, while the tree's levels lie about 40 ps apart at SS,
# so no tap suited it: the copies stayed 10 to 20 ps late in release 1.3 and 15 to 30 ps late on
# its global routes. Trunk and leaf buffers of the BUFx12f type are about 7 ps faster each than
# the tree's BUFx12 at these loads, and the SLVT gate keeps its delay into their larger input pin.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach gate $gates {
  $gate swapMaster $gate_master
}
set gated_master [[ord::get_db] findMaster $gated_tree_buffer]
puts "cts: [llength $gates] clock gates given $clock_gate_cell, their branches $gated_tree_buffer"

# Halve a group of clusters until its trunk's load is within the tree's load limit
# A group's gate drives one trunk buffer, and the trunk buffer drives the group's leaf buffers. A
# heavy trunk is split by a second copy of the gate with a trunk buffer of its own, so that no gate
# output takes a second load: an ICGx1 into 6 to 12 fF gives 70 to 136 ps of slew at SS. The load
# counts the leaf buffers' pins and the wire at the tree's bound per um of half-perimeter.
set leaf_pin_ff [get_property [lindex [get_lib_pins */$gated_tree_buffer/A] 0] capacitance]
proc split_heavy_trunks {groups name} {
  global clock_trunk_cap_per_um clock_trunk_load_ff leaf_pin_ff
  set result {}
  foreach group $groups {
    set xs [lmap cluster $group {lindex $cluster 1}]
    set ys [lmap cluster $group {lindex $cluster 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [expr {[llength $group] * $leaf_pin_ff + ($width + $height) * $clock_trunk_cap_per_um}]
    if {[llength $group] < 2 || $load <= $clock_trunk_load_ff} {
      lappend result $group
      continue
    }
    incr ::trunk_splits
    puts [format "cts: %s trunk of %d clusters over %.1f x %.1f um, %.1f fF, split" $name [llength $group] \
      $width $height $load]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $group]
    set half [expr {[llength $sorted] / 2}]
    lappend result {*}[split_heavy_trunks [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] $name]
  }
  return $result
}

set trunk_splits 0
set gate_clocks {}
set gate_leaves {}
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set clusters {}
  foreach cluster [split_sinks $sinks $gate_cluster_size $gate_cluster_span_um] {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 1}]] / [llength $cluster]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $cluster {lindex $sink 2}]] / [llength $cluster]}]
    lappend clusters [list $cluster $x $y]
  }
  set groups [split_heavy_trunks [split_sinks $clusters $gate_group_size $gate_group_span_um] [$gate getName]]
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set output $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      set output [odb::dbNet_create $block [$gated getName]_$index]
      [$copy findITerm ENA] connect [[$gate findITerm ENA] getNet]
      [$copy findITerm SE] connect [[$gate findITerm SE] getNet]
      [$copy findITerm GCLK] connect $output
    }
    $output setSigType CLOCK
    set x [expr {[tcl::mathop::+ {*}[lmap cluster $group {lindex $cluster 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap cluster $group {lindex $cluster 2}]] / [llength $group]}]
    place_at $copy $x $y
    set trunk [add_tree_buffer $output $x $y]
    foreach cluster $group {
      lassign $cluster members cluster_x cluster_y
      set leaf [add_tree_buffer $trunk $cluster_x $cluster_y]
      foreach sink $members {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      lappend gate_leaves [list $copy $leaf]
    }
    set clock_pin [$copy findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
      set root_name [[$clock_pin getNet] getName]
      $clock_pin disconnect
    }
    lappend gate_clocks [list $clock_pin $root_name]
    incr index
  }
  puts [format "cts: %s drives %d registers in %d clusters under %d gates" [$gate getName] [llength $sinks] \
    [llength $clusters] [llength $groups]]
}

puts "cts: $trunk_splits gate trunks split by load"

# Build the trees of clk and reg_clk
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -dont_use_dummy_load \
  -apply_ndr none

# Repeat the long clock nets
# The clock port sits on the west edge, 235 um from the root. With the default repeater distance
# the last 91 um reached the root buffer at 150 ps of slew at SS in the closure run, against 60 ps.
set before_repeaters [dict create]
foreach inst [$block getInsts] {
  dict set before_repeaters [$inst getName] 1
}
repair_clock_nets -max_wire_length $root_wire_length_um

# Give every repeater the tree buffer
# The repeater tool picks the smallest buffer that meets its own bound: a BUFx4f of the closure run
# drove its 43 um at about 64 ps at SS, and at the 35-um bound it put 30 repeaters of BUFx2 to
# BUFx6f on long nets inside the tree too.
set repeaters 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repeaters [$inst getName]]} continue
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    error "repair_clock_nets added [$inst getName], a [[$inst getMaster] getName]"
  }
  if {[[$inst getMaster] getName] ne $tree_buffer} {
    $inst swapMaster $buffer_master
    incr repeaters
  }
}
puts "cts: $repeaters repeaters given $tree_buffer"

# Take the repeaters out of the tree below the roots
# The bound is for the chain from each clock port to its root. Inside the tree the repeaters came
# after the builder had balanced it, and a branch with two of them clocked its port registers
# 56.7 ps after the mean at SS in the sixth closure run. The load split below keeps the long tree
# nets within the slew limit without adding a level.
set chain {}
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $before_repeaters [$inst getName]]} break
    dict set chain [$inst getName] 1
    set net [[$inst findITerm Y] getNet]
  }
}
set removed 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repeaters [$inst getName]] || [dict exists $chain [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "cts: [dict size $chain] repeaters kept on the port chains, $removed taken out of the trees"
detailed_placement
estimate_parasitics -placement

# Collect the nets of a tree below its root, stopping at clock gates
proc tree_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $nets
}

# Collect the leaf nets below a clock net, stopping at clock gates
proc clock_leaves {root} {
  set leaves {}
  foreach net [tree_nets $root] {
    if {[llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

# Find the driver of the leaf net nearest a pin
proc nearest_leaf {leaves iterm} {
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net $leaves {
    set driver [net_driver $net]
    lassign [[$driver findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set split_count 0

# Split a tree net in two along the longer side of its loads' box
# The second half is driven by a copy of the net's driver at the centroid of that half.
proc split_tree_net {net} {
  global block dbu
  set driver [net_driver $net]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $loads]
  set moved [lrange $sorted [expr {[llength $sorted] / 2}] end]
  set name [incr ::split_count]
  set copy [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$name]
  set output [odb::dbNet_create $block clknet_split_$name]
  $output setSigType CLOCK
  [$copy findITerm A] connect [[$driver findITerm A] getNet]
  [$copy findITerm Y] connect $output
  foreach load $moved {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  place_at $copy [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / [llength $moved]}] \
    [expr {[tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / [llength $moved]}]
  return $output
}

# Hang each clock gate on the register tree, two levels above the nearest leaf
set leaves_by_root {}
foreach entry $gate_clocks {
  lassign $entry clock_pin root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [clock_leaves [$block findNet $root_name]]
  }
  lassign [nearest_leaf [dict get $leaves_by_root $root_name] $clock_pin] leaf_buffer distance
  set tap [[$leaf_buffer findITerm A] getNet]
  set above [net_driver $tap]
  if {$above ne "" && [regexp {^BUF} [[$above getMaster] getName]]} {
    set tap [[$above findITerm A] getNet]
  }
  $clock_pin connect $tap
}

# Hang each macro on the tree through a buffer of its own
# A macro clock pin loads 25 fF, so each gets a driver within a few um, hung on the net above the
# nearest leaf so that the macro is clocked about when the leaf's registers are. A driver placed
# under a pin at the band's edge is legalized to the band's top row. A raised pin of a stacked
# pair has a row of its own in the channel, and the driver is fixed on its free site nearest the
# pin, where the legalizer would not find it.
set macro_buffer [[ord::get_db] findMaster $macro_clock_buffer]
set band_bottom Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {min($band_bottom, [[$inst getBBox] yMin])}]
  }
}
set clock_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] > $band_bottom} {
    lappend clock_rows $row
  }
}

# Find the free site of a clock row nearest x for a master, in database units
proc free_site {row master x} {
  global block
  set box [$row getBBox]
  set step [[$row getSite] getWidth]
  set width [$master getWidth]
  set taken {}
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMax] && [$inst_box yMax] > [$box yMin] &&
        [$inst_box xMin] < [$box xMax] && [$inst_box xMax] > [$box xMin]} {
      lappend taken [list [$inst_box xMin] [$inst_box xMax]]
    }
  }
  set best ""
  for {set left [$box xMin]} {$left + $width <= [$box xMax]} {incr left $step} {
    set free 1
    foreach span $taken {
      if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($left + $width / 2 - $x) < abs($best + $width / 2 - $x))} {
      set best $left
    }
  }
  return $best
}

foreach entry $macro_clocks {
  lassign $entry iterm root_name
  if {![dict exists $leaves_by_root $root_name]} {
    dict set leaves_by_root $root_name [clock_leaves [$block findNet $root_name]]
  }
  lassign [nearest_leaf [dict get $leaves_by_root $root_name] $iterm] leaf_buffer distance
  if {$leaf_buffer eq ""} {
    error "no leaf of $root_name found for [[$iterm getInst] getName]"
  }
  lassign [$iterm getAvgXY] found x y
  set parent [[$leaf_buffer findITerm A] getNet]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set row ""
  foreach candidate $clock_rows {
    set box [$candidate getBBox]
    set gap [expr {max([$box xMin] - $x, $x - [$box xMax], 0) + max([$box yMin] - $y, $y - [$box yMax], 0)}]
    if {$gap <= $macro_clock_reach_um * $dbu && ($row eq "" || $gap < $row_gap)} {
      set row $candidate
      set row_gap $gap
    }
  }
  if {$row eq ""} {
    [$buffer findITerm A] connect $parent
    place_at $buffer [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
  } else {
    # The climb up the channel gets a buffer of its own on the band's top row, hung one level
    # higher, since on the leaf's parent net it would add 44 um and a load to a net that already
    # reaches 55 fF.
    set above [net_driver $parent]
    if {$above ne "" && [regexp {^BUF} [[$above getMaster] getName]]} {
      set parent [[$above findITerm A] getNet]
    }
    set climb [odb::dbInst_create $block $macro_buffer clkbuf_climb_$index]
    set climb_net [odb::dbNet_create $block clknet_climb_$index]
    $climb_net setSigType CLOCK
    [$climb findITerm A] connect $parent
    [$climb findITerm Y] connect $climb_net
    [$buffer findITerm A] connect $climb_net
    place_at $climb [expr {double($x) / $dbu}] [expr {double($band_bottom) / $dbu}]
    set left [free_site $row $macro_buffer $x]
    if {$left eq ""} {
      error "no free site on [$row getName] for the clock driver of [[$iterm getInst] getName]"
    }
    $buffer setOrient [$row getOrient]
    $buffer setLocation $left [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
  }
  puts [format "cts: %s on %s from %s, %.1f um from the leaf%s" [[$iterm getInst] getName] [$buffer getName] \
    [$parent getName] [expr {$distance / double($dbu)}] [expr {$row eq "" ? "" : ", on [$row getName]"}]]
}

# Open the band's blockage under the fixed drivers
set band_box {}
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  if {![llength $band_box]} {
    set band_box [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
  lassign $band_box left bottom right top
  set band_box [list [expr {min($left, [$area xMin])}] [expr {min($bottom, [$area yMin])}] \
    [expr {max($right, [$area xMax])}] [expr {max($top, [$area yMax])}]]
}
if {![llength $band_box]} {
  error "no placement blockage over the macro band"
}
block_band $block $band_box

# Split the heavy inner nets
# On the global routes the builder's level-6 nets, with up to 28 leaf buffers each, reached 99 ps
# of slew at the slow corner. A net that drives more tree buffers than the limit, or whose load
# would exceed the load limit, is halved until none does. The load counts the gates and macro
# drivers hung above, and the wire at a conservative bound per um of half-perimeter. A split
# adds a load to the net above, which is checked again. The leaf nets are left as built.
# The split runs again once the gates are balanced, since the balance hangs gates on any tree
# net: in the fifth closure run a level-3 net that the balance had loaded with gates read 66.9 ps
# at SS.
proc pin_capacitance {iterm} {
  set pins [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
  return [get_property [lindex $pins 0] capacitance]
}
proc split_heavy_nets {root} {
  global clock_trunk_cap_per_um clock_trunk_load_ff tree_split_fanout
  set pending [tree_nets $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set buffers 0
    set loads 0
    set leaf 0
    set load 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        incr buffers
      } elseif {![regexp {^ICG} [$master getName]]} {
        set leaf 1
      }
      set load [expr {$load + [pin_capacitance $iterm]}]
    }
    set load [expr {$load + [pin_span $net] * $clock_trunk_cap_per_um}]
    if {$buffers > $tree_split_fanout || (!$leaf && $loads > 1 && $load > $clock_trunk_load_ff)} {
      set output [split_tree_net $net]
      puts [format "cts: %s with %d tree buffers and %.1f fF split" [$net getName] $buffers $load]
      lappend pending $net $output [[$driver findITerm A] getNet]
    }
  }
}
split_heavy_nets [$block findNet clk]

# Buffer the gate enables
# Each enable now reaches up to 16 gate copies across the die.
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# Read the constraints again against the built tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints func
check_constraints func

# Arrival of the clock at a pin at the slow corner, in ps
proc slow_arrival {clock iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times $clock slow]]
}

# Measure each gate copy's mean offset from the clock's mean arrival at the slow corner
proc gate_offsets {clock gate_leaves} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set all {}
  set by_leaf {}
  dict for {pin corners} $pins {
    set time [sta::time_sta_ui [dict get $corners slow]]
    lappend all $time
    dict lappend by_leaf [[[sta::sta_to_db_pin $pin] getNet] getName] $time
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set by_gate {}
  foreach entry $gate_leaves {
    lassign $entry gate leaf
    dict lappend by_gate [$gate getName] {*}[dict get $by_leaf [$leaf getName]]
  }
  set offsets {}
  dict for {name times} $by_gate {
    dict set offsets $name [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  }
  return [list $mean $offsets]
}

# Balance the gate copies by the level of their tap
# Each copy moves to the net of the register tree, within reach of the gate and with room for
# another load, whose arrival puts the copy's registers nearest the mean. The gate and its
# buffers give a fixed delay from the tap, measured on the current tap.
set tree [tree_nets [$block findNet clk]]
set tap_arrivals {}
set tap_loads {}
foreach net $tree {
  set driver [net_driver $net]
  if {$driver eq "" || [regexp {^clknet_(macro|climb)_} [$net getName]]} continue
  set output [$driver findITerm Y]
  lassign [$output getAvgXY] found x y
  dict set tap_arrivals [$net getName] [list $x $y [slow_arrival clk $output]]
  dict set tap_loads [$net getName] 0
}
foreach entry $gate_clocks {
  dict incr tap_loads [[[lindex $entry 0] getNet] getName]
}
for {set round 1} {$round <= $gate_balance_rounds} {incr round} {
  lassign [gate_offsets clk $gate_leaves] mean offsets
  set moved 0
  foreach entry $gate_clocks {
    set clock_pin [lindex $entry 0]
    set name [[$clock_pin getInst] getName]
    set offset [dict get $offsets $name]
    if {abs($offset) <= $gate_balance_tolerance_ps} continue
    set tap [$clock_pin getNet]
    set delay [expr {$mean + $offset - [lindex [dict get $tap_arrivals [$tap getName]] 2]}]
    lassign [$clock_pin getAvgXY] found x y
    set best [$tap getName]
    set best_offset $offset
    dict for {candidate place} $tap_arrivals {
      lassign $place tap_x tap_y arrival
      if {abs($tap_x - $x) + abs($tap_y - $y) > $gate_tap_radius_um * $dbu} continue
      if {[dict get $tap_loads $candidate] >= $gate_tap_fanout} continue
      set predicted [expr {$arrival + $delay - $mean}]
      if {abs($predicted) < abs($best_offset) - 5.0} {
        set best $candidate
        set best_offset $predicted
      }
    }
    if {$best eq [$tap getName]} continue
    puts [format "cts: %s %+.1f ps on %s, moved to %s for %+.1f ps" $name $offset [$tap getName] $best $best_offset]
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    dict incr tap_loads [$tap getName] -1
    dict incr tap_loads $best
    incr moved
  }
  puts "cts: balance round $round, $moved gates moved"
  if {$moved == 0} break
  estimate_parasitics -placement
  read_constraints func
}
lassign [gate_offsets clk $gate_leaves] mean offsets
dict for {name offset} $offsets {
  puts [format "cts: %s %+.1f ps from the mean" $name $offset]
}
split_heavy_nets [$block findNet clk]
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_2_balanced.odb
report_clock_tree tree
report_corners func tree

# Repair setup, then hold at both corners
# The hold delay cells are freed here, since the scan chains' SI pins need thousands of hold fixes
# and BUFx2 alone ran into the buffer limit (RSZ-0060).
set hold_margin_ps 10
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns 100 -max_passes 10000
repair_timing -hold -hold_margin $hold_margin_ps -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Fail on a supply pin left open
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/cts_grid_$net.rpt
}

write_db $build_dir/4_cts.odb
report_clock_tree cts
report_corners func cts
report_clock_skew -setup -digits 1
report_design_area
