# Routed repair by buffers and clock-net layers, up to the global route of the changed nets
# The threshold swaps of the next stage move no wire, so they cannot mend what only a wire or a
# new cell mends: a hold miss on a path whose cells are all of the slowest flavour, a slew miss
# behind a driver that is of the fastest flavour already, and a clock net whose resistance sets
# its slew. This stage mends those on the extracted wires of the routed database and routes the
# changed nets again; the extraction and the swaps follow on its result.
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_3_fill.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl
set_thread_count $threads

read_extracted $build_dir/5_3_fill.spef
set ::clock_tree_built 1
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode reroute_before
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Database pin of a timer pin's name
# The database keeps the brackets of instance names escaped, so the instance comes from the timer.
proc db_iterm {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin is_top_level_port]} {
    error "no instance pin $name"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set iterm [$inst findITerm [lindex [split $name /] end]]
  if {$iterm eq "NULL"} {
    error "no database pin $name"
  }
  return $iterm
}

# Location of a pin or port in um, from its name
proc pin_xy {name} {
  global block dbu
  set pin [sta::find_pin $name]
  if {$pin ne "NULL" && ![$pin is_top_level_port]} {
    lassign [[db_iterm $name] getAvgXY] found x y
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]]
  }
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Endpoints under the hold margin in any mode, with setup room for a buffer
# The search gives each endpoint's worst path over both corners.
set hold_endpoints {}
foreach mode {mbist shift func} {
  read_constraints $mode
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_buffer_hold_margin_ps -sort_by_slack] {
    lappend found [get_full_name [$path pin]] [sta::time_sta_ui [$path slack]]
  }
  foreach {name hold} $found {
    if {[dict exists $hold_endpoints $name]} continue
    if {[[sta::find_pin $name] is_top_level_port]} {
      puts "reroute: hold at output port $name left alone"
      continue
    }
    set setup [get_property [sta::find_pin $name] slack_max]
    if {$setup < $eco_buffer_setup_reserve_ps} {
      puts [format "reroute: hold %s %.1f ps in %s left alone, setup slack %.1f ps" $name $hold $mode $setup]
      continue
    }
    dict set hold_endpoints $name [format "%.1f ps in %s, setup slack %.1f ps" $hold $mode $setup]
  }
}
puts "reroute: [dict size $hold_endpoints] hold endpoints found"
read_constraints func

# Load pins near their slew limit, by net
# The design's limit is the library's, so a design-wide limit below it selects the pins near it.
set_max_transition $eco_buffer_slew_bound_ps [current_design]
puts "reroute: slew bound set"
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_text [sta::redirect_string_end]
read_constraints func
set slew_loads {}
foreach line [split $slew_text "\n"] {
  if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> name limit slew]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [sta::is_clock $pin]} continue
  if {[get_property $pin direction] ne "input"} {
    puts "reroute: slew $name $slew ps is a driver's, left alone"
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  if {$driver ne "" && [get_property $driver slack_max] < $eco_buffer_setup_reserve_ps} {
    puts [format "reroute: slew %s %s ps left alone, setup slack %.1f ps at its driver" $name $slew \
      [get_property $driver slack_max]]
    continue
  }
  dict lappend slew_loads [get_full_name $net] $name
}

puts "reroute: [dict size $slew_loads] nets with slew loads found"

# Clock nets with a load over the clock slew bound at the slow corner
set clock_nets {}
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin] || [get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $eco_clock_slew_ps} continue
  set net_name [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $clock_nets $net_name] || $slew > [lindex [dict get $clock_nets $net_name] 0]} {
    dict set clock_nets $net_name [list $slew [get_full_name $pin]]
  }
}
puts "reroute: [dict size $hold_endpoints] hold endpoints, [dict size $slew_loads] nets with slew loads, [dict size $clock_nets] clock nets"
dict for {name reason} $hold_endpoints { puts "reroute: hold $name $reason" }
dict for {name pins} $slew_loads { puts "reroute: slew $name [join $pins]" }
dict for {name worst} $clock_nets { puts [format "reroute: clock %s %.1f ps at %s" $name {*}$worst] }

