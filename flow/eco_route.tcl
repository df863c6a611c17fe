# Routed repair by buffers and stronger drivers, up to the global route of the changed nets
# The threshold swaps of the next stage move no wire, so they cannot mend a hold miss on a path
# whose cells are all of the slowest flavour, or a slew miss behind a driver that is of the fastest
# flavour already. This stage mends those on the extracted wires of the routed database and routes
# the changed nets again; the extraction and the swaps follow on its result. A slew load gets a
# buffer where its driver has setup room for one; where it has not and the slew is past the
# library's limit, the driver becomes a stronger cell of its function and flavour instead. The
# clock tree is left as routed.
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
set slew_drivers {}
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
  if {$driver ne "" && [get_property $driver slack_max] < $eco_buffer_slew_reserve_ps} {
    # Past the library's limit, the driver is made stronger, which adds no stage to the path.
    if {$slew > $eco_slew_limit_ps && ![$driver is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$driver instance]]
      dict set slew_drivers [$inst getName] [list $inst [format "slew %s %s ps, setup slack %.1f ps at its driver" \
        $name $slew [get_property $driver slack_max]]]
      continue
    }
    puts [format "reroute: slew %s %s ps left alone, setup slack %.1f ps at its driver" $name $slew \
      [get_property $driver slack_max]]
    continue
  }
  dict lappend slew_loads [get_full_name $net] $name
}

puts "reroute: [dict size $slew_loads] nets with slew loads found, [dict size $slew_drivers] drivers to make stronger"

puts "reroute: [dict size $hold_endpoints] hold endpoints, [dict size $slew_loads] nets with slew loads"
dict for {name reason} $hold_endpoints { puts "reroute: hold $name $reason" }
dict for {name pins} $slew_loads { puts "reroute: slew $name [join $pins]" }

# Open an incremental global route on the database's guides
remove_fillers
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
foreach {layer adjustment} $grt_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Put a buffer on a net before the given load pins, at a point in um
set eco_index 0
array set wanted {}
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
  set ::wanted([$buffer getName]) [$buffer getLocation]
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

# Drive of a cell from its name: x3 is 3, xp5 is 0.5, xp33 is 0.33
proc master_drive {name} {
  if {![regexp {^(.+)x(p?)(\d+)([a-z]*)_(ASAP7_75t_[A-Z]+)$} $name -> base point digits letter flavour]} {
    return {}
  }
  set drive [expr {$point eq "p" ? double("0.$digits") : double($digits)}]
  return [list $base $drive $letter $flavour]
}

# The smallest cell of the same function and flavour with at least twice the drive, or the
# strongest there is, with the same pins and not barred from placement
proc stronger_master {master} {
  global place_dont_use
  lassign [master_drive [$master getName]] base drive letter flavour
  if {$base eq ""} {
    return ""
  }
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      lassign [master_drive $name] other_base other_drive other_letter other_flavour
      if {$other_base ne $base || $other_flavour ne $flavour || $other_drive <= $drive} continue
      if {[lsort [lmap mterm [$other getMTerms] {$mterm getName}]] ne $pins} continue
      set barred 0
      foreach pattern $place_dont_use {
        if {[string match $pattern $name]} {
          set barred 1
        }
      }
      if {$barred} continue
      # At equal drive the cell with the same letter as the first one comes first.
      lappend candidates [list $other_drive [expr {$other_letter ne $letter}] $name $other]
    }
  }
  if {![llength $candidates]} {
    return ""
  }
  set candidates [lsort -real -index 0 [lsort -integer -index 1 [lsort -index 2 $candidates]]]
  foreach candidate $candidates {
    if {[lindex $candidate 0] >= 2 * $drive} {
      return [lindex $candidate 3]
    }
  }
  return [lindex [lindex $candidates end] 3]
}

# Slew past the limit behind a driver without setup room: a stronger driver of the same flavour,
# legalized with the new buffers, and both its nets routed again
set resized {}
dict for {name entry} $slew_drivers {
  lassign $entry inst reason
  set master [$inst getMaster]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    puts "reroute: $reason, driver $name ([$master getName]) has no stronger cell, left alone"
    continue
  }
  $inst swapMaster $stronger
  $inst setPlacementStatus PLACED
  set ::wanted($name) [$inst getLocation]
  dict set resized $name 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend changed_nets $net
    }
  }
  puts "reroute: $reason, driver $name made [$stronger getName] from [$master getName]"
}

# Legalize the new buffers and the stronger drivers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] &&
      ![dict exists $resized [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Report the largest legalization move
set largest 0
set largest_name none
foreach name [array names wanted] {
  lassign $wanted($name) x y
  lassign [[$block findInst $name] getLocation] legal_x legal_y
  set move [expr {(abs($legal_x - $x) + abs($legal_y - $y)) / double($dbu)}]
  if {$move > $largest} {
    set largest $move
    set largest_name $name
  }
}
puts [format "reroute: largest legalization move %.2f um, %s, of %d buffers and stronger drivers" $largest $largest_name \
  [array size wanted]]
global_connect

# Take the wires off the changed nets and route them globally
foreach net [lsort -unique $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "reroute: [llength [lsort -unique $changed_nets]] nets changed by $eco_index buffers and [dict size $resized] stronger drivers"

# Give each long changed net guides on the upper layers alone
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
set across $min_clock_layer
set upright $max_signal_layer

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

# Long changed nets: the global route's boxes, on the upper layers
set layer_nets {}
foreach net [lsort -unique $changed_nets] {
  # A net with a port keeps its guides, which hold the port's layer.
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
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

# Keep the changed nets' guides for the detailed route, which runs in a session of its own
# In this session a second detailed route after a stop on DRT-1231 inherited the first one's 982
# markers and left them through 25 rounds.
write_db $build_dir/5_4_buffered.odb
