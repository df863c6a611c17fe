# Neenah-IFS constraints shared by the modes
source /opt/signoff/sdc.tcl

# Core clock
set clk_period [expr {$ifs_mode eq "shift" ? 10000 : 1000}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register-port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Widen the derate on the macros, whose views are typical only
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells

# Test controls: scan enable and scan mode are held in every mode, so only the shift mode times the chains.
set scan_held [expr {$ifs_mode eq "shift" ? 1 : 0}]
set_case_analysis $scan_held [get_ports scan_en]
set_case_analysis $scan_held [get_ports scan_mode]

# BIST select registers: each SRAM wrapper's select register is held by case analysis on its output,
# at 0 in func and shift (functional macro ports) and at 1 in mbist. The flop has only QN.
# Reason: the select changes only in cycles in which the macro is not enabled from either side of
# its port mux. The BIST controller raises the select a cycle before its first enable and drops it
# six cycles after its last, and no functional access runs while BIST selects the macros. The
# testbench checks this at every wrapper in every cycle of every run.
set select_pins {}
foreach macro [get_cells -filter "ref_name =~ fakeram*" *] {
  set wrapper [regsub {\.u_macro$} [get_full_name $macro] {}]
  lappend select_pins [get_pins $wrapper.sel_q*/QN]
}
set_case_analysis [expr {$ifs_mode eq "mbist" ? 0 : 1}] $select_pins

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Core channels, clamp and drain controls
set core_inputs [get_ports -filter "direction == input" {c0_* c1_* c2_* c3_*}]
set core_outputs [get_ports -filter "direction == output" {c0_* c1_* c2_* c3_*}]
set clk_reference [at_mean_arrival clk]
set_input_delay {*}$clk_reference -max 400 $core_inputs
set_input_delay {*}$clk_reference -min 0 $core_inputs
set_output_delay {*}$clk_reference -max 400 $core_outputs
set_output_delay {*}$clk_reference -min 0 $core_outputs

# Fabric read port
set fabric_inputs [get_ports -filter "direction == input" fab_*]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set_input_delay {*}$clk_reference -max 450 $fabric_inputs
set_input_delay {*}$clk_reference -min 0 $fabric_inputs
set_output_delay {*}$clk_reference -max 450 $fabric_outputs
set_output_delay {*}$clk_reference -min 0 $fabric_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set reg_clk_reference [at_mean_arrival reg_clk]
set_input_delay {*}$reg_clk_reference -max 5500 $register_inputs
set_input_delay {*}$reg_clk_reference -min 0 $register_inputs
set_output_delay {*}$reg_clk_reference -max 5500 $register_outputs
set_output_delay {*}$reg_clk_reference -min 0 $register_outputs

# Scan ports: chains 0 to 30 shift on clk and chain 31 on reg_clk
# Shift gives them a fifth of the 10 ns period. In func and mbist the SI pins are still timed,
# so the ports get the core channels' budget there.
set scan_budget [expr {$ifs_mode eq "shift" ? 2000 : 400}]
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$clk_reference -max $scan_budget [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_reference -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_reference -max $scan_budget [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_reference -min 0 [get_ports $clk_scan_outputs]
set_input_delay {*}$reg_clk_reference -max $scan_budget [get_ports {scan_in[31]}]
set_input_delay {*}$reg_clk_reference -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$reg_clk_reference -max $scan_budget [get_ports {scan_out[31]}]
set_output_delay {*}$reg_clk_reference -min 0 [get_ports {scan_out[31]}]

# Reset pins
# The input delays keep one form in every mode, since OpenSTA cannot safely replace a delay that
# has a reference pin with one that has none, and the flow reads the modes in one session.
set reset_pins [get_ports {rst_n por_n reg_rst_n}]
set reset_budget [expr {$ifs_mode eq "shift" ? $scan_budget : 0}]
set_input_delay {*}$clk_reference -max $reset_budget [get_ports {rst_n por_n}]
set_input_delay {*}$clk_reference -min 0 [get_ports {rst_n por_n}]
set_input_delay {*}$reg_clk_reference -max $reset_budget [get_ports reg_rst_n]
set_input_delay {*}$reg_clk_reference -min 0 [get_ports reg_rst_n]

# Bound the reset pins' paths
# In func and mbist each pin reaches only the first stage of its two-flop synchronizer, and the
# zero input delay only gives it an arrival. The bound keeps the pin-to-flop wire within one core
# clock period, so a reset edge is seen by every first stage in the same cycle.
# In shift, scan_mode takes each pin through the reset bypass straight to the registers' reset
# logic. The tester drives the pins like the scan inputs, on the shift clock, and holds them
# through each load, so they get the scan ports' budget. They reach registers of both clocks,
# and the register handshake's one-period bounds between the clocks would take those paths too,
# so the bound is a whole shift period.
# The same exception is written in every mode, so that a mode read later replaces it. Hold from
# the pins is timed in every mode.
set reset_bound [expr {$ifs_mode eq "shift" ? $clk_period : 1000}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_pins

# Register handshake, reg_clk to clk: request, address, write data and the reset level pass
# two-flop synchronizers or are held stable until the synchronized request has arrived.
# One clk period bounds the skew between the bits of the bus and the request.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# The receiving synchronizer samples at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Register handshake, clk to reg_clk: acknowledge, read data and reset level, held stable
# until the acknowledge has passed the reg_clk synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# The receiving synchronizer samples at any phase, so no hold check applies.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