# Open an incremental global route on the database's guides
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock M4-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Put a buffer on a net before the given load pins, at a point in um
set eco_index 0
proc insert_before {loads master_name x y prefix} {
  global block dbu eco_index
  set first [db_iterm [lindex $loads 0]]
  set net [$first getNet]
  set master [[ord::get_db] findMaster $master_name]
  incr eco_index
  set buffer [odb::dbInst_create $block $master ${prefix}_$eco_index]
  set new_net [odb::dbNet_create $block ${prefix}_net_$eco_index]
  foreach name $loads {
    set iterm [db_iterm $name]
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu - [$master getHeight] / 2)}]
  $buffer setPlacementStatus PLACED
  return [list $net $new_net]
}

# Hold: a slow buffer right before the endpoint adds delay and keeps the wire as it was
set changed_nets {}
dict for {name reason} $hold_endpoints {
  lassign [pin_xy $name] x y
  lappend changed_nets {*}[insert_before [list $name] $eco_hold_buffer $x $y eco_hold]
}

# Slew: a buffer halfway between the driver and the loads' centroid splits the long wire
dict for {net_name loads} $slew_loads {
  set net [[db_iterm [lindex $loads 0]] getNet]
  set driver_xy {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set driver_xy [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {$driver_xy eq {}} {
      set box [$bterm getBBox]
      set driver_xy [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  if {$driver_xy eq {}} {
    error "net $net_name has no driver"
  }
  lassign $driver_xy dx dy
  set sx 0.0
  set sy 0.0
  foreach name $loads {
    lassign [pin_xy $name] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  set count [llength $loads]
  set x [expr {($dx + $sx / $count) / 2}]
  set y [expr {($dy + $sy / $count) / 2}]
  lappend changed_nets {*}[insert_before $loads $eco_slew_buffer $x $y eco_slew]
}

# Clock cells of a slower flavour, which shares the footprint and the pins
foreach {name master_name} $eco_clock_masters {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no clock cell $name or master $master_name"
  }
  puts "reroute: clock cell $name [[$inst getMaster] getName] -> $master_name"
  $inst swapMaster $master
}

# Split a clock net: a twin of its driver, placed beside it, takes the eastern half of the loads
set clock_index 0
set split_nets {}
foreach name $eco_clock_split_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name"
  }
  set driver {}
  set loads {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads [list $x $iterm]
    }
  }
  if {$driver eq {} || [llength $loads] < 2} {
    error "clock net $name has no driver or fewer than two loads"
  }
  set source_inst [$driver getInst]
  set input_net [[$source_inst findITerm A] getNet]
  incr clock_index
  set twin [odb::dbInst_create $block [$source_inst getMaster] eco_clock_twin_$clock_index]
  set twin_net [odb::dbNet_create $block eco_clock_net_$clock_index]
  $twin_net setSigType CLOCK
  [$twin findITerm A] connect $input_net
  [$twin findITerm Y] connect $twin_net
  set loads [lsort -real -index 0 $loads]
  set moved [lrange $loads [expr {[llength $loads] / 2}] end]
  foreach load $moved {
    set iterm [lindex $load 1]
    $iterm disconnect
    $iterm connect $twin_net
  }
  lassign [$source_inst getLocation] x y
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  lappend changed_nets $net $twin_net $input_net
  dict set split_nets $name $net
  dict set split_nets [$twin_net getName] $twin_net
  puts "reroute: clock net $name split, [llength $moved] of [llength $loads] loads to [$twin getName]"
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Take the wires off the changed nets and route them globally
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "reroute: [llength [lsort -unique $changed_nets]] nets changed by $eco_index buffers"

# Give each slow clock net guides on the upper layers alone
# The vertical runs then lie on M7 and the horizontal on M6, which have about a third of M3's and
# two thirds of M4's and M5's resistance per um. A guide box of the global route becomes an M7 box
# if it runs upright, an M6 box if it runs across, and both where it is one gcell. The boxes that
# hold a pin get every layer from the pin's up, each with its via to the next.
proc layer_range {low high} {
  global tech
  set names {}
  for {set level [[$tech findLayer $low] getRoutingLevel]} {$level <= [[$tech findLayer $high] getRoutingLevel]} {incr level} {
    lappend names [[$tech findRoutingLayer $level] getName]
  }
  return $names
}
lassign $eco_clock_layers across upright

# A net's pins as {x y lowest layer}, in database units
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set low [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    lappend pins [list $x $y [$low getName]]
  }
  return $pins
}

# Replace a net's guides and wires by boxes, each {x1 y1 x2 y2} with its layers
# A box that holds a pin also gets every layer from the pin's up to the upright layer.
proc write_guides {net boxes pins} {
  global tech upright
  $net clearGuides
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set count 0
  foreach {key layers} $boxes {
    lassign $key x1 y1 x2 y2
    foreach pin $pins {
      lassign $pin x y low
      if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
        lappend layers {*}[layer_range $low $upright]
      }
    }
    set layers [lsort -unique $layers]
    foreach layer_name $layers {
      set layer [$tech findLayer $layer_name]
      set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
      set via_layer [expr {$layer_name ne $upright && [lsearch $layers [$above getName]] >= 0 ? $above : $layer}]
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
      incr count
    }
  }
  return $count
}

