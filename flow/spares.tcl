# Spare-cell islands
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Find the cell band below the macro row
set macro_bottom Inf
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $macro_bottom} {
    lappend band_rows $row
  }
}
if {![llength $band_rows]} {
  error "no cell rows below the macro row"
}
set band_rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $band_rows]
set band_left Inf
set band_right -Inf
foreach row $band_rows {
  set band_left [expr {min($band_left, [[$row getBBox] xMin])}]
  set band_right [expr {max($band_right, [[$row getBBox] xMax])}]
}
set band_bottom [[[lindex $band_rows 0] getBBox] yMin]
set band_top [[[lindex $band_rows end] getBBox] yMax]
set band_width [expr {($band_right - $band_left) / double($dbu)}]
set band_height [expr {($band_top - $band_bottom) / double($dbu)}]

# Lay the island grid so that every site lies within reach of a center in x and in y
set spare_columns [expr {int(ceil($band_width / (2 * $spare_reach_um) - 1e-9))}]
set spare_rows [expr {int(ceil($band_height / (2 * $spare_reach_um) - 1e-9))}]
if {[list $spare_columns $spare_rows] ne $spare_grid} {
  error "the [format %.3f $band_width] x [format %.3f $band_height] um band needs $spare_columns x $spare_rows islands, the settings give [join $spare_grid { x }]"
}
set pitch_x [expr {($band_right - $band_left) / double($spare_columns)}]
set pitch_y [expr {($band_top - $band_bottom) / double($spare_rows)}]
puts [format "spares: band %.3f x %.3f um, %d x %d islands, farthest site %.2f um in x and %.2f um in y" \
  $band_width $band_height $spare_columns $spare_rows [expr {$pitch_x / 2 / $dbu}] [expr {$pitch_y / 2 / $dbu}]]

# Take the scan flop master that the scan stage used most
set flop_counts {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH*_ASAP7_75t_L $name]} {
    dict incr flop_counts $name
  }
}
if {![dict size $flop_counts]} {
  error "no LVT scan flop in the netlist"
}
set flop_master [lindex [lsort -integer -decreasing -stride 2 -index 1 $flop_counts] 0]

# Find the ungated clock and the scan enable of the other scan flops
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "the clk port has no net"
}
set clock_net [$clock_port getNet]
set enable_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    dict set enable_nets [expr {$net eq "NULL" ? "open" : [$net getName]}] $net
  }
}
if {[dict size $enable_nets] != 1 || [dict keys $enable_nets] eq "open"} {
  error "the scan flops' SE pins are on [dict size $enable_nets] nets ([join [dict keys $enable_nets] {, }])"
}
set enable_net [lindex [dict values $enable_nets] 0]

# List an island's cells: combinational kinds, flops, then ties
proc kind_of {master} {
  regexp {^([A-Z]+[0-9]*)x} $master -> kind
  return [string tolower $kind]
}
set island_cells {}
foreach {master count} $spare_cells {
  lappend island_cells {*}[lrepeat $count $master]
}
lappend island_cells {*}[lrepeat $spare_flops $flop_master] [lindex $tie_low 0] [lindex $tie_high 0]
foreach master [lsort -unique $island_cells] {
  if {[$db findMaster $master] eq "NULL"} {
    error "spare master $master is not in the libraries"
  }
}

# Mark the sites that taps and blockages already take
# Every spare keeps two free sites to its neighbors, because the legalizer pads each movable cell
# by a site on each side.
set site_dbu [[[lindex $band_rows 0] getSite] getWidth]
set gap [expr {2 * $site_dbu}]
set taken {}
foreach row $band_rows {
  dict set taken $row {}
}
proc take {row left right} {
  global taken
  dict lappend taken $row [list $left $right]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach row $band_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      take $row [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]
    }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row $band_rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      take $row [expr {[$box xMin] - $gap}] [expr {[$box xMax] + $gap}]
    }
  }
}

