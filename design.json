{
  "top": "inter_pred",
  "files": [
    "rtl/inter_pred_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/macro_clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_128x64.sv",
    "rtl/command_queue.sv",
    "rtl/sequencer.sv",
    "rtl/window_fetch.sv",
    "rtl/reference_store.sv",
    "rtl/template_match.sv",
    "rtl/interpolator.sv",
    "rtl/accumulator.sv",
    "rtl/obmc_blender.sv",
    "rtl/apb_registers.sv",
    "rtl/tap_controller.sv",
    "rtl/memory_bist.sv",
    "rtl/writeback_pipe.sv",
    "rtl/inter_pred.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "inter_pred_tb",
    "files": [
      "tb/axi_memory.sv",
      "tb/inter_pred_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=reset_core",
      "+test=reset_apb +enable_race +reset_apb_fill",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_faults +fault_macro=u_bank_a3,u_bank_b1,u_bank1,u_boundary_ram +fault_addr=200,255,63,100 +fault_bit=5,63,255,0 +fault_value=0,1,0,0",
      "+test=obmc_far +bist_reset_capture",
      "+test=tm_ties",
      "+test=edges",
      "+test=apb"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/inter_pred_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cu_cycles_times_columns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
