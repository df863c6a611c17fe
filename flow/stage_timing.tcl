# Timing reports after the clock tree
set stage_summary $report_dir/stage_summary.txt

# Report setup and hold of a mode at both corners and append them to the stage summary
proc report_corners {mode stage} {
  global stage_summary report_dir
  set out [open $stage_summary a]
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    lassign $figures setup_wns setup_tns hold_wns hold_tns
    set line [format "%-8s %-6s %-5s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f ps" \
      $stage $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    puts "timing $line"
    puts $out $line
  }
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $report_dir/${stage}_${mode}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 > $report_dir/${stage}_${mode}_hold.rpt
}

# Report how far the registers on south-edge ports lie from the mean clock arrival, and the worst clock-pin slew
proc report_clock_tree {stage} {
  global report_dir
  set south_inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_* fab_*}]
  set south_outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_* fab_*}]
  set port_registers {}
  foreach pin [get_fanout -from $south_inputs -endpoints_only -flat] {
    dict set port_registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to $south_outputs -startpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      dict set port_registers [get_full_name [$pin instance]] 1
    }
  }

  set out [open $report_dir/${stage}_clock_tree.txt w]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  dict for {clock pins} $latencies {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend sums $corner $time
      }
    }
    dict for {corner values} $sums {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low 1.0
      set high -1.0
      set port_count 0
      dict for {pin corners} $pins {
        if {![dict exists $port_registers [get_full_name [$pin instance]]]} continue
        set offset [expr {[dict get $corners $corner] - $mean}]
        set low [expr {min($low, $offset)}]
        set high [expr {max($high, $offset)}]
        incr port_count
      }
      set line [format "%s %s %s: mean arrival %.1f ps over %d registers, span %.1f ps; %d port registers from %+.1f to %+.1f ps" \
        $stage $clock $corner [sta::time_sta_ui $mean] [llength $values] \
        [sta::time_sta_ui [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] \
        $port_count [sta::time_sta_ui $low] [sta::time_sta_ui $high]]
      puts "clock $line"
      puts $out $line
    }
  }

  # Find the worst slew on any clock network pin, over both corners
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -hierarchical -filter "is_clock == 1 && direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  set line [format "%s clock-pin slew: worst %.1f ps at %s" $stage $worst $worst_pin]
  puts "clock $line"
  puts $out $line
  close $out
}

# Extract the routed wires into a SPEF
# Extraction takes the router's patches (the small metal pieces that meet minimum area and via
# enclosure) out of the database in memory, so a session that extracts must not write the
# database afterwards: 157,661 patches went missing from the closure run's GDS that way, and
# sign-off read 32,464 V1 enclosure and 20,105 M2 minimum-area markers.
proc extract_spef {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}

# Annotate both corners from a SPEF
# Extraction alone left every driver unannotated in a session with two corners.
proc read_extracted {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Extract and annotate, in a session that has written its database already
proc annotate_extracted {spef} {
  extract_spef $spef
  read_extracted $spef
}
