# Clock tree figures of one mode and corner
source [file dirname [info script]]/../flow/settings.tcl
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set slew_limit_ps $::env(CLOCK_SLEW_LIMIT)
read_db $::env(CLOCK_DATABASE)

# Read the views of this corner alone
# Each corner is timed in a session of its own, because with several loaded OpenSTA can mix corners in
# a clock's latency.
set process [dict get {slow SS typical TT fast FF} $corner]
suppress_message STA 1212
define_corners $corner
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "[llength $found] Liberty files for $group $tag $process"
    }
    read_liberty -corner $corner [lindex $found 0]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
source [file dirname [info script]]/../flow/timing.tcl

# Read the extracted parasitics, or estimate them on the global routes
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -global_routing
}

set ::clock_tree_built 1
read_constraints $mode

# Free the clock gates in shift
# The mode holds scan_en at 1, and OpenSTA then passes no clock edge through a clock gate whose SE
# is constant, so the registers behind the gates would drop out of the tree. The gates are open in
# shift, and scan_en reaches no other clock pin, so the case analysis on it is lifted here.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Find clock nets that the SPEF leaves out
if {$::env(CLOCK_SPEF) ne ""} {
  set drivers {}
  foreach pin [get_pins -hierarchical *] {
    if {[sta::is_clock $pin] && [$pin is_driver]} {
      dict set drivers [get_full_name $pin] 1
    }
  }
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set annotation [utl::teeStringEnd]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "no annotation report"
  }
  set unannotated {}
  foreach line [split $annotation "\n"] {
    if {[dict exists $drivers [string trim $line]]} {
      lappend unannotated [string trim $line]
    }
  }
  puts "RESULT unannotated [llength $unannotated] [expr {[llength $unannotated] ? [lindex $unannotated 0] : "-"}]"
} else {
  puts "RESULT unannotated estimate -"
}

# Apply the test case
# The case edits the netlist after the parasitics are read, so that the global routes still match
# the database. Its new nets carry no wire.
if {$::env(CLOCK_CASE) ne ""} {
  source $::env(CLOCK_CASE)
}

# The instance that drives a pin's net
proc clock_driver {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} {
    return "-"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ ""} [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return "-"
}

# Find the registers that carry no clock
# The arrivals are read once with the macros' clock pins, which only the insertion figures use.
set macros [::clock_arrival::macros]
set arrivals [::clock_arrival::latencies]
set latencies {}
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    if {[get_property [$pin instance] ref_name] in $macros} continue
    dict set latencies $clock $pin $corners
  }
}
set clocked {}
dict for {clock pins} $latencies {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set registers {}
set unclocked {}
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property [$pin instance] ref_name] in $macros} continue
  dict set registers [get_full_name [$pin instance]] 1
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts "RESULT registers [dict size $registers] [llength $unclocked] [expr {[llength $unclocked] ? [lindex $unclocked 0] : "-"}]"

# Collect the registers on south-edge port paths
set south_inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_* fab_*}]
set south_outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_* fab_*}]
set port_registers {}
foreach pin [get_fanout -from $south_inputs -endpoints_only -flat] {
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}
foreach pin [get_fanin -to $south_outputs -startpoints_only -flat] {
  if {[$pin is_top_level_port]} continue
  set name [get_full_name [$pin instance]]
  if {[dict exists $registers $name]} {
    dict set port_registers $name 1
  }
}

# Measure the port registers against the mean arrival of clk
set clk_pins [expr {[dict exists $latencies clk] ? [dict get $latencies clk] : {}}]
set times {}
dict for {pin corners} $clk_pins {
  lappend times [dict get $corners $corner]
}
if {![llength $times]} {
  error "clk reaches no register"
}
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
puts "RESULT mean [format %.1f [sta::time_sta_ui $mean]] [llength $times]"
set low {}
set high {}
set measured {}
dict for {pin corners} $clk_pins {
  set name [get_full_name [$pin instance]]
  if {![dict exists $port_registers $name]} continue
  dict set measured $name 1
  set offset [sta::time_sta_ui [expr {[dict get $corners $corner] - $mean}]]
  if {$low eq "" || $offset < [lindex $low 0]} {
    set low [list $offset $pin]
  }
  if {$high eq "" || $offset > [lindex $high 0]} {
    set high [list $offset $pin]
  }
}
set missing [expr {[dict size $port_registers] - [dict size $measured]}]
puts "RESULT ports [dict size $port_registers] $missing"
if {[dict size $measured]} {
  lassign $low low_offset low_pin
  lassign $high high_offset high_pin
  puts [format "RESULT skew %+.1f %s %s %+.1f %s %s" $low_offset [get_full_name $low_pin] [clock_driver $low_pin] \
    $high_offset [get_full_name $high_pin] [clock_driver $high_pin]]
}

