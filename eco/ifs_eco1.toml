include = ["signoff/ifs.limits.toml", "signoff/ifs.power.toml", "signoff/ifs.block.toml"]
design = "$eco_build/src/design.json"

# ECO 1 on the frozen block's final database (make eco1)
[vars]
flow_build = "build/eco1"
eco_build = "build/eco1"
frozen_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

# What the ECO keeps of the frozen block
[frozen]
start = "$frozen_build/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.core_disable[0]$_SDFFE_PP0P_", "u_regs.core_disable[1]$_SDFFE_PP0P_",
  "u_regs.core_disable[2]$_SDFFE_PP0P_", "u_regs.core_disable[3]$_SDFFE_PP0P_", "u_regs.refused_disabled_q$_SDFF_PP0_"]
reason = "the five flops of revision 1 are new sinks of the clock tree, on leaves of ungated clk; the ECO moves no start cell and changes no clock cell"

[[goal]]
figure = "cells_moved"
max = 0

# 5 flops, 68 cells of the mapped logic, 32 taps and 58 buffers of the long connections
# (design specification, Functional ECO 1); the trial route needed no hold buffer
[[goal]]
figure = "cells_added"
max = 163

# A trial route with 160 touched nets rerouted 211, those whose wires end at a gcell line and the
# router's own included; the chains of buffers touch 44 nets more, and the bound leaves 10% on
# top for the nets that the router takes along
[[goal]]
figure = "nets_rerouted"
max = 280

# Fault plants in the SRAM models, on the patched bench
[[extra_bench]]
top = "ifs_tb"
files = ["$eco_build/src/tb/ifs_tb_pkg.sv", "$eco_build/src/tb/ifs_core_model.sv", "$eco_build/src/tb/ifs_fabric_model.sv",
  "$eco_build/src/tb/ifs_reg_master.sv", "$eco_build/src/tb/ifs_tb.sv", "$eco_build/src/tb/ifs_plant.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_plant +plant=all", "+test=readback"]
