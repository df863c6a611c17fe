# Floorplan tables
# Prints the outline, macro columns, channels, pin groups and bump sites of the floorplan and grid
# databases, as built. Run: openroad -exit -no_init scripts/floorplan_report.tcl (FLOW_BUILD selects
# the build folder, POWER_SOURCES the source file to compare with the grid).
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set sources_file [expr {[info exists ::env(POWER_SOURCES)] ? $::env(POWER_SOURCES) : "signoff/ifs.power.toml"}]
puts "floorplan_report: reading $build_dir/2_3_grid.odb"
read_db $build_dir/2_3_grid.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc um {value} {
  upvar dbu dbu
  return [expr {$value / double($dbu)}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
puts "\nOutline (um)"
puts [format "  die   %9.3f %9.3f  to %9.3f %9.3f   %.3f x %.3f, %.1f um2" [um [$die xMin]] [um [$die yMin]] \
  [um [$die xMax]] [um [$die yMax]] [um [$die dx]] [um [$die dy]] [expr {[um [$die dx]] * [um [$die dy]]}]]
puts [format "  core  %9.3f %9.3f  to %9.3f %9.3f   %.3f x %.3f, %.1f um2, aspect %.3f" [um [$core xMin]] [um [$core yMin]] \
  [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]] [expr {[um [$core dx]] * [um [$core dy]]}] \
  [expr {double([$core dx]) / [$core dy]}]]

# Cell band
set row_bottom Inf
set row_top 0
set row_left Inf
set row_right 0
set row_height 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bottom [expr {min($row_bottom, [$box yMin])}]
  set row_top [expr {max($row_top, [$box yMax])}]
  set row_left [expr {min($row_left, [$box xMin])}]
  set row_right [expr {max($row_right, [$box xMax])}]
  set row_height [$box dy]
}
set row_count [llength [$block getRows]]
puts "\nCell band (um)"
puts [format "  %d rows of %.3f from y %.3f to %.3f, x %.3f to %.3f" $row_count [um $row_height] \
  [um $row_bottom] [um $row_top] [um $row_left] [um $row_right]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts [format "  placement blockage %.3f %.3f to %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Collect the macros
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName] [[$inst getMaster] getName] [$inst getOrient]]
}
set band_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set band_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
puts [format "  %d macros in the band from y %.3f to %.3f (%.3f high), %.3f above the top row" [llength $macros] \
  [um $band_bottom] [um $band_top] [um [expr {$band_top - $band_bottom}]] [um [expr {$band_bottom - $row_top}]]]

# Group the macros into columns that overlap in x
set columns {}
foreach macro [lsort -integer -index 0 $macros] {
  set last [lindex $columns end]
  if {[llength $columns] && [lindex $macro 0] < [lindex $last 1]} {
    lset columns end 1 [expr {max([lindex $last 1], [lindex $macro 2])}]
    lset columns end 2 [concat [lindex $last 2] [list $macro]]
  } else {
    lappend columns [list [lindex $macro 0] [lindex $macro 2] [list $macro]]
  }
}

# Print the columns, north macro first
puts "\nMacro columns, west to east (um)"
puts [format "  %-3s %9s %9s %7s  %-6s %-16s %9s %9s  %s" col left right width orient master bottom top instance]
set index 0
set stack_gaps {}
foreach column $columns {
  incr index
  lassign $column left right members
  set members [lsort -integer -decreasing -index 3 $members]
  set first 1
  foreach macro $members {
    lassign $macro x0 y0 x1 y1 name master orient
    set name [string map {\\ "" .u_macro ""} $name]
    if {$first} {
      puts [format "  %-3d %9.3f %9.3f %7.3f  %-6s %-16s %9.3f %9.3f  %s" $index [um $left] [um $right] \
        [um [expr {$right - $left}]] $orient $master [um $y0] [um $y1] $name]
    } else {
      puts [format "  %-3s %9s %9s %7s  %-6s %-16s %9.3f %9.3f  %s" "" "" "" "" $orient $master [um $y0] [um $y1] $name]
    }
    set first 0
  }
  foreach upper [lrange $members 0 end-1] lower [lrange $members 1 end] {
    lappend stack_gaps [expr {[lindex $upper 1] - [lindex $lower 3]}]
  }
}
puts [format "  stacked pairs: %d, gap between the macros of a pair %s um" [llength $stack_gaps] \
  [join [lsort -unique [lmap gap $stack_gaps {format %.3f [um $gap]}]] ", "]]

