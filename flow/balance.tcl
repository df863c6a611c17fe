# Port-register window on routed parasitics
# The tree is balanced on placement estimates. On global routes the registers of one gated branch
# spread 74 ps, and the south-edge port registers lay from -40.9 to +74.8 ps of the mean, against
# the specification's 30. These procedures measure the window on the routes and move whole
# branches and single leaf nets towards the mean:
# - a gated branch that is late loses the delay buffers that the tree stage put in front of its gate;
# - a leaf net whose port registers are early gets delay buffers in front of its leaf buffer.

# Registers that capture from or launch to a south-edge port
proc port_register_names {} {
  set inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_* fab_*}]
  set outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_* fab_*}]
  set names {}
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    dict set names [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set names [get_full_name [$pin instance]] 1
    }
  }
  return $names
}

# {leaf net name {offsets of its port registers in ps}} at one corner, against the mean arrival of all registers of the clock
proc port_leaf_offsets {clock corner port_registers} {
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock]
  set all {}
  dict for {pin corners} $pins {
    lappend all [dict get $corners $corner]
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set leaves {}
  dict for {pin corners} $pins {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    dict lappend leaves [$net getName] [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
  }
  return $leaves
}

# Half-perimeter of a net's pins in um
proc pin_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]) / double([[$net getBlock] getDefUnits])}]
}

# The instance driving a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The delay buffers in front of a clock gate, nearest the gate first
proc gate_delay_buffers {gate} {
  set found {}
  set net [[$gate findITerm CLK] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_gate_* [$driver getName]]} break
    lappend found $driver
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# The clock gate above a leaf net, if any
proc leaf_gate {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Take out the delay buffer nearest a clock gate
proc remove_gate_delay {gate} {
  set buffer [lindex [gate_delay_buffers $gate] 0]
  set output [[$buffer findITerm Y] getNet]
  set input [[$buffer findITerm A] getNet]
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $input
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

set ::window_buffers 0

# Put count delay buffers between a leaf buffer and the net above it
proc delay_leaf {leaf_buffer count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set input_pin [$leaf_buffer findITerm A]
  set net [$input_pin getNet]
  $input_pin disconnect
  lassign [$leaf_buffer getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [incr ::window_buffers]
    while {[$block findInst clkbuf_window_$name] ne "NULL" || [$block findNet clknet_window_$name] ne "NULL"} {
      set name [incr ::window_buffers]
    }
    set buffer [odb::dbInst_create $block $master clkbuf_window_$name]
    set next [odb::dbNet_create $block clknet_window_$name]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $next
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $next
  }
  $input_pin connect $net
}

# One round of balance at the slow corner; returns the number of edits
proc balance_port_window {clock limit_ps step_ps port_registers} {
  set block [ord::get_db_block]
  set leaves [port_leaf_offsets $clock slow $port_registers]
  set edits 0

  # Whole gated branches first: a late branch loses delay buffers
  set branches {}
  dict for {name offsets} $leaves {
    set gate [leaf_gate [$block findNet $name]]
    if {$gate ne ""} {
      dict lappend branches [$gate getName] {*}$offsets
    }
  }
  set moved {}
  dict for {gate_name offsets} $branches {
    set gate [$block findInst $gate_name]
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set available [llength [gate_delay_buffers $gate]]
    set count [expr {$high > $limit_ps ? min($available, int(round($mean / $step_ps))) : 0}]
    while {$count > 0 && $low - $count * $step_ps < -$limit_ps} {
      incr count -1
    }
    puts [format "balance: %s branch %+.1f ps (%+.1f to %+.1f), %d delay buffers, removing %d" $gate_name $mean \
      $low $high $available [expr {max($count, 0)}]]
    for {set index 0} {$index < $count} {incr index} {
      remove_gate_delay $gate
      incr edits
    }
    if {$count > 0} {
      dict set moved $gate_name 1
    }
  }

  # Then single leaf nets, outside the branches just moved
  dict for {name offsets} $leaves {
    set net [$block findNet $name]
    set gate [leaf_gate $net]
    if {$gate ne "" && [dict exists $moved [$gate getName]]} continue
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    set leaf_buffer [net_driver $net]
    if {$leaf_buffer eq "" || ![regexp {^BUF} [[$leaf_buffer getMaster] getName]]} continue
    if {$low < -$limit_ps} {
      set count [expr {int(ceil((-$limit_ps - $low) / $step_ps))}]
      if {$high + $count * $step_ps > $limit_ps} {
        set count [expr {max(0, int(floor(($limit_ps - $high) / $step_ps)))}]
      }
      if {$count > 0} {
        delay_leaf $leaf_buffer $count
        puts [format "balance: %s %+.1f to %+.1f ps, %d delay buffers" $name $low $high $count]
        incr edits
      }
    }
  }
  return $edits
}
