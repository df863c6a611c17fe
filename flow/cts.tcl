# Clock tree and timing repair
source [file dirname [info script]]/settings.tcl
read_db $build_dir/3_place.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl

read_constraints func
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock estimate of 51 ohm/um is nearly three times M5's, and leaves the tree too deep.
set_wire_rc -clock -layer M5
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

# Build the trees of clk and reg_clk
set tree_buffer BUFx12_ASAP7_75t_L
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer -sink_clustering_enable -repair_clock_nets \
  -dont_use_dummy_load -balance_levels
detailed_placement
estimate_parasitics -placement

# Collect the leaf nets below a clock net, stopping at clock gates
proc clock_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set has_register 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        set has_register 1
      }
    }
    if {$has_register && [llength [$net getBTerms]] == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro on the tree through a buffer of its own
# A macro clock pin loads 25 fF, and the stacked macros' pins lie 50 um into the band, so a leaf
# net that took one directly reached 130 ps of slew. The buffer is driven from the net above the
# nearest leaf, so that the macro is clocked about when the leaf's registers are.
set buffer_master [[ord::get_db] findMaster $tree_buffer]
foreach entry $macro_clocks {
  lassign $entry iterm root_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach net [clock_leaves [$block findNet $root_name]] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no leaf of $root_name found for [[$iterm getInst] getName]"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set index [llength [$block getInsts]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [$leaf_buffer getLocation] leaf_x leaf_y
  $buffer setLocation $x $leaf_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on %s from %s, %.1f um from the leaf" [[$iterm getInst] getName] [$buffer getName] \
    [$parent getName] [expr {$best_distance / double([$block getDefUnits])}]]
}
global_connect
detailed_placement
estimate_parasitics -placement
write_db $build_dir/4_1_tree.odb

# Read the constraints again against the built tree
# The port budgets now count from the register nearest the mean arrival.
set ::clock_tree_built 1
read_constraints func
check_constraints func

# Find the clock gate above a register clock pin, if any
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach candidate [[$iterm getNet] getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Measure each gated branch's mean offset from the clock's mean arrival at the slow corner
proc gate_offsets {clock} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set all {}
  set by_gate {}
  dict for {pin corners} $pins {
    set time [dict get $corners slow]
    lappend all $time
    set gate [clock_gate_of [sta::sta_to_db_pin $pin]]
    if {$gate ne ""} {
      dict lappend by_gate $gate $time
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set offsets {}
  dict for {gate times} $by_gate {
    dict set offsets $gate [sta::time_sta_ui [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]]
  }
  return $offsets
}

# Delay the early gated branches
# The builder balances each clock gate's branch against the ungated tree only roughly, and the
# branches of the end core ports arrived 27 to 33 ps early on average, which breaks the port
# register window. Buffers in front of the gate's clock pin move each branch towards the mean.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step_ps 15.0
for {set round 0} {$round < 2} {incr round} {
  set inserted 0
  dict for {gate offset} [gate_offsets clk] {
    set count [expr {int(round(-$offset / $delay_step_ps))}]
    puts [format "cts: %s branch %+.1f ps from the mean, %d delay buffers" [$gate getName] $offset [expr {max($count, 0)}]]
    if {$count <= 0} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    $clock_pin disconnect
    lassign [$gate getLocation] gate_x gate_y
    for {set index 0} {$index < $count} {incr index} {
      set name [llength [$block getInsts]]
      set buffer [odb::dbInst_create $block $delay_master clkbuf_gate_$name]
      set next [odb::dbNet_create $block clknet_gate_$name]
      $next setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $next
      $buffer setLocation $gate_x $gate_y
      $buffer setPlacementStatus PLACED
      set net $next
    }
    $clock_pin connect $net
    incr inserted $count
  }
  if {$inserted == 0} break
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
read_constraints func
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
