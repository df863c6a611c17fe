# Floorplan, macro row and pins
source [file dirname [info script]]/settings.tcl
read_db $build_dir/2_1_scan.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/band.tcl

set db [ord::get_db]
set block [ord::get_db_block]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Measure the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Check the frozen outline against the netlist
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]
set rows [expr {$core_height / $row_height}]
if {abs($rows - round($rows)) > 1e-6} {
  error "core height $core_height um is not a whole number of $row_height-um rows"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, synthesized utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro columns from west to east
# Each pair faces a channel: the west column is turned R180 (pins east), the east one MX (pins west).
# Both put clk and the controls at the south end. Half-height macros stack in pairs, north first.
set columns {
  {{g_bank\[0\]\.u_bank\.u_data0\.}}
  {{g_bank\[0\]\.u_bank\.u_data1\.}}
  {{g_bank\[0\]\.u_bank\.u_check\.} {g_bank\[1\]\.u_bank\.u_check\.}}
  {{g_bank\[1\]\.u_bank\.u_data0\.}}
  {{g_bank\[1\]\.u_bank\.u_data1\.}}
  {{g_bank\[2\]\.u_bank\.u_data0\.}}
  {{g_bank\[2\]\.u_bank\.u_data1\.}}
  {{g_bank\[2\]\.u_bank\.u_check\.} {g_bank\[3\]\.u_bank\.u_check\.}}
  {{u_store\.u_tag0\.} {u_store\.u_tag1\.}}
  {{g_bank\[3\]\.u_bank\.u_data0\.}}
  {{g_bank\[3\]\.u_bank\.u_data1\.}}
  {{g_bank\[4\]\.u_bank\.u_data0\.}}
  {{g_bank\[4\]\.u_bank\.u_data1\.}}
  {{u_pattern\.u_sig\.} {g_bank\[4\]\.u_bank\.u_check\.}}
  {{g_stim\[0\]\.u_stim\.}}
  {{g_stim\[1\]\.u_stim\.}}
  {{g_stim\[2\]\.u_stim\.}}
  {{g_stim\[3\]\.u_stim\.}}
}

# Find each macro by its wrapper's name
set placed {}
set column_macros {}
set column_widths {}
foreach column $columns {
  set found {}
  set width 0.0
  foreach pattern $column {
    set matches {}
    foreach inst $macros {
      if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro pattern $pattern matches [llength $matches] macros"
    }
    set inst [lindex $matches 0]
    lappend found $inst
    lappend placed [$inst getName]
    set width [expr {max($width, [um [[$inst getMaster] getWidth]])}]
  }
  lappend column_macros $found
  lappend column_widths $width
}
foreach inst $macros {
  if {[$inst getName] ni $placed} {
    error "macro [$inst getName] has no place in the row"
  }
}

# Spread the spare width over both ends of the row
set row_width [expr {[tcl::mathop::+ {*}$column_widths] + ([llength $columns] / 2) * $channel_width}]
set end_space [expr {($core_width - $row_width) / 2}]
if {$end_space < 0} {
  error "macro row is [format %.2f $row_width] um wide, the core only [format %.2f $core_width] um"
}

# Put the M4 pins on tracks: in MX and R180 a pin lies 0.060 um below the macro's top edge,
# so the top edge must sit 0.072 um above an M4 track (tracks at 0.012 + 0.048 k).
set core_top [expr {$core_margin + $core_height}]
set row_top [expr {floor(($core_top - 0.072) / 0.048) * 0.048 + 0.072}]
set x [expr {$core_margin + $end_space}]
set row_bottom $row_top
foreach found $column_macros width $column_widths index [lsearch -all $columns *] {
  set orient [expr {$index % 2 == 0 ? "R180" : "MX"}]
  set top $row_top
  set right $x
  foreach inst $found {
    set master [$inst getMaster]
    set macro_width [um [$master getWidth]]
    set macro_height [um [$master getHeight]]
    set left [expr {$orient eq "R180" ? $x + $width - $macro_width : $x}]
    set left [expr {ceil($left / $site_width - 1e-6) * $site_width}]
    set bottom [expr {$top - $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] -orientation $orient -exact
    # Abutted, the lower macro's top pin wire (rdata[0], 0.060 um below its edge) broke M4 spacing
    # to the upper macro at all four stacked pairs, so a gap of whole M4 tracks is left between them.
    set top [expr {$bottom - $stack_gap}]
    set right [expr {max($right, $left + $macro_width)}]
    set row_bottom [expr {min($row_bottom, $bottom)}]
  }
  set x [expr {$right + ($index % 2 == 0 ? $channel_width : 0)}]
}
puts [format "floorplan: macro row from y %.3f to %.3f, ends %.2f um" $row_bottom $row_top $end_space]

# Keep rows and cells out of the whole north band, so that channels and row ends stay routing only
# Rows beside the row ends drew cells out of the band sideways: a bank read register of bank 4
# ended at the east edge, 350 um from the decoder that it feeds.
set band_floor [expr {$row_bottom - $macro_band_halo}]
foreach row [$block getRows] {
  if {[um [[$row getBBox] yMax]] > $band_floor} {
    odb::dbRow_destroy $row
  }
}

# Reserve a short row beside each raised macro clock pin
# The upper macro of a stacked pair has its clock pin 42 um above the cell band. Its clock driver
# stands on a row of its own in the channel next to the pin, so that the 25-fF pin is driven over
# a few um of wire and only the driver's input climbs the channel. The row is long enough for its
# rails to cross an M9 strap of each supply. It lies between two of the band's M8 straps, since
# under a strap the rail of the other supply would reach M9 through it.
set dbu [$block getDefUnits]
set lowest_row ""
foreach row [$block getRows] {
  if {$lowest_row eq "" || [[$row getBBox] yMin] < [[$lowest_row getBBox] yMin]} {
    set lowest_row $row
  }
}
set even_orient [$lowest_row getOrient]
set odd_orient [expr {$even_orient eq "R0" ? "MX" : "R0"}]
set reserved_width [expr {$reserved_row_sites * $site_width}]
set strap_clearance 0.08
set reserved_count 0
foreach inst $macros {
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set pin_x [um $pin_x]
  set pin_y [um $pin_y]
  if {$pin_y - $band_floor <= $macro_clock_reach_um} continue
  set box [$inst getBBox]
  if {abs($pin_x - [um [$box xMax]]) < abs($pin_x - [um [$box xMin]])} {
    set sites [expr {ceil(([um [$box xMax]] + $reserved_row_gap - $core_margin) / $site_width)}]
  } else {
    set sites [expr {floor(([um [$box xMin]] - $reserved_row_gap - $reserved_width - $core_margin) / $site_width)}]
  }
  set left [expr {$core_margin + $sites * $site_width}]
  set index ""
  for {set candidate [expr {int(floor(($pin_y - $core_margin) / $row_height)) - 8}]} {$candidate <= $pin_y / $row_height} {incr candidate} {
    set low [expr {$core_margin + $candidate * $row_height - $strap_clearance}]
    set phase [expr {fmod($low - $row_bottom, $m8_pitch / 2)}]
    if {$phase < $m8_width || $phase + $row_height + 2 * $strap_clearance > $m8_pitch / 2} continue
    set distance [expr {abs($core_margin + ($candidate + 0.5) * $row_height - $pin_y)}]
    if {$index eq "" || $distance < $best_distance} {
      set index $candidate
      set best_distance $distance
    }
  }
  if {$index eq ""} {
    error "no gap between the band's M8 straps near the clock pin of [$inst getName]"
  }
  set bottom [expr {$core_margin + $index * $row_height}]
  set orient [expr {$index % 2 == 0 ? $even_orient : $odd_orient}]
  odb::dbRow_create $block CLOCK_ROW_$reserved_count $site [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    $orient HORIZONTAL $reserved_row_sites [$site getWidth]
  puts [format "floorplan: clock row %d at x %.3f to %.3f, y %.3f, for %s (pin at %.3f, %.3f)" $reserved_count $left \
    [expr {$left + $reserved_width}] $bottom [$inst getName] $pin_x $pin_y]
  incr reserved_count
}

# Insert taps and end caps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell -halo_width_x 0 -halo_width_y 0
source [file dirname [info script]]/spares.tcl

# Block placement over the band
# The global placer ignores rows, so without a blockage it spreads cells into the channels.
block_band $block [list [expr {round($core_margin * $dbu)}] [expr {round($band_floor * $dbu)}] \
  [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round($core_top * $dbu)}]]

# South edge order: cores 0 to 3, then the fabric port
set controls {clamp lost reset hold_ack txn_issue txn_issue_id txn_done txn_done_id spill_start spill_valid spill_ready fill_start fill_req fill_valid}
set fabric {req_valid req_ready req_addr rsp_valid rsp_err rsp_data}

# Collect the ports by bus name
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend ports $bus [list $bit $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
proc bits {bus} {
  upvar ports ports
  if {![dict exists $ports $bus]} {
    error "port $bus is missing from the netlist"
  }
  set names {}
  foreach bit [lsort -integer -index 0 [dict get $ports $bus]] {
    lappend names [lindex $bit 1]
  }
  return $names
}
proc interleave {first second} {
  set names {}
  foreach a $first b $second {
    lappend names $a $b
  }
  return $names
}
set south {}
foreach core {0 1 2 3} {
  foreach name $controls {
    lappend south {*}[bits c${core}_$name]
  }
  lappend south {*}[interleave [bits c${core}_spill_data] [bits c${core}_fill_data]]
  lappend south {*}[bits c${core}_test_shift] {*}[bits c${core}_test_capture]
  lappend south {*}[interleave [bits c${core}_test_in] [bits c${core}_test_out]]
}
foreach name $fabric {
  lappend south {*}[bits fab_$name]
}

# West edge order from south to north
set west {}
foreach name {clk rst_n por_n reg_clk reg_rst_n reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata scan_en scan_mode scan_in scan_out} {
  lappend west {*}[bits $name]
}

# Every port has exactly one place
set all [concat $south $west]
if {[llength [lsort -unique $all]] != [llength $all]} {
  error "a port is listed twice in the pin order"
}
if {[llength $all] != [llength [$block getBTerms]]} {
  error "pin order covers [llength $all] of [llength [$block getBTerms]] ports"
}
set out [open $build_dir/pin_order.txt w]
foreach name $south {
  puts $out "south $name"
}
foreach name $west {
  puts $out "west $name"
}
close $out

suppress_message PPL 70

# Place the south pins on M5 tracks, as many tracks apart as fit, groups split by the spare width
set edge [expr {$die_width - 2 * $core_margin}]
set pitch [expr {min(3, floor($edge / [llength $south] / 0.048)) * 0.048}]
if {$pitch < 0.096} {
  error "south edge is too short for [llength $south] pins"
}
set groups {}
foreach name $south {
  regexp {^(c\d|fab)_} $name -> group
  dict lappend groups $group $name
}
set spare [expr {$edge - [llength $south] * $pitch}]
set group_gap [expr {floor($spare / ([dict size $groups] - 1) / 0.048) * 0.048}]
set x [expr {$core_margin + 0.012}]
dict for {group names} $groups {
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.384} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $group_gap}]
}

# Place the west pins on M4 tracks in the south band
set pitch 0.384
set y [expr {$core_margin + 0.012 + 48 * 0.048}]
foreach name $west {
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.384 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}
if {$y > $band_floor} {
  error "west pins reach into the macro band"
}

write_db $build_dir/2_2_floorplan.odb
