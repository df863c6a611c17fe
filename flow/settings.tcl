# Flow settings by stage

set design ifs
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
file mkdir $report_dir

# Libraries
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set cell_groups {INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120 SEQ 220123}
set vt_tags {L R SL}
set vt_names {LVT RVT SLVT}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set buffer_cell BUFx2_ASAP7_75t_L
set tap_cell TAPCELL_ASAP7_75t_L

# Synthesis
set synth_period_ps 1000
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* DFFASRHQNx1*}
set slvt_limit_pct 35

# Scan
set scan_chain_count 32
set scan_chain_limit 600

# Floorplan
set utilization 0.52
set aspect_ratio 2.5
set core_width 401.274  ;# fixed at RTL freeze, so that the placed cells and taps (9,967 um2) and macros fill 52%
set core_height 160.38  ;# 594 rows
set core_margin 2.16
set channel_width 9.0
set macro_band_halo 1.08
set stack_gap 0.192  ;# four M4 tracks
set macro_clock_reach_um 5.0  ;# a macro clock pin further above the cell band gets a row beside it
set reserved_row_sites 100
set reserved_row_gap 0.54
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M6
set pin_layer_south {M5 M7}
set pin_layer_west M4

# Power grid
set rail_width 0.018
set rail_cut_pitch 0.54
set m9_width 1.6
set m9_pitch 6.4
set m9_offset 1.0
set m8_width 1.8
set m8_pitch 5.6
set macro_stack_columns 6
set cut_pitch 0.114

# Spare cells
set spare_reach_um 20.0  ;# from an island's center to every site of the band, in x and in y
set spare_grid {11 2}
set spare_cells {INVx2_ASAP7_75t_L 2 NAND2x2_ASAP7_75t_L 2 NOR2x2_ASAP7_75t_L 2 AO21x2_ASAP7_75t_L 1
  OA21x2_ASAP7_75t_L 1 XOR2x2_ASAP7_75t_L 2 BUFx4f_ASAP7_75t_L 2}
set spare_flops 2

# Placement
set place_density 0.62
set timing_overflows {64 29}
set setup_margin_ps 0
set place_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF* DHL* DLL*}

# Clock tree
set gate_cluster_size 24
set gate_cluster_span_um 40.0  ;# width plus height of a cluster's box
set gate_group_size 4
set gate_group_span_um 80.0
set gate_tap_radius_um 40.0
set gate_tap_fanout 4
set gate_balance_tolerance_ps 8.0
set gate_balance_rounds 2
set clock_gate_cell ICGx1_ASAP7_75t_SL
set gated_tree_buffer BUFx12f_ASAP7_75t_L
set tree_split_fanout 10
set clock_trunk_cap_per_um 0.52  ;# set for the 0.160-um rule, now a conservative bound on the default wire
set clock_trunk_load_ff 44.0  ;# 56 ps at SS behind a BUFx12
set root_wire_length_um 35.0  ;# longest wire between the clock port's repeaters, 60 ps at SS behind a BUFx2
set macro_clock_buffer BUFx12_ASAP7_75t_L

# Global route
# The rule keeps the default width and doubles the spacing. With 0.160-um wires the main route was
# clean, but the routed-buffer route, which keeps them, laid new wires 0.032 um beside them, and the
# sign-off rule check of that database found 51 M6 spacing violations and an open.
set clock_trunk_width 0.032
set clock_trunk_spacing 0.072
set clock_trunk_rule_span_um 40.0  ;# half-perimeter of a net's pins above which it gets the rule
set window_target_ps 22.0
set window_step_ps 15.0
set grt_layer_rc {
  M2 {4.62311e-2 0.2082}
  M3 {3.63251e-2 0.1603}
  M4 {2.03083e-2 0.2225}
  M5 {1.93005e-2 0.1667}
  M6 {1.18619e-2 0.2137}
  M7 {1.25311e-2 0.1520}
}  ;# kohm/um and fF/um
set grt_setup_margin_ps 30  ;# the fitted estimate still read the worst 50 paths 41 ps early on average
set grt_hold_margin_ps 15  ;# on placement estimates: 20 ps asked 8,000 buffers for 13,000 endpoints
set grt_layer_adjustments {M2 0.5 M3 0.35 M4 0.25 M5 0.15 M6 0.15 M7 0.15}
set grt_congestion_rounds 8
set grt_final_congestion_rounds 30
set grt_slew_margin_pct 20  ;# the estimate read the worst port net's slew 13% below extraction
set grt_cap_margin_pct 10
set grt_repair_wire_rc {3.88e-2 0.205}  ;# kohm/um and fF/um, for the last slew repair

# Global-route repair
set grt_route_slew_margin_pct 10  ;# on the routes' own parasitics
set grt_route_hold_margin_ps 18  ;# extraction read hold up to 12.9 ps worse than the routes, and the routed stage keeps 5

# Detailed route
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Routed repair
set eco_hold_margin_ps 5
set eco_setup_reserve_ps 15
set eco_window_target_ps 24.0
set eco_window_rounds 6
set eco_window_max_sinks 400

# Routed buffers
set eco_buffer_hold_margin_ps 5.0  ;# the clock tree no longer changes after the detailed route
set eco_buffer_setup_reserve_ps 60.0  ;# setup slack that a hold buffer needs at its endpoint
# A slew buffer needs less, since it takes load off the driver. In the sixth closure run two loads
# at 328.9 ps were left alone at 57.8 ps of setup slack at their driver, and read 323 ps against
# the library's 320 ps in sign-off.
set eco_buffer_slew_reserve_ps 30.0
set eco_buffer_slew_bound_ps 304.0  ;# 95% of the library's 320 ps limit at the slow corner
# A load past the limit itself, behind a driver with less setup slack than the reserve above, gets
# a driver of at least twice the drive. In the first build of the mended RTL, two loads of the BIST
# select broadcast read 329.4 and 326.9 ps in sign-off behind a BUFx3 with 13.9 ps of setup slack
# at this stage; on the final database's extraction, a BUFx6f in its place gave 286.7 ps at the
# worse load and 20 ps more setup slack there.
set eco_slew_limit_ps 320.0
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_slew_buffer BUFx4f_ASAP7_75t_L
# A changed signal net whose pins span more than this, without a port, gets the upper layers too:
# in the run that buffered 128 hold endpoints, a 146-um net to a hold buffer came back from the
# route with 183 um of its 236 um on M2 to M5 (half of it had run on M6 before) and read 547 ps of
# slew at SS, and a 108-um one 353 ps, against 320.
set eco_long_net_um 80.0
