# Boundary timing of the routed block at one corner
source flow/settings.tcl
set corner $::env(BOUNDARY_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $::env(BOUNDARY_DATABASE)

# Load the corner's cells and the macros' typical views
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
read_spef $::env(BOUNDARY_SPEF)
set ::clock_tree_built 1

# Read func without the port drivers and with ideal port delays
# The constraints are the hand-off SDC less its drivers and port delays, with a zero delay against
# the ideal clock edge on each measured port, as write_timing_model times the ports.
read_sdc $::env(BOUNDARY_SDC)

# Convert a time to ps
proc ps {time} {
  return [format %.1f [sta::time_sta_ui $time]]
}

# Tell whether a path passes a macro
proc passes_macro {path_end} {
  foreach pin [[$path_end path] pins] {
    if {![$pin is_top_level_port] && [string match fakeram* [[[$pin instance] cell] name]]} {
      return 1
    }
  }
  return 0
}

# Find the register that launches an output path
proc launch_register {path_end} {
  set register -
  foreach pin [lreverse [[$path_end path] pins]] {
    if {[regexp {/(CLK|clk)$} [get_full_name $pin]]} {
      set register [get_full_name [$pin instance]]
    }
  }
  return $register
}

# Measure setup and hold at inputs, clock-to-output at outputs, and the clock insertion delay
# An input's setup is the data delay from the port less the capture clock's latency plus the
# register's own check, and its hold the latency less the data delay plus the check.
proc measure {condition} {
  foreach port $::env(BOUNDARY_PORTS) {
    set direction [get_property [get_ports $port] direction]
    set sides [expr {$direction eq "input" ? {max setup min hold} : {max max min min}}]
    foreach {side label} $sides {
      set path_end [lindex [find_timing_paths -[expr {$direction eq "input" ? "from" : "to"}] [get_ports $port] \
        -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path_end eq "" || [$path_end is_unconstrained] || [$path_end is_path_delay]} {
        puts "RESULT $condition $direction $port $label none 0 -"
        continue
      }
      set arrival [$path_end data_arrival_time]
      if {$direction eq "input"} {
        set latency [$path_end target_clk_delay]
        set margin [$path_end margin]
        set figure [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        set far [get_full_name [$path_end pin]]
      } else {
        set figure $arrival
        set far [launch_register $path_end]
      }
      puts "RESULT $condition $direction $port $label [ps $figure] [passes_macro $path_end] $far"
    }
  }

  # Find the earliest and latest rising clock edge at the registers, and whether a macro holds it
  set low {}
  set high {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set macro [string match fakeram* [[[$pin instance] cell] name]]
    foreach side {min max} {
      dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        lassign $key clock - edge
        if {$edge ne "rise"} continue
        if {$side eq "min" && (![dict exists $low $clock] || $time < [lindex [dict get $low $clock] 0])} {
          dict set low $clock [list $time $macro]
        }
        if {$side eq "max" && (![dict exists $high $clock] || $time > [lindex [dict get $high $clock] 0])} {
          dict set high $clock [list $time $macro]
        }
      }
    }
  }
  foreach clock {clk reg_clk} {
    lassign [dict get $low $clock] earliest early_macro
    lassign [dict get $high $clock] latest late_macro
    puts "RESULT $condition clock $clock [ps $earliest] [format %.1f [mean_clock_arrival $clock]] [ps $latest] $early_macro$late_macro"
  }
}

# Time the block with its on-chip variation, then without it as the model is written
source /opt/signoff/sdc.tcl
measure ocv
unset_timing_derate
measure nominal
puts "RESULT done"
