# Timing repair on the routed database
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_4_cleared.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl
source [file dirname [info script]]/balance.tcl

# Annotate both corners from the SPEF that the extraction stage wrote
# The extraction runs in a session of its own, since it drops the router's patches from the
# database that this stage writes.
read_extracted $build_dir/5_4_cleared.spef
set ::clock_tree_built 1
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode eco_before
}

# Record each cell's place and each net's pins
# The repair only swaps cells for their twins of another threshold flavour, which share the
# footprint and the pin shapes, so no wire has to change. The records prove it afterwards.
set block [ord::get_db_block]
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]]
  }
  return $places
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}
set places_before [cell_places]
set pins_before [net_pins]

# Find a cell's twin in another flavour, or none
# The regular-threshold XOR, XNOR and half-adder cells are left out, because their slow and fast
# views have different arcs (STA-1111).
set flavour_order {SL L R}
set flavour_excluded {^(XOR|XNOR|HA).*_R$}
proc flavour_twin {master step} {
  global flavour_order
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return ""
  }
  set index [expr {[lsearch $flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $flavour_order]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $stem[lindex $flavour_order $index]]
  if {$twin eq "NULL" || [regexp $::flavour_excluded [$twin getName]]} {
    return ""
  }
  return $twin
}

# Worst slack of a check over every path group, in ps
# The timer's cached worst slack read hundreds of ps off after swaps, so the paths are searched.
proc worst_slack_by_search {side_property} {
  set side [expr {$side_property eq "slack_max" ? "max" : "min"}]
  set worst 1e9
  foreach path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
  }
  return $worst
}

# Swap the data cells of failing paths to their twins of another flavour
# For setup a cell moves one flavour faster while its hold slack stays above the reserve, and for
# hold one flavour slower while its setup slack does. A swap that does not improve the endpoint is
# undone. Sizing, buffering and pin swaps would move cells and change nets, and the detailed route
# of a changed layout did not fit in the machine's memory (runs/router_memory.rst). All figures
# are in ps.
proc repair_by_flavour {side margin_ps reserve_ps rounds} {
  set block [ord::get_db_block]
  if {$side eq "max"} {
    lassign {-1 slack_max slack_min} step own other
  } else {
    lassign {1 slack_min slack_max} step own other
  }
  set other_floor [worst_slack_by_search $other]
  set swaps 0
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    set undo {}
    # Read the paths out first, since a swap invalidates the timer's path objects
    set failing {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $margin_ps -sort_by_slack] {
      # Walk back from the endpoint to the launching register or input port
      # The path lists its pins from the endpoint back to the clock source.
      set outputs {}
      foreach pin [lrange [[$path path] pins] 1 end] {
        if {[$pin is_top_level_port]} break
        set cell [get_cells -of_objects $pin]
        set master [[sta::sta_to_db_inst $cell] getMaster]
        if {[$master isSequential] || [$master isBlock]} break
        if {[get_property $pin direction] eq "output"} {
          lappend outputs [get_full_name $pin] [get_full_name $cell]
        }
      }
      lappend failing [list [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]] $outputs]
    }
    foreach entry $failing {
      lassign $entry endpoint slack outputs
      foreach {pin_name inst_name} $outputs {
        if {$slack >= $margin_ps} break
        set inst [sta::sta_to_db_inst [sta::find_instance $inst_name]]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        set twin [flavour_twin $master $step]
        if {$twin eq "" || [get_property [sta::find_pin $pin_name] $other] < 2 * $reserve_ps} continue
        $inst swapMaster $twin
        set after [get_property [sta::find_pin $endpoint] $own]
        if {$after <= $slack || [get_property [sta::find_pin $pin_name] $other] < $reserve_ps} {
          $inst swapMaster $master
        } else {
          incr changed
          lappend undo $inst $master
          set slack $after
        }
      }
    }

    # Undo the whole round if the other check got worse anywhere
    if {[worst_slack_by_search $other] < min($other_floor, $reserve_ps)} {
      foreach {inst master} $undo {
        $inst swapMaster $master
      }
      puts "eco: round [expr {$round + 1}] undone, $changed swaps cost the other check"
      break
    }
    incr swaps $changed
    if {$changed == 0} break
  }
  return $swaps
}

# Clock cells above a register's clock pin, nearest the register first
proc clock_ancestors {iterm} {
  set found {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$driver findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set input [$driver findITerm A]
    } else {
      break
    }
    lappend found $driver
    set net [$input getNet]
  }
  return $found
}