# Measure the insertion delay to the register and macro clock pins
# A pin's latency is midway between its early and late arrival under the derates, as in the window.
foreach clock {clk reg_clk} {
  if {![dict exists $arrivals $clock]} continue
  set early {}
  set late {}
  dict for {pin corners} [dict get $arrivals $clock] {
    set time [sta::time_sta_ui [dict get $corners $corner]]
    if {$early eq "" || $time < [lindex $early 0]} {
      set early [list $time [get_full_name $pin]]
    }
    if {$late eq "" || $time > [lindex $late 0]} {
      set late [list $time [get_full_name $pin]]
    }
  }
  puts [format "RESULT insertion %s %d %.1f %s %.1f %s %.1f" $clock [dict size [dict get $arrivals $clock]] \
    {*}$early {*}$late [expr {[lindex $late 0] - [lindex $early 0]}]]
}

# Read the SDC's clock-path slew limits as the timer holds them
set written [file join $::env(CLOCK_OUT) ${mode}_${corner}.sdc]
write_sdc $written
set limits {}
set sdc [open $written]
while {[gets $sdc line] >= 0} {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition .*?([0-9.]+) \[get_clocks \{([^\}]+)\}\]$} $line -> value names]} {
    error "unread slew limit: $line"
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $sdc
dict for {name value} $limits {
  puts "RESULT limit $name $value"
}

# Read the slew at every pin of the clock network
# Each input pin is also sorted into the tree's cells, the register clock pins and the macro clock
# pins. An input of any other cell on the clock network goes under other. The clock gates' outputs
# are listed apart, since each must drive its trunk buffer alone.
set pin_count 0
set over_count 0
set worst {0 -}
set clock_path_over {}
set kinds {tree register macro gate other}
foreach kind $kinds {
  dict set kind_count $kind 0
  dict set kind_worst $kind {-1 -}
}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  incr pin_count
  set slew [get_property $pin slew_max]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $pin]
  }
  if {[get_property $pin direction] eq "input"} {
    set instance [$pin instance]
    if {[get_property $instance ref_name] in $macros} {
      set kind macro
    } elseif {[dict exists $registers [get_full_name $instance]]} {
      set kind register
    } elseif {[get_property $instance is_buffer] || [get_property $instance is_inverter]
              || [get_property $instance is_clock_gate]} {
      set kind tree
    } else {
      set kind other
    }
    dict incr kind_count $kind
    if {$slew > [lindex [dict get $kind_worst $kind] 0]} {
      dict set kind_worst $kind [list $slew [get_full_name $pin]]
    }
  } elseif {[get_property [$pin instance] is_clock_gate]} {
    dict incr kind_count gate
    if {$slew > [lindex [dict get $kind_worst gate] 0]} {
      dict set kind_worst gate [list $slew [get_full_name $pin]]
    }
  }
  if {$slew > $slew_limit_ps} {
    incr over_count
  }
  if {![dict size $limits]} continue
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {[dict exists $limits $name] && $slew > [dict get $limits $name]} {
      dict lappend clock_path_over $name [list $slew [get_full_name $pin]]
    }
  }
}
lassign $worst worst_slew worst_pin
if {$worst_pin eq "-"} {
  error "no clock network pin has a slew"
}
puts [format "RESULT slew %d %.1f %s %s %d" $pin_count $worst_slew [get_full_name $worst_pin] \
  [clock_driver $worst_pin] $over_count]
foreach kind $kinds {
  lassign [dict get $kind_worst $kind] kind_slew kind_pin
  if {$kind_pin eq "-"} {
    puts "RESULT pins $kind 0 - -"
  } else {
    puts [format "RESULT pins %s %d %.1f %s" $kind [dict get $kind_count $kind] $kind_slew $kind_pin]
  }
}
dict for {name pins} $clock_path_over {
  lassign [lindex [lsort -real -decreasing -index 0 $pins] 0] slew pin
  puts [format "RESULT over %s %d %.1f %s" $name [llength $pins] $slew $pin]
}
puts "RESULT done"
