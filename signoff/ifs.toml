include = ["signoff/ifs.limits.toml", "signoff/ifs.power.toml", "signoff/ifs.block.toml"]
design = "design.json"

# Build folder of the flow, replaced with -D flow_build=FOLDER for another build
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/6_final.odb"
gds = "$flow_build/6_final.gds"

# Fault plants in the SRAM models
# The plants bind into the kit's SRAM models, which the main bench may not reach, so they run as a
# bench of their own. Each macro's planted fault must read FAIL for that macro alone, and a wrong
# readback beat or a double-bit error in the store must fence the core with state lost.
[[extra_bench]]
top = "ifs_tb"
files = ["tb/ifs_tb_pkg.sv", "tb/ifs_core_model.sv", "tb/ifs_fabric_model.sv", "tb/ifs_reg_master.sv",
  "tb/ifs_tb.sv", "tb/ifs_plant.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=bist_plant +plant=all", "+test=readback"]
