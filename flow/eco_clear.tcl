# Markers at the macro edges
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/gcell_wires.tcl
read_db $build_dir/5_4_rerouted.odb
set_thread_count $threads
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the routed-buffer route's markers
proc read_markers {report} {
  if {![file exists $report]} {
    error "no marker report $report"
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  set markers {}
  foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $text] {
    lappend markers [list $type $sources [list $x0 $y0 $x1 $y1] $layer]
  }
  set count [regexp -all {violation type:} $text]
  if {$count != [llength $markers]} {
    error "$report: read [llength $markers] of $count markers"
  }
  return $markers
}
set markers [read_markers $report_dir/reroute_drc.rpt]
puts "clear: [llength $markers] markers after the routed-buffer route"

# Keep wires off a strip along each macro edge with a marker
# The router has left a via's M2 landing 13 nm from the west edge of
# u_store.g_bank[4].u_bank.u_data0.u_macro in three routes, where an SRAM output runs down the
# last M3 track before the edge, and kept it there through every round. A strip one spacing wide
# outside that edge, on the marker's layer and on the layer above, keeps that track and its vias
# free. With the M2 strip alone the route shorted the strip instead. The strips are taken out
# again before the database is written.
set strips {}
set nets {}
set units [$block getDbUnitsPerMicron]
foreach marker $markers {
  lassign $marker type sources box layer_name
  foreach source [regexp -all -inline {\S+} $sources] {
    if {[regexp {^net:(.+)$} $source match name]} {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "no net $name, named by a marker"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
      continue
    }
    if {![regexp {^inst:(.+)$} $source match name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no instance $name, named by a marker"
    }
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    lassign [lmap value $box {expr {round($value * $units)}}] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set sides [list \
      west [expr {abs($x - [$outline xMin])}] \
      east [expr {abs($x - [$outline xMax])}] \
      south [expr {abs($y - [$outline yMin])}] \
      north [expr {abs($y - [$outline yMax])}]]
    set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    set marked [$tech findLayer $layer_name]
    set above [[$marked getUpperLayer] getUpperLayer]
    foreach layer [list $marked $above] {
      set key "$name [$layer getName] $side"
      if {[dict exists $strips $key]} continue
      set width [$layer getSpacing]
      switch $side {
        west {set strip [list [expr {[$outline xMin] - $width}] [$outline yMin] [$outline xMin] [$outline yMax]]}
        east {set strip [list [$outline xMax] [$outline yMin] [expr {[$outline xMax] + $width}] [$outline yMax]]}
        south {set strip [list [$outline xMin] [expr {[$outline yMin] - $width}] [$outline xMax] [$outline yMin]]}
        north {set strip [list [$outline xMin] [$outline yMax] [$outline xMax] [expr {[$outline yMax] + $width}]]}
      }
      dict set strips $key [odb::dbObstruction_create $block $layer {*}$strip]
      puts "clear: [$layer getName] strip of [expr {$width / double($units)}] um along the $side edge of $name"
    }
  }
}

# Route the marked nets again
if {[llength $markers]} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "clear: the wires of [$net getName] taken off"
  }
  set split_nets [gcell_line_nets $block]
  foreach net $split_nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "clear: the wires of [llength $split_nets] nets that end on a pin at a gcell line taken off"
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
  detailed_route -output_drc $report_dir/clear_drc.rpt -drc_report_iter_step 10 -droute_end_iter 25 \
    -verbose 1
  dict for {key obstruction} $strips {
    odb::dbObstruction_destroy $obstruction
  }
  set left [llength [read_markers $report_dir/clear_drc.rpt]]
  puts "clear: $left markers after the route of [llength $nets] nets"
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
}
write_db $build_dir/5_4_cleared.odb
