{
  "top": "ifs",
  "files": [
    "rtl/ifs_sync.sv",
    "rtl/ifs_reset_sync.sv",
    "rtl/ifs_clock_gate.sv",
    "rtl/ifs_sram_256x128.sv",
    "rtl/ifs_sram_256x64.sv",
    "rtl/ifs_sram_256x32.sv",
    "rtl/ifs_secded_encoder.sv",
    "rtl/ifs_secded_decoder.sv",
    "rtl/ifs_crc32.sv",
    "rtl/ifs_fill_fifo.sv",
    "rtl/ifs_core_port.sv",
    "rtl/ifs_datapath.sv",
    "rtl/ifs_bank.sv",
    "rtl/ifs_save_store.sv",
    "rtl/ifs_mbist.sv",
    "rtl/ifs_sequencer.sv",
    "rtl/ifs_pattern_engine.sv",
    "rtl/ifs_regs.sv",
    "rtl/ifs_reg_bridge.sv",
    "rtl/ifs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "por_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ifs_tb",
    "files": [
      "tb/ifs_tb_pkg.sv",
      "tb/ifs_core_model.sv",
      "tb/ifs_fabric_model.sv",
      "tb/ifs_reg_master.sv",
      "tb/ifs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=drain",
      "+test=resets",
      "+test=transfer",
      "+test=registers",
      "+test=ecc",
      "+test=patterns",
      "+test=fabric",
      "+test=cancel",
      "+test=disable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ifs_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "mk/flow.mk",
    "sdc": [
      "constraints/ifs_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_spill_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
