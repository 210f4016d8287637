{
  "top": "velourite_llx",
  "files": [
    "rtl/llx_pkg.sv",
    "rtl/llx_clock_ctrl.sv",
    "rtl/llx_clock_gate.sv",
    "rtl/llx_clock_mux.sv",
    "rtl/llx_credit.sv",
    "rtl/llx_ctrl.sv",
    "rtl/llx_dllp_rx.sv",
    "rtl/llx_dllp_tx.sv",
    "rtl/llx_gen.sv",
    "rtl/llx_gen_fifo.sv",
    "rtl/llx_host_fifo.sv",
    "rtl/llx_inject.sv",
    "rtl/llx_issue_arb.sv",
    "rtl/llx_lcrc.sv",
    "rtl/llx_lcrc_map.sv",
    "rtl/llx_link_fifo.sv",
    "rtl/llx_payload.sv",
    "rtl/llx_reg_port.sv",
    "rtl/llx_regfile_128x64.sv",
    "rtl/llx_regfile_64x64.sv",
    "rtl/llx_replay.sv",
    "rtl/llx_reset_sync.sv",
    "rtl/llx_resets.sv",
    "rtl/llx_rx.sv",
    "rtl/llx_rx_parse.sv",
    "rtl/llx_rx_records.sv",
    "rtl/llx_rx_seq.sv",
    "rtl/llx_sram_256x128.sv",
    "rtl/llx_sram_256x32.sv",
    "rtl/llx_sram_256x64.sv",
    "rtl/llx_stream_gen.sv",
    "rtl/llx_sync.sv",
    "rtl/llx_tag_alloc.sv",
    "rtl/llx_tag_table.sv",
    "rtl/llx_tlp_beat.sv",
    "rtl/llx_tlp_build.sv",
    "rtl/llx_tlp_check.sv",
    "rtl/llx_tx.sv",
    "rtl/velourite_llx.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9009,
      "target_ns": 0.9009
    },
    {
      "port": "lnk_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hst_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "scan_clk",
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
      "port": "lnk_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hst_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "velourite_llx_tb",
    "files": [
      "model/llx_ref_pkg.sv",
      "tb/llx_host_model.sv",
      "tb/llx_link_partner.sv",
      "tb/llx_scoreboard.sv",
      "tb/velourite_llx_tb.sv"
    ],
    "inc": [
      "rtl"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=credits",
      "+test=tags_full",
      "+test=split",
      "+test=gating",
      "+test=nak",
      "+test=replay",
      "+test=inject",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+7",
      "+test=registers",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/llx_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_tx_gbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