# Print the channels and the joins between columns
puts "\nSpaces along the row (um)"
puts [format "  %-14s %9s %9s %7s" between from to width]
puts [format "  %-14s %9.3f %9.3f %7.3f" "west end" [um [$core xMin]] [um [lindex $columns 0 0]] \
  [um [expr {[lindex $columns 0 0] - [$core xMin]}]]]
for {set i 1} {$i < [llength $columns]} {incr i} {
  set from [lindex $columns [expr {$i - 1}] 1]
  set to [lindex $columns $i 0]
  set kind [expr {$to - $from >= $dbu ? "channel" : "back to back"}]
  puts [format "  %-14s %9.3f %9.3f %7.3f  %s" "columns $i-[expr {$i + 1}]" [um $from] [um $to] [um [expr {$to - $from}]] $kind]
}
puts [format "  %-14s %9.3f %9.3f %7.3f" "east end" [um [lindex $columns end 1]] [um [$core xMax]] \
  [um [expr {[$core xMax] - [lindex $columns end 1]}]]]

# Collect the pins by edge
set south {}
set west {}
set other 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bterm getName] [$layer getName]]
  if {[$box yMin] == [$die yMin]} {
    lappend south $entry
  } elseif {[$box xMin] == [$die xMin]} {
    lappend west $entry
  } else {
    incr other
  }
}
if {$other} {
  error "$other pins lie on neither the south nor the west edge"
}

# Print the south pin groups in edge order
proc pitches {centers} {
  set steps {}
  foreach a [lrange $centers 0 end-1] b [lrange $centers 1 end] {
    lappend steps [expr {$b - $a}]
  }
  return [lsort -unique -integer $steps]
}
set groups {}
set rows_out {}
foreach pin [lsort -integer -index 0 $south] {
  if {![regexp {^(c\d|fab)_} [lindex $pin 4] -> group]} {
    set group other
  }
  dict lappend groups $group $pin
}
puts "\nSouth pins, west to east (um)"
puts [format "  %-6s %5s %-6s %9s %9s %8s %7s %9s" group pins layers "first" "last" span pitch "gap east"]
dict for {group pins} $groups {
  set left [lindex $pins 0 0]
  set right [lindex $pins end 2]
  set centers [lmap pin $pins {expr {([lindex $pin 0] + [lindex $pin 2]) / 2}}]
  set layers [join [lsort -unique [lmap pin $pins {lindex $pin 5}]] ,]
  lappend rows_out [list $group [llength $pins] $layers $left $right $centers]
}
foreach row $rows_out next [concat [lrange $rows_out 1 end] {{}}] {
  lassign $row group count layers left right centers
  set gap [expr {[llength $next] ? [format %.3f [um [expr {[lindex $next 3] - $right}]]] : "-"}]
  puts [format "  %-6s %5d %-6s %9.3f %9.3f %8.3f %7s %9s" $group $count $layers [um $left] [um $right] \
    [um [expr {$right - $left}]] [join [lmap step [pitches $centers] {format %.3f [um $step]}] /] $gap]
}
set south_left [tcl::mathfunc::min {*}[lmap pin $south {lindex $pin 0}]]
set south_right [tcl::mathfunc::max {*}[lmap pin $south {lindex $pin 2}]]
puts [format "  all    %5d        %9.3f %9.3f %8.3f, %.3f from the core's west edge and %.3f from its east edge" \
  [llength $south] [um $south_left] [um $south_right] [um [expr {$south_right - $south_left}]] \
  [um [expr {$south_left - [$core xMin]}]] [um [expr {[$core xMax] - $south_right}]]]

# Print the west pins
set west [lsort -integer -index 1 $west]
set centers [lmap pin $west {expr {([lindex $pin 1] + [lindex $pin 3]) / 2}}]
puts "\nWest pins, south to north (um)"
puts [format "  %d pins on %s from y %.3f to %.3f (centers %.3f to %.3f), pitch %s, first %s, last %s" [llength $west] \
  [join [lsort -unique [lmap pin $west {lindex $pin 5}]] ,] [um [lindex $west 0 1]] [um [lindex $west end 3]] \
  [um [lindex $centers 0]] [um [lindex $centers end]] [join [lmap step [pitches $centers] {format %.3f [um $step]}] /] \
  [lindex $west 0 4] [lindex $west end 4]]