# Find the free site nearest to a point for a cell of the given width
proc nearest_site {center_x center_y width} {
  global band_rows taken site_dbu dbu
  set best ""
  foreach row $band_rows {
    set row_box [$row getBBox]
    set row_center [expr {([$row_box yMin] + [$row_box yMax]) / 2.0}]
    set dy [expr {abs($row_center - $center_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} continue
    set origin [$row_box xMin]
    set free_left $origin
    set spans [lsort -integer -index 0 [dict get $taken $row]]
    lappend spans [list [$row_box xMax] [$row_box xMax]]
    foreach span $spans {
      lassign $span left right
      set low [expr {$origin + int(ceil(($free_left - $origin) / double($site_dbu))) * $site_dbu}]
      set high [expr {$origin + int(floor(($left - $width - $origin) / double($site_dbu))) * $site_dbu}]
      if {$low <= $high} {
        set target [expr {$origin + round(($center_x - $width / 2.0 - $origin) / $site_dbu) * $site_dbu}]
        set x [expr {min(max($target, $low), $high)}]
        set cost [expr {$dy + abs($x + $width / 2.0 - $center_x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x]
        }
      }
      set free_left [expr {max($free_left, $right)}]
    }
  }
  if {$best eq ""} {
    error "no free site for a spare near [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}] um"
  }
  return [lrange $best 1 2]
}

# Find or create the supply nets
set supplies {}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
  dict set supplies $type $net
}

# Build, tie and place each island
# Each combinational input sits at its gate's non-controlling value, so that cutting one input
# from its tie turns the gate into a buffer or inverter of the new signal.
set tie_levels {nand2 {A H B H} ao21 {A1 H} oa21 {B H}}
set report [open $report_dir/spares.rpt w]
puts $report [format "%-6s %-6s %-22s %-20s %9s %9s %s" column row instance master x y status]
set spare_area 0.0
set spare_count 0
for {set column 0} {$column < $spare_columns} {incr column} {
  for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
    set center_x [expr {$band_left + ($column + 0.5) * $pitch_x}]
    set center_y [expr {$band_bottom + ($row_index + 0.5) * $pitch_y}]
    set prefix spare_${column}_${row_index}

    # Create the cells, widest first so that the flops sit at the center
    set numbers {}
    set insts {}
    foreach master [lsort -command {apply {{a b} {
        expr {[[[ord::get_db] findMaster $b] getWidth] - [[[ord::get_db] findMaster $a] getWidth]}}}} $island_cells] {
      set kind [kind_of $master]
      dict incr numbers $kind
      set inst [odb::dbInst_create $block [$db findMaster $master] ${prefix}_${kind}_[expr {[dict get $numbers $kind] - 1}]]
      lappend insts $inst
    }

    # Tie the inputs
    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    foreach inst $insts {
      set master [[$inst getMaster] getName]
      set kind [kind_of $master]
      if {$master eq [lindex $tie_low 0]} {
        [$inst findITerm [lindex $tie_low 1]] connect $low
      } elseif {$master eq [lindex $tie_high 0]} {
        [$inst findITerm [lindex $tie_high 1]] connect $high
      } elseif {$master eq $flop_master} {
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm D] connect $low
      } else {
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set pin [[$iterm getMTerm] getName]
          set level [expr {[dict exists $tie_levels $kind $pin] ? [dict get $tie_levels $kind $pin] : "L"}]
          $iterm connect [expr {$level eq "H" ? $high : $low}]
        }
      }
    }

    # Connect the supply pins
    # global_connect skips a dont_touch instance (ODB-0383), so the grid stage would leave them open.
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type]} {
          $iterm connect [dict get $supplies $type]
          $iterm setSpecial
        }
      }
    }

    # Keep the resizer off every spare but the flops
    # A dont_touch flop stops the clock tree builder (ODB-0370).
    foreach inst $insts {
      if {[[$inst getMaster] getName] ne $flop_master} {
        $inst setDoNotTouch 1
      }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # Place the cells legally around the center and fix them
    foreach inst $insts {
      set master [$inst getMaster]
      lassign [nearest_site $center_x $center_y [$master getWidth]] site_row x
      set y [[$site_row getBBox] yMin]
      $inst setOrient [$site_row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      take $site_row [expr {$x - $gap}] [expr {$x + [$master getWidth] + $gap}]
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr spare_count
      puts $report [format "%-6d %-6d %-22s %-20s %9.3f %9.3f %s" $column $row_index [$inst getName] \
        [$master getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getPlacementStatus]]
    }
  }
}
close $report

# Report the area and the utilization with and without the spares
set cell_area_now 0.0
set macro_area_now 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area_now [expr {$macro_area_now + $area}]
  } else {
    set cell_area_now [expr {$cell_area_now + $area}]
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[$core_box dx] * [$core_box dy] / double($dbu * $dbu)}]
puts [format "spares: %d cells of %.1f um2 in %d islands, flop %s; utilization with taps %.2f%% before, %.2f%% after" \
  $spare_count $spare_area [expr {$spare_columns * $spare_rows}] $flop_master \
  [expr {100 * ($cell_area_now - $spare_area + $macro_area_now) / $core_area}] \
  [expr {100 * ($cell_area_now + $macro_area_now) / $core_area}]]
