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
except = []
reason = "the ECO adds five flops on clock leaves of ungated clk and their logic, and moves no start cell"

[[goal]]
figure = "cells_moved"
max = 0

# Fault plants in the SRAM models, on the patched bench
[[extra_bench]]
top = "ifs_tb"
files = ["$eco_build/src/tb/ifs_tb_pkg.sv", "$eco_build/src/tb/ifs_core_model.sv", "$eco_build/src/tb/ifs_fabric_model.sv",
  "$eco_build/src/tb/ifs_reg_master.sv", "$eco_build/src/tb/ifs_tb.sv", "$eco_build/src/tb/ifs_plant.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_plant +plant=all", "+test=readback"]