# Collect the straps of each supply
puts "\nPower straps (um)"
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni {M8 M9} || max([$box getDX], [$box getDY]) < 10 * $dbu} continue
      dict lappend straps $net_name,$layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer {M9 M8} {
    if {![dict exists $straps $net_name,$layer]} {
      error "no $layer straps on $net_name"
    }
    set boxes [dict get $straps $net_name,$layer]
    if {$layer eq "M9"} {
      set centers [lsort -integer [lmap box $boxes {expr {([lindex $box 0] + [lindex $box 2]) / 2}}]]
      set width [um [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]]
      set extent [format "y %.3f to %.3f" [um [lindex $boxes 0 1]] [um [lindex $boxes 0 3]]]
      set direction vertical
      set axis x
    } else {
      set centers [lsort -integer [lmap box $boxes {expr {([lindex $box 1] + [lindex $box 3]) / 2}}]]
      set width [um [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]]
      set extent [format "x %.3f to %.3f" [um [lindex $boxes 0 0]] [um [lindex $boxes 0 2]]]
      set direction horizontal
      set axis y
    }
    puts [format "  %s %s: %d %s straps of %.3f, centers %s %.3f to %.3f, pitch %s, each %s" $net_name $layer \
      [llength $boxes] $direction $width $axis [um [lindex $centers 0]] [um [lindex $centers end]] \
      [join [lmap step [pitches $centers] {format %.3f [um $step]}] /] $extent]
  }
}

# Read the source points that the IR check uses
set points {VDD {} VSS {}}
if {[file exists $sources_file]} {
  set file [open $sources_file]
  set net_name ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net_name]} continue
    if {[regexp {"M9", ([-0-9.]+), ([-0-9.]+)} $line -> x y]} {
      dict lappend points $net_name [list $x $y]
    }
  }
  close $file
} else {
  puts "floorplan_report: no source file $sources_file, sites are not compared"
}

# Lay out the bump sites as the source generator does and match the source points to them
# The 40-um pitch and 16-um pads are those of scripts/power_sources.tcl.
set bump_pitch 40.0
set pad_size 16.0
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set site_columns [expr {int(floor($die_width / $bump_pitch))}]
set site_rows [expr {int(floor($die_height / $bump_pitch))}]
set x0 [expr {($die_width - ($site_columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($site_rows - 1) * $bump_pitch) / 2}]
puts [format "\nBump sites (um): %d x %d at a %.0f pitch, pads %.0f, first center %.3f %.3f" \
  $site_columns $site_rows $bump_pitch $pad_size $x0 $y0]
set matched {VDD 0 VSS 0}
for {set row [expr {$site_rows - 1}]} {$row >= 0} {incr row -1} {
  set y [expr {$y0 + $row * $bump_pitch}]
  foreach net_name {VDD VSS} {
    set sites {}
    for {set column 0} {$column < $site_columns} {incr column} {
      if {(($row + $column) % 2 ? "VSS" : "VDD") ne $net_name} continue
      set x [expr {$x0 + $column * $bump_pitch}]
      set under 0
      foreach box [dict get $straps $net_name,M9] {
        set middle [um [expr {([lindex $box 0] + [lindex $box 2]) / 2}]]
        if {abs($middle - $x) <= $pad_size / 2} {
          incr under
        }
      }
      set found 0
      foreach point [dict get $points $net_name] {
        if {abs([lindex $point 0] - $x) <= $pad_size / 2 && abs([lindex $point 1] - $y) <= $pad_size / 2} {
          incr found
        }
      }
      dict incr matched $net_name $found
      lappend sites [format "%.3f (%d/%d)" $x $under $found]
    }
    puts [format "  y %7.3f %s x %s" $y $net_name [join $sites " "]]
  }
}
puts "  (straps under the pad / source points under the pad)"
foreach net_name {VDD VSS} {
  set total [llength [dict get $points $net_name]]
  puts [format "  %s: %d of %d source points lie under its own pads" $net_name [dict get $matched $net_name] $total]
  if {$total && [dict get $matched $net_name] != $total} {
    puts "floorplan_report: $net_name source points do not match this grid"
  }
}
