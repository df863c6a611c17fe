# ECO 1 cells on the frozen final database
# The stage adds the flops and logic of the per-core service disable, hangs each flop on a clock
# leaf and a scan chain, places the new cells alone and routes the touched nets globally. Every
# attach point is found by a register, port or pin name.
source [file dirname [info script]]/settings.tcl
package require json
read_db $::env(ECO_START)
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
set_thread_count $threads

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set flop_master $eco1_flop
set changes [open $report_dir/eco1_changes.txt w]

# Index the registers by their RTL names
# A register's instance is named after its RTL bit, with a suffix for its kind after the $.
set registers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name \$] 0] $inst
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the frozen netlist"
  }
  return [dict get $::registers $name]
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin has no net"
  }
  return $net
}
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Take a signal at its buffered copy nearest a register, so that the logic reads it where it
# sits and the signal's own long wires stay as they are
proc nearest_copy {net near} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend nets $out
      }
    }
  }
  lassign [$near getLocation] x y
  set best $net
  set best_distance 1e18
  foreach candidate $nets {
    foreach iterm [$candidate getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  return $best
}

# Find the attach points of the change
set attach [dict create \
  acc_valid [list [pin_net [register u_regs.acc_done] D]] \
  acc_we_n [list [pin_net [register u_bridge.acc_we] QN]] \
  acc_wdata18_n [list [pin_net [register u_bridge.acc_wdata\[18\]] QN]] \
  scan_mode [list [port_net scan_mode]] \
  por_n [list [port_net por_n]] \
  por_stage2_n_n [list [pin_net [register u_reset_por.stage2_n] QN]] \
  window_n [list [pin_net [register u_sequencer.resume_window] QN]] \
  wait_n [list [pin_net [register u_sequencer.wait_service_q] QN]] \
  rdata_id [list [pin_net [register u_regs.acc_rdata\[4\]] D]] \
  rdata_status [list [pin_net [register u_regs.acc_rdata\[18\]] D]]]
foreach {port register width} {
  acc_addr_n u_bridge.acc_addr 8
  acc_wdata_n u_bridge.acc_wdata 4
  state_n u_sequencer.state_q 5
  cmd_core_n u_sequencer.cmd_core_q 2
  wait_core_n u_sequencer.wait_core_q 2
} {
  set nets {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend nets [pin_net [register $register\[$bit\]] QN]
  }
  dict set attach $port $nets
}
set nets {}
for {set bit 0} {$bit < 4} {incr bit} {
  lappend nets [pin_net [register u_regs.acc_rdata\[$bit\]] D]
}
dict set attach rdata_low $nets

# The release command bit goes by its decoded name, do_release, as synthesis kept it
dict set attach cmd_n [list [pin_net [register u_sequencer.do_release] QN] \
  [pin_net [register u_sequencer.cmd_q\[1\]] QN] [pin_net [register u_sequencer.cmd_q\[2\]] QN]]

# Read every input at its copy nearest the register file, the raw outputs of the two masked flops
# aside: their loads move to the masked nets, so a copy of them would close a loop.
set anchor [register u_regs.acc_done]
foreach port {acc_we_n acc_wdata18_n scan_mode por_n por_stage2_n_n window_n acc_addr_n acc_wdata_n
    state_n cmd_core_n wait_core_n} {
  dict set attach $port [lmap net [dict get $attach $port] {nearest_copy $net $anchor}]
}
dict set attach cmd_n [list {*}[lmap net [lrange [dict get $attach cmd_n] 0 1] {nearest_copy $net $anchor}] \
  [lindex [dict get $attach cmd_n] 2]]

# Open an incremental global route on the database's guides
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set touched {}

# Tap every input of the change through a buffer beside its driver
# The inputs feed near-critical paths of the frozen block (the access strobe comes late through
# the reset logic, the address bits through the write decode), so each existing net takes one
# buffer input alone and keeps its route. The read data pins need no tap: their nets change
# driver instead.
set taps {}
set tap_of {}
dict for {port nets} $attach {
  if {$port in {rdata_low rdata_id rdata_status}} continue
  set tapped_nets {}
  foreach net $nets {
    if {[dict exists $tap_of $net]} {
      lappend tapped_nets [dict get $tap_of $net]
      continue
    }
    set index [expr {[llength $taps] + 1}]
    set tap [odb::dbInst_create $block [$db findMaster $eco_slew_buffer] eco1_tap_$index]
    set tapped [odb::dbNet_create $block eco1_tapped_$index]
    [$tap findITerm A] connect $net
    [$tap findITerm Y] connect $tapped
    lappend taps $tap
    lappend touched $net
    dict set tap_of $net $tapped
    lappend tapped_nets $tapped
    puts $changes "added [$tap getName] $eco_slew_buffer, for [$net getName] ($port)"
  }
  dict set attach $port $tapped_nets
}
set valid_tapped [lindex [dict get $attach acc_valid] 0]

# Create the flops, with the names that synthesis of the patched RTL gives them
set new_flops {
  {disable 0 {u_regs.core_disable\[0\]$_SDFFE_PP0P_}}
  {disable 1 {u_regs.core_disable\[1\]$_SDFFE_PP0P_}}
  {disable 2 {u_regs.core_disable\[2\]$_SDFFE_PP0P_}}
  {disable 3 {u_regs.core_disable\[3\]$_SDFFE_PP0P_}}
  {refused 0 {u_regs.refused_disabled_q$_SDFF_PP0_}}
}
set flop_d {}
set flop_q {}
foreach entry $new_flops {
  lassign $entry kind bit name
  if {[$block findInst $name] ne "NULL"} {
    error "$name exists in the frozen netlist"
  }
  set flop [odb::dbInst_create $block [$db findMaster $flop_master] $name]
  set q [odb::dbNet_create $block eco1_${kind}_q_$bit]
  set d [odb::dbNet_create $block eco1_${kind}_d_$bit]
  [$flop findITerm QN] connect $q
  [$flop findITerm D] connect $d
  lappend flops $flop
  lappend flop_d $d
  lappend flop_q $q
  puts $changes "added $name $flop_master"
}
dict set attach disable_n [lrange $flop_q 0 3]
dict set attach refused_n [list [lindex $flop_q 4]]
dict set attach disable_d [lrange $flop_d 0 3]
dict set attach refused_d [list [lindex $flop_d 4]]

# Nets that replace the command and waiting-service flops' outputs for their loads
set cmd_now [odb::dbNet_create $block eco1_cmd2_now_n]
set wait_now [odb::dbNet_create $block eco1_wait_now_n]
dict set attach cmd2_now_n [list $cmd_now]
dict set attach wait_now_n [list $wait_now]

# New read data of the D pins of acc_rdata 0 to 4 and 18
set rdata_nets {}
foreach bit {0 1 2 3 4 18} {
  lappend rdata_nets [odb::dbNet_create $block eco1_rdata_d_$bit]
}
dict set attach rdata_low_d [lrange $rdata_nets 0 3]
dict set attach rdata_id_d [list [lindex $rdata_nets 4]]
dict set attach rdata_status_d [list [lindex $rdata_nets 5]]

# Build the logic from its mapped netlist
# Each cell is placed in its LVT twin: the mapping picks flavours by speed, and the repair after
# the route swaps only where a path needs it.
set handle [open $::env(ECO_LOGIC_JSON)]
set logic [dict get [json::json2dict [read $handle]] modules eco1_logic]
close $handle
set bit_nets {}
dict for {port entry} [dict get $logic ports] {
  if {![dict exists $attach $port]} {
    error "logic port $port has no attach point"
  }
  set nets [dict get $attach $port]
  set bits [dict get $entry bits]
  if {[llength $bits] != [llength $nets]} {
    error "logic port $port has [llength $bits] bits and [llength $nets] attach nets"
  }
  foreach bit $bits net $nets {
    dict set bit_nets $bit $net
  }
}
set logic_cells {}
set index 0
dict for {cell entry} [dict get $logic cells] {
  set type [dict get $entry type]
  if {![regsub {_ASAP7_75t_(L|R|SL)$} $type _ASAP7_75t_L master_name]} {
    error "logic cell $cell is a $type"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  incr index
  set inst [odb::dbInst_create $block $master eco1_u$index]
  dict for {pin bits} [dict get $entry connections] {
    set bit [lindex $bits 0]
    if {$bit in {0 1 x z}} {
      error "logic cell $cell pin $pin is tied to $bit"
    }
    if {![dict exists $bit_nets $bit]} {
      dict set bit_nets $bit [odb::dbNet_create $block eco1_n$bit]
    }
    [$inst findITerm $pin] connect [dict get $bit_nets $bit]
  }
  lappend logic_cells $inst
  puts $changes "added [$inst getName] $master_name"
}
puts "eco1: [llength $flops] flops and [llength $logic_cells] logic cells created"

# Move the loads of a flop's output to a new net, scan inputs and the logic's own inputs aside
proc move_loads {flop net} {
  set old [pin_net $flop QN]
  set moved 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} continue
    if {[string match eco1_* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $net
    incr moved
  }
  puts $::changes "moved $moved loads of [$old getName] ([$flop getName]/QN) to [$net getName]"
  return $old
}
lappend touched [move_loads [register u_sequencer.cmd_q\[2\]] $cmd_now]
lappend touched [move_loads [register u_sequencer.wait_service_q] $wait_now]

# Reconnect the read data D pins to the new read data
foreach bit {0 1 2 3 4 18} net $rdata_nets {
  set iterm [[register u_regs.acc_rdata\[$bit\]] findITerm D]
  lappend touched [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  puts $changes "reconnected [[$iterm getInst] getName]/D to [$net getName]"
}
dict for {port nets} $attach {
  lappend touched {*}$nets
}

# Place each new cell at the mean of its pins' neighbours
# Attach pins stay where they are, so a few rounds settle the new cells between them.
proc iterm_xy {iterm} {
  set inst [$iterm getInst]
  if {[dict exists $::spot $inst]} {
    return [dict get $::spot $inst]
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [$inst getLocation] x y
  }
  return [list $x $y]
}
proc pin_points {iterm} {
  set net [$iterm getNet]
  set self [$iterm getInst]
  set points {}
  foreach other [$net getITerms] {
    if {[$other getInst] eq $self} continue
    if {[$iterm isOutputSignal] == [$other isOutputSignal]} continue
    if {[dict exists $::spot [$other getInst]] || [[$other getInst] getPlacementStatus] ne "NONE"} {
      lappend points [iterm_xy $other]
    }
  }
  if {![$iterm isOutputSignal]} {
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}
set new_cells [concat $flops $logic_cells $taps]
set spot {}

# Keep the flops at the register file, each tap beside its driver, and pull the logic toward the
# tapped strobe, so that the address and data bits take the long wires from the bridge instead
set heavy [dict create $valid_tapped 8]
set fixed {}
foreach tap $taps {
  set net [[$tap findITerm A] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set fixed $tap [iterm_xy $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    dict set fixed $tap [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
foreach flop $flops {
  dict set fixed $flop [iterm_xy [$anchor findITerm CLK]]
}
set seed {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach point [pin_points $iterm] {
      lappend seed $point
    }
  }
}
set sx 0
set sy 0
foreach point $seed {
  set sx [expr {$sx + [lindex $point 0]}]
  set sy [expr {$sy + [lindex $point 1]}]
}
set center [list [expr {$sx / [llength $seed]}] [expr {$sy / [llength $seed]}]]
foreach inst $new_cells {
  dict set spot $inst $center
}
dict for {inst xy} $fixed {
  dict set spot $inst $xy
}

for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $fixed $inst]} continue
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set found [pin_points $iterm]
      for {set copy 0} {$copy < ([dict exists $heavy $net] ? [dict get $heavy $net] : 1)} {incr copy} {
        lappend points {*}$found
      }
    }
    if {![llength $points]} continue
    set sx 0
    set sy 0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    dict set spot $inst [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
  }
}

# Hang each flop on the nearest clock leaf of ungated clk that carries no port register
# The trace follows the stitcher's: back through each driver's clock or A pin to a port. A leaf
# behind a clock gate, a leaf of reg_clk or a leaf with a port register is never taken.
proc clock_source {net} {
  set gated 0
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gated]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list "" $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gated 1
      set next [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set next [$inst findITerm A]
    } else {
      return [list "" $gated]
    }
    set net [$next getNet]
  }
  return [list "" $gated]
}
read_constraints func
set port_registers {}
foreach pin [get_fanout -from [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_* fab_*}] -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_* fab_*}] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
}
puts "eco1: [dict size $port_registers] port registers"
set leaves {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [$clock getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} continue
  lassign [clock_source $net] port gated
  set ports_on_leaf 0
  foreach iterm [$net getITerms] {
    if {[dict exists $port_registers [string map {\\ {}} [[$iterm getInst] getName]]]} {
      incr ports_on_leaf
    }
  }
  dict set leaves $net [list $port $gated $ports_on_leaf]
}
proc net_driver_xy {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      return [list $x $y]
    }
  }
  error "net [$net getName] has no driver"
}
foreach flop $flops {
  lassign [dict get $spot $flop] x y
  set best ""
  set best_distance 1e18
  dict for {net entry} $leaves {
    lassign $entry port gated ports_on_leaf
    if {$port ne "clk" || $gated || $ports_on_leaf} continue
    lassign [net_driver_xy $net] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no ungated clk leaf for [$flop getName]"
  }
  [$flop findITerm CLK] connect $best
  lappend touched $best
  puts $changes [format "clock [$flop getName] on %s, driver %.1f um away, ungated clk, no port register" \
    [$best getName] [expr {$best_distance / double($dbu)}]]
}

