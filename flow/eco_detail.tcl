# Detailed route of the changed nets
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/gcell_wires.tcl
read_db $build_dir/5_4_buffered.odb
set_thread_count $threads
set block [ord::get_db_block]

# Take the wires off nets that end on one of their pins at a gcell line
set split_nets [gcell_line_nets $block]
foreach net $split_nets {
  odb::dbWire_destroy [$net getWire]
}
puts "reroute: the wires of [llength $split_nets] nets that end on a pin at a gcell line taken off"

# Take the wires off the nets of pins listed by an earlier session
# A session that still stops on a pin without an access point lists the pin in ECO_NO_ACCESS and
# exits with 3, and make starts the next one.
set no_access_file $::env(ECO_NO_ACCESS)
set listed {}
if {[file exists $no_access_file]} {
  set handle [open $no_access_file]
  set listed [split [string trim [read $handle]] "\n"]
  close $handle
}
foreach name $listed {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $name"
  }
  set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "reroute: the wires of [$net getName] taken off, for $name"
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $report_dir/reroute_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter 25 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
  if {![llength $pins]} {
    error "detailed route: $message"
  }
  set handle [open $no_access_file a]
  foreach {match name} $pins {
    puts $handle $name
    puts "reroute: stopped on $name without an access point"
  }
  close $handle
  exit 3
}
set antenna_violations [check_antennas -report_file $report_dir/reroute_antennas.rpt]
if {$antenna_violations > 0} {
  error "$antenna_violations nets break antenna rules and the kit has no diode cell"
}
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# Fill the rows again
filler_placement $filler_cells
check_placement -verbose
global_connect
write_db $build_dir/5_4_rerouted.odb
report_design_area
