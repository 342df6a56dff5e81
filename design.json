{
  "top": "lemur_bha",
  "files": [
    "rtl/bha_bank.sv",
    "rtl/bha_bank_arbiter.sv",
    "rtl/bha_beam_in.sv",
    "rtl/bha_clock_gate.sv",
    "rtl/bha_config_rx.sv",
    "rtl/bha_crossbar.sv",
    "rtl/bha_event_rx.sv",
    "rtl/bha_hop_port.sv",
    "rtl/bha_plan_ram.sv",
    "rtl/bha_port_reader.sv",
    "rtl/bha_reset_sync.sv",
    "rtl/bha_ring_node.sv",
    "rtl/bha_sequencer.sv",
    "rtl/bha_sram_256x128.sv",
    "rtl/bha_status_tx.sv",
    "rtl/bha_sync.sv",
    "rtl/bha_tod_rx.sv",
    "rtl/lemur_bha.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "tod_clk",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "tod_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lemur_bha_tb",
    "files": [
      "tb/bha_tb_pkg.sv",
      "tb/lemur_bha_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=wrap",
      "+test=plan_swap",
      "+test=window",
      "+test=reset_core",
      "+test=reset_tod_ring",
      "+test=conflict",
      "+test=lanes",
      "+test=stall_late",
      "+test=overrun",
      "+test=errors",
      "+test=latency"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/bha_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hop_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "dp_bsn_align_v2: Support both g_use_mm_output = TRUE or FALSE",
      "reorder_row.vhd"
    ]
  }
}