# Routed length of the clock nets
source [file dirname [info script]]/../flow/settings.tcl
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Read the typical views to tell the tree's cells from the registers
suppress_message STA 1212
define_corners typical
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}VT_TT_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "[llength $found] Liberty files for $group $tag TT"
    }
    read_liberty -corner typical [lindex $found 0]
  }
}
foreach macro $macro_masters {
  read_liberty -corner typical $lib_dir/$macro.lib
}

# Sort the masters into tree cells, macros and sinks
set master_kinds {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[dict exists $master_kinds $master]} continue
  if {[get_property $cell is_memory] || $master in $macro_masters} {
    dict set master_kinds $master macro
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter] || [get_property $cell is_clock_gate]} {
    dict set master_kinds $master tree
  } else {
    dict set master_kinds $master sink
  }
}

# Sum the routed segments of a net in um
# The detailed router writes every segment as a path of its own, but a branch may also start at a
# junction, so each point is kept under its index for the junctions that refer back to it.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set length 0
  set previous {}
  set points {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_SHORT
        || $opcode == $odb::dbWireDecoder_VWIRE} {
      set previous {}
    } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
      set junction [$decoder getJunctionValue]
      if {![dict exists $points $junction]} {
        error "[$net getName]: junction $junction before its point"
      }
      set previous [dict get $points $junction]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      dict set points [$decoder getJunctionId] [list $x $y]
      if {[llength $previous]} {
        lassign $previous x0 y0
        set length [expr {$length + abs($x - $x0) + abs($y - $y0)}]
      }
      set previous [list $x $y]
    }
  }
  $decoder -delete
  return [expr {double($length) / $::dbu}]
}

# Half-perimeter of the box around a net's pins in um
proc pin_box_length {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "[$net getName]: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {double($span) / $::dbu}]
}

# Walk each clock port's tree level by level
set queue {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "CLOCK"} continue
  lappend queue [list $net 0 [$bterm getName] [$bterm getName]]
}
if {![llength $queue]} {
  error "no clock port"
}
set visited {}
set rows {}
set unrouted {}
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level port driver
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set counts {tree 0 macro 0 sink 0}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set kind [dict get $master_kinds [[$instance getMaster] getName]]
    dict incr counts $kind
    if {$kind ne "tree"} continue
    foreach output [$instance getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$level + 1}] $port [$instance getName]]
      }
    }
  }
  if {[dict get $counts macro]} {
    set class macro
  } elseif {[dict get $counts sink]} {
    set class leaf
  } elseif {[dict get $counts tree]} {
    set class trunk
  } else {
    set class open
  }
  set wire [wire_length $net]
  if {$wire eq ""} {
    lappend unrouted [$net getName]
    continue
  }
  set box [pin_box_length $net]
  set ratio [expr {$box > 0 ? $wire / $box : 0.0}]
  set loads [tcl::mathop::+ {*}[dict values $counts]]
  lappend rows [list $class $level $port [$net getName] $driver $loads $wire $box $ratio]
}
if {[llength $unrouted]} {
  error "[llength $unrouted] clock nets carry no routed wire, first [lindex $unrouted 0]"
}
puts "clock nets: [llength $rows] routed nets under [llength [lsort -unique [lsearch -all -inline -index 2 -subindices $rows *]]] clock ports"

# Write the trunk nets one by one
set out [open $::env(CLOCK_NET_REPORT) w]
puts $out [format "%-5s %-7s %5s %5s %9s %9s %6s  %s (driver)" kind port level loads wire_um box_um ratio net]
foreach row [lsort -index 2 [lsort -integer -index 1 [lsort -index 3 $rows]]] {
  lassign $row class level port name driver loads wire box ratio
  if {$class ne "trunk"} continue
  puts $out [format "%-5s %-7s %5d %5d %9.1f %9.1f %6.2f  %s (%s)" $class $port $level $loads $wire $box $ratio \
    $name $driver]
}

# Summarize each trunk level, the leaf nets and the macro nets
puts $out ""
set summary [format "%-12s %-7s %5s %9s %9s %6s  %s" group port nets wire_um box_um ratio "worst net"]
puts $out $summary
puts "clock nets: $summary"
set groups {}
foreach row [lsort -integer -index 1 $rows] {
  lassign $row class level port
  dict lappend groups [list $port $class [expr {$class eq "trunk" ? $level : ""}]] $row
}
set order {}
foreach port [lsort -unique [lsearch -all -inline -index 2 -subindices $rows *]] {
  foreach class {trunk leaf macro open} {
    foreach key [dict keys $groups] {
      if {[lindex $key 0] eq $port && [lindex $key 1] eq $class} {
        lappend order $key
      }
    }
  }
}
foreach key $order {
  lassign $key port class level
  set group [string trim "$class $level"]
  set members [dict get $groups $key]
  set worst [lindex [lsort -real -decreasing -index 8 $members] 0]
  lassign $worst class level port name driver loads wire box ratio
  set line [format "%-12s %-7s %5d %9.1f %9.1f %6.2f  %s" $group $port [llength $members] $wire $box $ratio $name]
  puts $out $line
  puts "clock nets: $line"
}
close $out
puts "clock nets: written to $::env(CLOCK_NET_REPORT)"
