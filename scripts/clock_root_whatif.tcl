# What-if of the root clock net routed straight, on the final database of the third closure run
# Run: CORNER=slow|typical|fast openroad -exit scripts/clock_root_whatif.tcl
# The root net keeps its extracted wires for the first case. The other cases replace them by a
# pi model and an Elmore delay to each load (sta::set_pi_model, sta::set_elmore): first one fitted
# to the extracted net (171 um, 30.3 fF and 3.51 kohm in its SPEF; it gives the loads' slews and
# arrivals within 4 ps), then a straight route of 75 um along the pins' row, scaled from the same
# net (13.3 fF, 1.54 kohm, 5 ps to each load), with the east level-1 buffer in two flavours.
# Last, on the extracted wires, the driver of clknet_5_13_0_clk in larger cells, with the worst
# slew of its 10 loads.
source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
read_db $build_dir/6_final.odb
suppress_message STA 1212
define_corners $corner
foreach tag $vt_tags {
  foreach {group stamp} $cell_groups {
    read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${tag}VT_${process}_nldm_${stamp}.lib*]
  }
}
foreach macro $macro_masters {
  read_liberty -corner $corner $lib_dir/$macro.lib
}
source [file dirname [info script]]/../flow/timing.tcl
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints func

proc show {name} {
  foreach pin {clkbuf_1_0_0_clk/A clkbuf_1_1_0_clk/A clkbuf_1_0_0_clk/Y clkbuf_1_1_0_clk/Y} {
    puts [format "whatif %s %-8s %-20s slew %6.1f ps arrival %6.1f ps" $::corner $name $pin \
      [get_property [get_pins $pin] slew_max] [get_property [get_pins $pin] arrival_max_rise]]
  }
}
show extracted
# name, east level-1 master, c2 (fF), rpi (kohm), c1 (fF), Elmore to east and west load (ps)
foreach {name master c2 rpi c1 east west} {
  fitted   BUFx12_ASAP7_75t_L 5.05 1.685 25.25 28.5 19.3
  straight BUFx12_ASAP7_75t_L 2.2  0.74  11.1  5    5
  straightR BUFx12_ASAP7_75t_R 2.2 0.74  11.1  5    5
} {
  # A cell swap drops the net's set parasitics, so the cell comes first.
  replace_cell [get_cells clkbuf_1_1_0_clk] [get_lib_cells $master]
  sta::set_pi_model clkbuf_0_clk/Y $c2 $rpi $c1
  sta::set_elmore clkbuf_0_clk/Y clkbuf_1_1_0_clk/A $east
  sta::set_elmore clkbuf_0_clk/Y clkbuf_1_0_0_clk/A $west
  show $name
}

# The level-5 net's driver in larger cells, on its extracted wires
replace_cell [get_cells clkbuf_1_1_0_clk] [get_lib_cells BUFx12_ASAP7_75t_L]
foreach master {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} {
  replace_cell [get_cells clkbuf_5_13_0_clk] [get_lib_cells $master]
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -of_objects [get_nets clknet_5_13_0_clk] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "whatif %s level-5 %-20s worst load slew %6.1f ps at %s" $::corner $master $worst $worst_pin]
}
