{
  "top": "lre_top",
  "files": [
    "rtl/lre_pkg.sv",
    "rtl/lre_sync.sv",
    "rtl/lre_clock_gate.sv",
    "rtl/lre_sram.sv",
    "rtl/lre_head_receive.sv",
    "rtl/lre_head_v_buffer.sv",
    "rtl/lre_head_row_fifo.sv",
    "rtl/lre_head_sequencer.sv",
    "rtl/lre_head_memory.sv",
    "rtl/lre_head_update_lane.sv",
    "rtl/lre_head_output_lane.sv",
    "rtl/lre_head_output_buffer.sv",
    "rtl/lre_head_state_mux.sv",
    "rtl/lre_head_transmit.sv",
    "rtl/lre_head.sv",
    "rtl/lre_top_reset.sv",
    "rtl/lre_top_skid.sv",
    "rtl/lre_top_buffer.sv",
    "rtl/lre_top_crossing.sv",
    "rtl/lre_top_registers.sv",
    "rtl/lre_top_distributor.sv",
    "rtl/lre_top_collector.sv",
    "rtl/lre_top_context.sv",
    "rtl/lre_top_spine_stage.sv",
    "rtl/lre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lre_tb",
    "files": [
      "tb/lre_tb_pkg.sv",
      "tb/lre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=single_tokens +seed=2",
      "+test=stalls +seed=3",
      "+test=saturation +seed=4",
      "+test=commands +seed=5",
      "+test=resets +domain=fabric +seed=6",
      "+test=resets +domain=core +seed=7",
      "+test=save_restore +seed=8",
      "+test=head_major +seed=9",
      "+test=late_tokens +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lre_model.py",
  "macros": [
    "fakeram_256x64",
    "lre_head"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lre_top/config.mk",
    "sdc": [
      "constraints/lre_top_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