# Trace the scan chains from their inputs
# A chain goes from scan_in[K] through SI and QN, possibly through buffers between them.
proc si_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[si_loads [$out getNet]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    }
  }
  return $found
}
set chain_of {}
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [port_net scan_in\[$chain\]]
  set members {}
  while {1} {
    set next [si_loads $net]
    if {[llength $next] == 0} break
    if {[llength $next] != 1} {
      error "chain $chain branches at [$net getName]"
    }
    set flop [[lindex $next 0] getInst]
    lappend members $flop
    dict set chain_of $flop [list $chain [llength $members]]
    set net [pin_net $flop QN]
  }
  dict set chains $chain $members
}

# Insert each new flop after the nearest flop of a clk chain that has room
# The flop keeps its chain's place behind it, and the chain's first and last flops stay.
set chain_growth {}
proc growth {chain} {
  return [expr {[dict exists $::chain_growth $chain] ? [dict get $::chain_growth $chain] : 0}]
}
foreach flop $flops {
  lassign [dict get $spot $flop] x y
  set best ""
  set best_distance 1e18
  dict for {member entry} $chain_of {
    lassign $entry chain position
    set length [expr {[llength [dict get $chains $chain]] + [growth $chain]}]
    if {$chain > 30 || $length >= $scan_chain_limit || $position == [llength [dict get $chains $chain]]} continue
    if {[string match eco1_* [$member getName]] || [lsearch $flops $member] >= 0} continue
    lassign [$member getLocation] mx my
    set distance [expr {abs($mx - $x) + abs($my - $y)}]
    if {$distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  lassign [dict get $chain_of $best] chain position
  set successor [[lindex [si_loads [pin_net $best QN]] 0] getInst]
  set si [$successor findITerm SI]
  set si_net [$si getNet]
  [$flop findITerm SI] connect $si_net
  [$flop findITerm SE] connect [pin_net $best SE]
  $si disconnect
  $si connect [pin_net $flop QN]
  lappend touched $si_net [pin_net $best SE]
  dict incr chain_growth $chain
  dict set chain_of $flop [list $chain -1]
  puts $changes "scan [$flop getName] on chain $chain after [$best getName], before [$successor getName]"
}

# Write the chain report with the new lengths
set handle [open $::env(ECO_CHAIN_START)]
set lines [split [string trim [read $handle]] "\n"]
close $handle
set out [open $report_dir/scan_chains.txt w]
foreach line $lines {
  lassign [split $line " "] chain length first last
  set length [expr {$length + [growth $chain]}]
  if {$length > $scan_chain_limit} {
    error "chain $chain would hold $length flops"
  }
  puts $out "$chain $length $first $last"
}
close $out

# Give each long connection of the change a chain of strong buffers, one per span
# The first sits beside a weak driver, and each drives at most one span of wire: a single buffer
# before 160 um of wire read 384 ps of slew in a trial, against the library's 320 ps.
set repeaters {}
set nets {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
set span [expr {$eco1_repeater_span_um * $dbu}]
foreach net $nets {
  set driver_xy {}
  set strong 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_xy [iterm_xy $iterm]
      set strong [expr {[lsearch -exact $taps [$iterm getInst]] >= 0}]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign $driver_xy dx dy
  set far {}
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $new_cells [$iterm getInst]] < 0} continue
    lassign [iterm_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $span} {
      lappend far $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  if {![llength $far]} continue
  set cx [expr {$sx / [llength $far]}]
  set cy [expr {$sy / [llength $far]}]
  set segments [expr {max(1, int(ceil((abs($cx - $dx) + abs($cy - $dy)) / $span)))}]
  set source $net
  for {set step [expr {$strong ? 1 : 0}]} {$step < $segments} {incr step} {
    set index [expr {[llength $repeaters] + 1}]
    set repeater [odb::dbInst_create $block [$db findMaster $eco_slew_buffer] eco1_repeater_$index]
    set long [odb::dbNet_create $block eco1_long_$index]
    [$repeater findITerm A] connect $source
    [$repeater findITerm Y] connect $long
    dict set spot $repeater [list [expr {$dx + ($cx - $dx) * $step / $segments}] [expr {$dy + ($cy - $dy) * $step / $segments}]]
    lappend repeaters $repeater
    lappend touched $source
    set source $long
  }
  if {$source eq $net} continue
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $source
  }
  puts $changes "added [expr {$segments - $strong}] $eco_slew_buffer before [llength $far] loads of [$net getName]"
}
set new_cells [concat $new_cells $repeaters]

# Legalize the new cells alone
foreach inst $new_cells {
  lassign [dict get $spot $inst] x y
  set master [$inst getMaster]
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set largest 0
foreach inst $new_cells {
  lassign [dict get $spot $inst] x y
  lassign [$inst getLocation] lx ly
  set master [$inst getMaster]
  set move [expr {(abs($lx + [$master getWidth] / 2 - $x) + abs($ly + [$master getHeight] / 2 - $y)) / double($dbu)}]
  set largest [expr {max($largest, $move)}]
  puts $changes [format "placed %s at %.3f %.3f um" [$inst getName] [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
}
puts [format "eco1: largest legalization move %.2f um of %d cells" $largest [llength $new_cells]]
global_connect

# Take the wires off the touched nets and route them globally
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched $net
    }
  }
}
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $changes "touched [$net getName]"
}
global_route -end_incremental
puts "eco1: [llength $touched] nets touched, [llength $new_cells] cells added"
close $changes
write_db $build_dir/5_4_buffered.odb
