# ECO 1 repair on the extracted routes
# Only cells of the change and cells of a path through a net that the ECO touched may be swapped,
# each to its twin of another threshold flavour, which keeps its footprint and every wire. The
# clock tree is left as it is.
source [file dirname [info script]]/settings.tcl
read_db $build_dir/5_4_cleared.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl
source [file dirname [info script]]/stage_timing.tcl
read_extracted $build_dir/5_4_cleared.spef
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]

# Read the cells and nets of the change from the cells stage's record
set allowed {}
set touched {}
set handle [open $report_dir/eco1_changes.txt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^added (\S+) } $line -> name]} {
    dict set allowed $name 1
  } elseif {[regexp {^touched (\S+)$} $line -> name]} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name of the change"
    }
    set clock 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set clock 1
      }
    }
    if {!$clock} {
      dict set touched $name 1
    }
  }
}
close $handle
puts "eco1: [dict size $allowed] cells of the change, [dict size $touched] touched signal nets"

foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode eco1_before
}

# Swap cells of paths under the margins, one flavour a round
# Setup moves a cell one flavour faster, hold one slower. A swap is kept only if its endpoint
# improves and the other check at that endpoint stays met. The margins cover the difference
# between the flow's timing and sign-off's (0.7 ps on the frozen block at SS).
set flavour_order {R L SL}
proc twin {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return NULL
  }
  if {[regexp {^(XOR|XNOR|HA)} [$master getName]] && [lindex $::flavour_order $index] eq "R"} {
    return NULL
  }
  return [$::db findMaster $stem[lindex $::flavour_order $index]]
}
set swaps 0
foreach mode {func mbist shift} {
  read_constraints $mode
  foreach {side step property other margin} [list max 1 slack_max slack_min $eco1_setup_margin_ps \
      min -1 slack_min slack_max $eco1_hold_margin_ps] {
    for {set round 0} {$round < $eco1_repair_rounds} {incr round} {
      # Read the paths out first, since a swap invalidates the timer's path objects
      # A path lists its pins from the endpoint back to the clock source.
      set failing {}
      foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 \
          -slack_max $margin -sort_by_slack] {
        set cells {}
        set through 0
        foreach pin [lrange [[$path path] pins] 1 end] {
          if {[$pin is_top_level_port]} break
          set net [get_nets -quiet -of_objects $pin]
          if {$net ne "" && [dict exists $touched [get_full_name $net]]} {
            set through 1
          }
          set cell [get_cells -of_objects $pin]
          set master [[sta::sta_to_db_inst $cell] getMaster]
          if {[$master isSequential] || [$master isBlock]} break
          if {[get_property $pin direction] eq "output"} {
            lappend cells [get_full_name $cell]
          }
        }
        lappend failing [list [get_full_name [$path pin]] $through $cells]
      }
      if {![llength $failing]} break
      set changed 0
      foreach entry $failing {
        lassign $entry endpoint_name through cells
        set endpoint [sta::find_pin $endpoint_name]
        foreach name $cells {
          set before [get_property $endpoint $property]
          if {$before >= $margin} break
          set inst [sta::sta_to_db_inst [sta::find_instance $name]]
          if {!$through && ![dict exists $allowed [$inst getName]]} continue
          set master [$inst getMaster]
          set new [twin $master $step]
          if {$new eq "NULL"} continue
          $inst swapMaster $new
          set after [get_property $endpoint $property]
          if {$after <= $before || [get_property $endpoint $other] < 0} {
            $inst swapMaster $master
            continue
          }
          puts [format "eco1: %s %s to %s in %s, %s slack at %s %.1f to %.1f ps" [$inst getName] \
            [$master getName] [$new getName] $mode $side $endpoint_name $before $after]
          incr swaps
          set changed 1
        }
      }
      if {!$changed} break
    }
  }
}
puts "eco1: $swaps swaps"

# Stop on any miss left
set misses 0
foreach mode {mbist shift func} {
  read_constraints $mode
  report_corners $mode eco1_after
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 20 -endpoint_path_count 1 -slack_max 0] {
      puts [format "eco1: %s %s miss at %s, %.1f ps" $mode $side [get_full_name [$path pin]] \
        [sta::time_sta_ui [$path slack]]]
      incr misses
    }
  }
}
if {$misses} {
  error "$misses timing misses remain after the ECO repair"
}
write_db $build_dir/5_5_repaired.odb
