# Global placement and scan stitching
source [file dirname [info script]]/settings.tcl
read_db $build_dir/2_3_grid.odb
source [file dirname [info script]]/libraries.tcl
source [file dirname [info script]]/timing.tcl

# Read the functional constraints
read_constraints func
set_dont_use $place_dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_signal_layer

# Place for timing
# The scan enable is left to repair_design after placement: rebuffering its 12,000 loads in every
# timing-driven round took ten minutes a round, and the enable is held constant in func and mbist.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -timing_driven_net_reweight_overflow $timing_overflows \
  -density $place_density -pad_left 1 -pad_right 1
unset_dont_touch [get_nets scan_en]

# Stitch the chains by location, then check that every endpoint is constrained
source [file dirname [info script]]/stitch.tcl
write_db $build_dir/3_1_global.odb
check_constraints func
estimate_parasitics -placement
report_mode func global