# Balance the port-register window by the flavour of clock cells
# The window is measured on the extracted wires at SS, where the closure run read -33.6 to +39.6 ps
# against the specification's 30, while the balance at global route had read 22. A late port
# register's nearest clock cell that drives no early port register takes the faster flavour, and an
# early one's the slower; no wire changes. Cells above more than a few hundred registers are left
# alone, since they move the internal paths of whole units.
proc balance_window_by_flavour {clock target_ps rounds max_sinks} {
  set port_registers [port_register_names]
  set changed {}
  for {set round 0} {$round < $rounds} {incr round} {
    read_constraints func
    set setup_before [worst_slack_by_search slack_max]
    set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
    set all {}
    dict for {pin corners} $pins {
      lappend all [dict get $corners slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]

    # Collect each clock cell's sinks and port-register offsets
    set sinks {}
    set below {}
    set registers {}
    dict for {pin corners} $pins {
      set iterm [sta::sta_to_db_pin $pin]
      set ancestors [clock_ancestors $iterm]
      foreach cell $ancestors {
        dict incr sinks $cell
      }
      if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
      set offset [sta::time_sta_ui [expr {[dict get $corners slow] - $mean}]]
      lappend registers [list $offset $ancestors]
      foreach cell $ancestors {
        dict lappend below $cell $offset
      }
    }
    set offsets [lmap entry $registers {lindex $entry 0}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    puts [format "eco: window round %d, %+.1f to %+.1f ps at SS" [expr {$round + 1}] $low $high]
    if {$round > 0 && max($high, -$low) > $worst_before} {
      foreach {cell master} $undo {
        $cell swapMaster $master
        dict unset changed $cell
      }
      puts "eco: window round $round undone, the window widened"
      break
    }
    if {$round > 0 && $setup_before < min($setup_floor, $::eco_setup_reserve_ps)} {
      foreach {cell master} $undo {
        $cell swapMaster $master
        dict unset changed $cell
      }
      puts [format "eco: window round %d undone, setup fell to %+.1f ps" $round $setup_before]
      break
    }
    if {$round == 0} {
      set setup_floor $setup_before
    }
    set worst_before [expr {max($high, -$low)}]
    if {$high <= $target_ps && $low >= -$target_ps} break

    # Swap the nearest eligible cell above each register outside the target
    set undo {}
    set swapped {}
    foreach entry [lsort -real -decreasing -index 0 [lmap entry $registers {
        list [expr {abs([lindex $entry 0])}] {*}$entry}]] {
      lassign $entry size offset ancestors
      if {$size <= $target_ps} break
      set step [expr {$offset > 0 ? -1 : 1}]
      foreach cell $ancestors {
        if {[dict exists $swapped $cell]} break
        if {[dict get $sinks $cell] > $max_sinks} break
        set cell_offsets [dict get $below $cell]
        if {$step < 0 && [tcl::mathfunc::min {*}$cell_offsets] < 0} break
        if {$step > 0 && [tcl::mathfunc::max {*}$cell_offsets] > 0} break
        set master [$cell getMaster]
        set twin [flavour_twin $master $step]
        if {$twin eq ""} continue
        $cell swapMaster $twin
        dict set swapped $cell 1
        dict set changed $cell 1
        lappend undo $cell $master
        break
      }
    }
    puts "eco: window round [expr {$round + 1}], [expr {[llength $undo] / 2}] clock cells swapped"
    if {[llength $undo] == 0} break
  }
  read_constraints func
  return [dict size $changed]
}

puts "eco: window, [balance_window_by_flavour clk $eco_window_target_ps $eco_window_rounds $eco_window_max_sinks] clock cells in all"
report_corners func eco_window

# Repair setup, then hold, in every mode
# The constraints are read again before each report, since the timer's worst slack read up to
# 970 ps off until the next full update.
foreach mode {func mbist shift} {
  read_constraints $mode
  puts "eco: $mode setup, [repair_by_flavour max $setup_margin_ps $eco_setup_reserve_ps 3] cells moved to a faster flavour"
  read_constraints $mode
  report_corners $mode eco_setup
}
foreach mode {func mbist shift} {
  read_constraints $mode
  puts "eco: $mode hold, [repair_by_flavour min $eco_hold_margin_ps $eco_setup_reserve_ps 3] cells moved to a slower flavour"
  read_constraints $mode
  report_corners $mode eco_hold
}

# Pins over the slew limit, from the timer's report
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Give the drivers of pins over the slew limit the faster flavour
# A faster flavour drives harder, so its output slew falls. The driver keeps the swap only where
# its hold slack stays above twice the reserve.
read_constraints func
set violators [slew_violators]
set slew_swaps 0
set slew_drivers {}
foreach pin_name $violators {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} continue
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver eq "" || [dict exists $slew_drivers [get_full_name $driver]]} continue
  dict set slew_drivers [get_full_name $driver] 1
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock]} continue
  set twin [flavour_twin $master -1]
  if {$twin eq "" || [get_property $driver slack_min] < 2 * $eco_setup_reserve_ps} continue
  $inst swapMaster $twin
  incr slew_swaps
}
read_constraints func
puts "eco: slew, [llength $violators] pins over the limit, $slew_swaps drivers moved to a faster flavour, [llength [slew_violators]] pins over after"

# Prove that no cell moved and no net changed
set places_after [cell_places]
set pins_after [net_pins]
if {$places_after ne $places_before} {
  error "the repair moved or resized a cell"
}
if {$pins_after ne $pins_before} {
  error "the repair changed a net"
}

# Time every mode after the swaps
read_constraints func
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode eco_repaired
}
report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
write_db $build_dir/5_5_repaired.odb
