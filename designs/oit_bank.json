{
  "top": "oit_bank",
  "files": [
    "rtl/oit_pkg.sv",
    "rtl/oit_bank.sv",
    "rtl/oit_bank_arbiter.sv",
    "rtl/oit_bank_directory.sv",
    "rtl/oit_bank_evict_engine.sv",
    "rtl/oit_bank_fill_engine.sv",
    "rtl/oit_bank_fill_queue.sv",
    "rtl/oit_bank_index_fifo.sv",
    "rtl/oit_bank_input.sv",
    "rtl/oit_bank_node_arbiter.sv",
    "rtl/oit_lane.sv",
    "rtl/oit_regfile_128x64.sv",
    "rtl/oit_regfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.869,
      "target_ns": 0.869
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "oit_tb",
    "files": [
      "rtl/oit_ahb_slave.sv",
      "rtl/oit_alloc_counter.sv",
      "rtl/oit_axi_arbiter.sv",
      "rtl/oit_axi_master.sv",
      "rtl/oit_axi_queue.sv",
      "rtl/oit_clock_gate.sv",
      "rtl/oit_control.sv",
      "rtl/oit_crossbar.sv",
      "rtl/oit_flush_sequencer.sv",
      "rtl/oit_input_stage.sv",
      "rtl/oit_lane_fifo.sv",
      "rtl/oit_port_stage.sv",
      "rtl/oit_queue_bank.sv",
      "rtl/oit_reg_crossing.sv",
      "rtl/oit_registers.sv",
      "rtl/oit_reset_sync.sv",
      "rtl/oit_restart_sequencer.sv",
      "rtl/oit_sync.sv",
      "rtl/oit_top.sv",
      "rtl/oit_write_port.sv",
      "rtl/oit_writeout_queue.sv",
      "tb/oit_tb_pkg.sv",
      "tb/oit_ref_model.sv",
      "tb/oit_frag_source.sv",
      "tb/oit_l2_sink.sv",
      "tb/oit_axi_slave.sv",
      "tb/oit_ahb_master.sv",
      "tb/oit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/oit_ref_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/oit_bank.vars.tcl",
    "sdc": [
      "constraints/oit_bank.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
