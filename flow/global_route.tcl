# Global route
source [file dirname [info script]]/settings.tcl
read_db $build_dir/4_3_post_cts.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl
source [file dirname [info script]]/balance.tcl

set_dont_use $place_dont_use

# Give the signal layers the capacitance that extraction finds
# With the platform's values the global-route estimate read a reset path 137 ps faster than the
# extracted layout. These values are fitted to the extracted capacitance of the 7,854 signal nets
# of 50 um or more (runs/correlation.rst); resistance and vias keep the platform's values.
foreach {layer values} $grt_layer_rc {
  lassign $values resistance capacitance
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set_wire_rc -clock -layers [list $min_clock_layer $max_signal_layer]
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints func

# Give the long clock nets above the leaf level a spaced rule on the clock layers
# The rule's spacing is that of the spacing table's wider wires (0.072 um), which lowers the
# coupling of the trunk. With a rule on all 361 nets above the leaves, the router took it off 18
# of them one at a time (GRT-0273), each time starting its rip-up rounds again, and its first
# route had not ended after 40 minutes. A net that spans less than the bound gains little, since
# its wire's delay is a few ps against its driver's slew. The leaf nets keep the default rule,
# since they reach every register, and so does the port's net. Every net of the clock network is
# marked as a clock, so that the router keeps it on the clock layers.
set block [ord::get_db_block]
set clock_rule_layers $min_clock_layer:$max_signal_layer
create_ndr -name clock_trunk -width [list $clock_rule_layers $clock_trunk_width] \
  -spacing [list $clock_rule_layers $clock_trunk_spacing]
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunk_count 0
set clock_count 0
set above_leaves 0
foreach net [sta::find_all_clk_nets] {
  $net setSigType CLOCK
  incr clock_count
  if {[llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      set loads -1
      break
    }
    incr loads
  }
  if {$loads <= 0} continue
  incr above_leaves
  if {[pin_span $net] > $clock_trunk_rule_span_um} {
    $net setNonDefaultRule $trunk_rule
    incr trunk_count
  }
}
if {$trunk_count == 0} {
  error "no clock net above the leaves long enough for the spaced rule"
}
puts "global_route: $trunk_count of $above_leaves clock nets above the leaves ($clock_count in all) on the spaced rule"

# Route signals on M2 to M7 and clocks on M6 and M7
# M1 carries only pins and rails, and M8 and M9 are left to the power mesh.
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
# Reserve more of the lower layers
# With 0.25 on every layer the router filled M2 and M3 with wires that the detailed router then
# fought over (23,000 and 14,000 of 50,179 markers after its first round), while M7 stayed 9% used.
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route with a bounded number of rip-up rounds, keeping the congestion map for the viewer
# After the placement was spread to 50%, the first route was still removing overflow in its
# eighteenth extra round, at 2.5 minutes a round. The first route only feeds the repairs, so its
# rounds are capped low. The final route, which the detailed router follows, gets more.
#
# Each route lays the clock nets first and routes every other net around them. In a joint route the
# rip-up rounds bent the clock nets of the crowded south band around congestion on M2 to M4, which
# moving a net held to M6 and M7 does not relieve, and dropped the spaced rule (GRT-0273), each time
# starting the rounds again. The global router passes over special nets, and it leaves a net that
# has wires as it is and counts its wires against the capacity.
proc route_all {name rounds} {
  global report_dir build_dir
  set block [ord::get_db_block]

  # Find the access points of the cells as they stand
  # The detailed router finds them again for the clock pins, and a clock pin whose access point
  # moved to another gcell after the repairs is then not covered by its route (GRT-0263).
  pin_access

  # Set every other net aside and route the clock nets alone
  # The detailed router routes every net that has guides, special or not, so the guides of an
  # earlier route are taken off the nets set aside: with them, the final route's clock wires became
  # a detailed route of the whole design (23,000 markers and 12.5 GB after 15 minutes).
  set clock_nets {}
  set aside {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_nets $net
    } elseif {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      $net setSpecial
      $net clearGuides
      lappend aside $net
    }
  }
  puts "global_route: $name route of [llength $clock_nets] clock nets, [llength $aside] nets set aside"
  utl::teeStringBegin
  global_route -congestion_iterations $rounds -allow_congestion \
    -congestion_report_file $report_dir/congestion_${name}_clock.rpt -verbose
  set dropped [regexp -all {GRT-0273} [utl::teeStringEnd]]
  puts "global_route: $name route of the clock nets took the spaced rule off $dropped nets"
  set clock_segments $build_dir/5_0_${name}_clock.segments
  write_global_route_segments $clock_segments

  # Lay the clock wires on their guides
  # Two rounds are enough, since the wires only hold room for the clock nets and are taken off again.
  detailed_route -droute_end_iter 1 -output_drc $report_dir/clock_wires_$name.rpt -verbose 1
  foreach net $aside {
    $net clearSpecial
  }
  set wired 0
  foreach net $clock_nets {
    if {[$net getWire] ne "NULL"} {
      incr wired
    }
  }
  puts "global_route: $name route, $wired of [llength $clock_nets] clock nets with wires"

  # Route the other nets around the clock wires
  global_route -congestion_iterations $rounds -allow_congestion \
    -congestion_report_file $report_dir/congestion_$name.rpt -verbose

  # Take the clock wires off and give the router the clock routes again
  # The estimate leaves out a net that has wires but no global route. Reading segments replaces
  # every route in the router, so the other nets' routes are read back with the clock routes.
  set signal_segments $build_dir/5_0_${name}_signal.segments
  write_global_route_segments $signal_segments
  set clock_names {}
  foreach net $clock_nets {
    dict set clock_names [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set all_segments $build_dir/5_0_$name.segments
  set output [open $all_segments w]
  set input [open $signal_segments]
  set keep 1
  while {[gets $input line] >= 0} {
    if {[regexp {^[^()\s]+$} $line]} {
      set keep [expr {![dict exists $clock_names $line]}]
    }
    if {$keep} {
      puts $output $line
    }
  }
  close $input
  set input [open $clock_segments]
  puts -nonewline $output [read $input]
  close $input
  close $output
  read_global_route_segments $all_segments
  estimate_parasitics -global_routing
}
route_all first $grt_congestion_rounds
report_corners func routed
report_clock_tree routed

# Repair slew and load on the routes
# Placement estimates missed long nets: after extraction a fill bus bit of 185 um behind an INVx3
# reached 0.70 ns of slew against 0.32, and 2,903 pins were over at SS.
repair_design

# Repair setup on the first routes
# repair_timing stops with EST-0104 after an incremental route, so it runs before the balance.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_passes 10000

# Repair memory BIST, whose station-to-macro paths are timed only with the select held at 1
read_constraints mbist
repair_timing -setup -setup_margin $grt_setup_margin_ps -repair_tns 100 -max_passes 10000

# Repair hold in every mode on placement estimates
# On the global routes each hold buffer started an incremental route of the whole grid, and
# 6,870 endpoints had not passed their first round in 30 minutes. The placement estimates are not
# correlated with extraction for hold, so the margin and the routed repair cover the difference.
estimate_parasitics -placement
foreach mode {func mbist shift} {
  read_constraints $mode
  repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent 15
}
read_constraints func
detailed_placement
check_placement -verbose
route_all final $grt_final_congestion_rounds
report_corners func rerouted

# Balance the port-register window on the routes
# Each round reroutes only the clock nets that changed. The constraints are read again after each
# estimate, so that the port budgets follow the new mean arrival.
set port_registers [port_register_names]
for {set round 1} {$round <= 4} {incr round} {
  global_route -start_incremental
  set edits [balance_port_window clk $window_target_ps $window_step_ps $port_registers]
  detailed_placement
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  read_constraints func
  puts "global_route: balance round $round, $edits edits"
  if {$edits == 0} break
}

# Repair the hold that the balance took, then slew and load, on placement estimates
# On the global routes every repair buffer starts a route of the whole grid: after the final
# route a slew repair had not left its first net after 25 minutes. The slew repair uses wires
# 20% more resistive and with the capacitance fitted to extraction, since the estimate with the
# platform's wire values missed 250 um port nets that extraction put at 0.63 ns of slew.
global_route -start_incremental
estimate_parasitics -placement
foreach mode {func mbist shift} {
  read_constraints $mode
  repair_timing -hold -hold_margin $grt_hold_margin_ps -max_buffer_percent 15
}
read_constraints func
lassign $grt_repair_wire_rc resistance capacitance
set_wire_rc -signal -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
repair_design -slew_margin $grt_slew_margin_pct -cap_margin $grt_cap_margin_pct
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
read_constraints func
check_placement -verbose

foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode grt
}
report_clock_tree grt
report_check_types -max_slew -max_capacitance -violators > $report_dir/grt_electrical.rpt

# Fail on a supply pin left open
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grt_grid_$net.rpt
}

write_db $build_dir/5_1_grt.odb
report_design_area