# Slow clock nets, both halves of each split net and long changed nets: the global route's boxes,
# on the upper layers
set layer_nets {}
dict for {name worst} $clock_nets {
  if {$name ni $eco_clock_straight_nets} {
    dict set layer_nets $name [list [[db_iterm [lindex $worst 1]] getNet] clock]
  }
}
foreach {name net} $split_nets {
  dict set layer_nets $name [list $net clock]
}
foreach net [lsort -unique $changed_nets] {
  # A net with a port keeps its guides, which hold the port's layer.
  if {[$net getSigType] ne "SIGNAL" || [dict exists $layer_nets [$net getName]] || [llength [$net getBTerms]]} continue
  set xs {}
  set ys {}
  foreach pin [net_pins $net] {
    lappend xs [lindex $pin 0]
    lappend ys [lindex $pin 1]
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$span > $eco_long_net_um} {
    dict set layer_nets [$net getName] [list $net [format "net of %.0f um" $span]]
  }
}
dict for {name entry} $layer_nets {
  lassign $entry net kind
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layers {}
    if {$width >= $height} {
      lappend layers $across
    }
    if {$height >= $width} {
      lappend layers $upright
    }
    dict set boxes $key $layers
  }
  if {![dict size $boxes]} {
    error "$kind $name has no guides"
  }
  set count [write_guides $net $boxes [net_pins $net]]
  puts "reroute: $kind $name, $count guides on $across and $upright and down to its pins"
}

# Straight clock nets: one band of gcell rows around the row of their pins, on both upper layers,
# and every layer from each pin's up in the three by three gcells around it
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
foreach name $eco_clock_straight_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock net $name"
  }
  set pins [net_pins $net]
  set xs [lsort -integer [lmap pin $pins {lindex $pin 0}]]
  set ys [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set rows {}
  foreach y $ys {
    set row [expr {[lsearch -bisect -integer $grid_y $y]}]
    dict set rows $row 1
  }
  if {[dict size $rows] != 1} {
    error "clock net $name has pins on [dict size $rows] gcell rows, not one"
  }
  set row [lindex [dict keys $rows] 0]
  set low [expr {max(0, $row - $eco_clock_band_gcells)}]
  set high [expr {min([llength $grid_y] - 1, $row + $eco_clock_band_gcells + 1)}]
  set band [list [lindex $xs 0] [lindex $grid_y $low] [lindex $xs end] [lindex $grid_y $high]]
  set boxes [list $band [list $across $upright]]
  foreach pin $pins {
    lassign $pin x y layer
    set column [lsearch -bisect -integer $grid_x $x]
    set row [lsearch -bisect -integer $grid_y $y]
    set box [list [lindex $grid_x [expr {max(0, $column - 1)}]] [lindex $grid_y [expr {max(0, $row - 1)}]] \
      [lindex $grid_x [expr {min([llength $grid_x] - 1, $column + 2)}]] \
      [lindex $grid_y [expr {min([llength $grid_y] - 1, $row + 2)}]]]
    lappend boxes $box [layer_range $layer $upright]
  }
  # The pins' boxes carry their layers already, so the band does not take them on its whole length.
  set count [write_guides $net $boxes {}]
  puts [format "reroute: clock %s straight, %d guides in a band of %.2f x %.2f um" $name $count \
    [expr {([lindex $band 2] - [lindex $band 0]) / double($dbu)}] [expr {([lindex $band 3] - [lindex $band 1]) / double($dbu)}]]
}

# Keep the changed nets' guides for the detailed route, which runs in a session of its own
# In this session a second detailed route after a stop on DRT-1231 inherited the first one's 982
# markers and left them through 25 rounds.
write_db $build_dir/5_4_buffered.odb
