# Boundary timing of the block, or of a parent that holds its timing model, at each condition
# BOUNDARY_SETUP reads the libraries, the netlist and its parasitics; BOUNDARY_SDC holds the
# constraints, and BOUNDARY_AFTER what a parent applies after them. Each condition of
# BOUNDARY_CONDITIONS reads TAG:CLOCK_SLEW:DATA_SLEW:LOAD, in ps and fF. The session writes, for
# each condition, a line for each input (setup slack rise and fall, hold slack rise and fall),
# each output (the same four, then the late and early slews, rise and fall) and each clock port
# (earliest and latest register clock arrival, rise and then fall), and closes with "done".
source $::env(BOUNDARY_SETUP)
read_sdc $::env(BOUNDARY_SDC)
source $::env(BOUNDARY_AFTER)

set clock_ports [get_ports {clk reg_clk}]
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk reg_clk}} {
    lappend inputs $port
  }
}
set outputs [all_outputs]
set channel [open $::env(BOUNDARY_OUTPUT) w]

# Read one property of a port, with INF where no path is timed
proc figure {port property} {
  set value [get_property $port $property]
  return [expr {[string is double -strict $value] ? [format %.4f $value] : $value}]
}

# Earliest and latest latency of the rising and falling edge of each clock at its registers
# The parent's registers are the model's clock pins, whose latency is the model's clock tree
# path; -include_internal_latency adds it.
proc clock_latencies {} {
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 4
  set text [sta::redirect_string_end]
  set found {}
  set clock ""
  foreach line [split $text \n] {
    if {[regexp {^Clock (\S+)} $line -> name]} {
      set clock $name
    } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
      set edge $from
    } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> low high]} {
      dict set found $clock $edge [list $low $high]
    }
  }
  return $found
}

foreach condition $::env(BOUNDARY_CONDITIONS) {
  lassign [split $condition :] tag clock_slew data_slew load
  set_input_transition $clock_slew $clock_ports
  if {[llength $inputs]} {
    set_input_transition $data_slew $inputs
  }
  set_load $load $outputs
  foreach port $inputs {
    puts $channel "input $tag [get_full_name $port] [figure $port slack_max_rise] [figure $port slack_max_fall]\
      [figure $port slack_min_rise] [figure $port slack_min_fall]"
  }
  foreach port $outputs {
    puts $channel "output $tag [get_full_name $port] [figure $port slack_max_rise] [figure $port slack_max_fall]\
      [figure $port slack_min_rise] [figure $port slack_min_fall] [figure $port slew_max_rise]\
      [figure $port slew_max_fall] [figure $port slew_min_rise] [figure $port slew_min_fall]"
  }
  set latencies [clock_latencies]
  foreach clock {clk reg_clk} {
    if {![dict exists $latencies $clock rise] || ![dict exists $latencies $clock fall]} {
      puts "boundary: no latency of $clock in the clock latency report"
      exit 1
    }
    puts $channel "clock $tag $clock [join [concat [dict get $latencies $clock rise] [dict get $latencies $clock fall]]]"
  }
  flush $channel
}
puts $channel done
close $channel
