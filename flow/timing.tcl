# Timing helpers shared by the placement stages

# Set wire parasitics
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.2e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.2e-1

# Read a mode's constraints and stop on any warning, so that a name that matches nothing is fatal
proc read_constraints {mode} {
  utl::teeStringBegin
  set failed [catch {read_sdc constraints/ifs_$mode.sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "constraints of $mode: $message"
  }
  if {[regexp {\[(WARNING|ERROR) STA-\d+\][^\n]*} $log line]} {
    error "constraints of $mode: $line"
  }
}

# Stop on any unconstrained endpoint, unclocked register or loop
# In shift the clock gates' SE pins are held at 1, and OpenSTA then passes no clock edge through
# them, so the registers behind them look unconstrained there although sign-off times them.
# That mode is checked for everything but unconstrained endpoints.
proc check_constraints {mode} {
  set checks {-multiple_clock -no_clock -loops -generated_clocks}
  if {$mode ne "shift"} {
    lappend checks -unconstrained_endpoints
  }
  utl::teeStringBegin
  check_setup -verbose {*}$checks
  set log [string trim [utl::teeStringEnd]]
  if {$log ne ""} {
    error "check_setup in $mode is not clean"
  }
}

# Report slack and the worst paths of a mode at the slow corner
proc report_mode {mode stage} {
  global report_dir
  set slow [sta::find_scene slow]
  set worst [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  set out [open $report_dir/${stage}_$mode.rpt w]
  puts $out [format "%s %s slow corner: WNS %.1f ps, TNS %.1f ps" $stage $mode $worst $total]
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $report_dir/${stage}_$mode.rpt
  puts [format "timing %s %s: WNS %.1f ps, TNS %.1f ps at the slow corner" $stage $mode $worst $total]
}

# Locate a pin of the placed design in um
proc pin_location {pin} {
  set block [ord::get_db_block]
  if {[$pin is_top_level_port]} {
    set box [[$block findBTerm [get_full_name $pin]] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list $x $y]
}

# List the worst endpoints of a mode with logic depth and wire length, so that long paths can be traced to the RTL
proc report_paths {mode {count 40}} {
  global report_dir
  set dbu [[ord::get_db_block] getDefUnits]
  set out [open $report_dir/paths_$mode.txt w]
  puts $out [format "%9s %6s %8s %8s  %s -> %s" slack_ps depth wire_um span_um startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack -scenes slow] {
    set pins [lreverse [[$path_end path] pins]]
    set launch 0
    foreach pin $pins index [lsearch -all $pins *] {
      if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
        set launch $index
      }
    }
    set pins [lrange $pins $launch end]
    set cells {}
    set wire 0
    set previous ""
    foreach pin $pins {
      if {![$pin is_top_level_port]} {
        lappend cells [get_full_name [$pin instance]]
      }
      if {$previous ne "" && [$previous is_driver]} {
        lassign [pin_location $previous] x0 y0
        lassign [pin_location $pin] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $pin
    }
    lassign [pin_location [lindex $pins 0]] x0 y0
    lassign [pin_location [lindex $pins end]] x1 y1
    set depth [expr {max(0, [llength [lsort -unique $cells]] - 2)}]
    puts $out [format "%9.1f %6d %8.1f %8.1f  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth \
      [expr {double($wire) / $dbu}] [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}] \
      [get_full_name [lindex $pins 0]] [get_full_name [lindex $pins end]]]
  }
  close $out
}
