{
  "top": "ciu_tile",
  "files": [
    "build/eco_900c/src/rtl/common/ciu_clock_gate.sv",
    "build/eco_900c/src/rtl/common/ciu_sync.sv",
    "build/eco_900c/src/rtl/tile/ciu_mac.sv",
    "build/eco_900c/src/rtl/tile/ciu_rec_buffer.sv",
    "build/eco_900c/src/rtl/tile/ciu_align.sv",
    "build/eco_900c/src/rtl/tile/ciu_poly_build.sv",
    "build/eco_900c/src/rtl/tile/ciu_poly_queue.sv",
    "build/eco_900c/src/rtl/tile/ciu_split_stack.sv",
    "build/eco_900c/src/rtl/tile/ciu_split.sv",
    "build/eco_900c/src/rtl/tile/ciu_result.sv",
    "build/eco_900c/src/rtl/tile/ciu_root_out.sv",
    "build/eco_900c/src/rtl/tile/ciu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ciu_tb",
    "files": [
      "build/eco_900c/src/rtl/top/ciu_dispatch.sv",
      "build/eco_900c/src/rtl/top/ciu_event_counter.sv",
      "build/eco_900c/src/rtl/top/ciu_flop_fifo.sv",
      "build/eco_900c/src/rtl/top/ciu_rec_in.sv",
      "build/eco_900c/src/rtl/top/ciu_regs.sv",
      "build/eco_900c/src/rtl/top/ciu_return.sv",
      "build/eco_900c/src/rtl/top/ciu_spine_data_stage.sv",
      "build/eco_900c/src/rtl/top/ciu_spine_stage.sv",
      "build/eco_900c/src/rtl/top/ciu_split_count.sv",
      "build/eco_900c/src/rtl/top/ciu_top.sv",
      "build/eco_900c/src/tb/ciu_ahb_master.sv",
      "build/eco_900c/src/tb/ciu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=tile_enable +seed=3",
      "+test=ahb +seed=4",
      "+test=reset_compute +seed=5",
      "+test=reset_fabric +seed=6",
      "+test=reset_both +seed=7"
    ],
    "instance": "dut.u_tile0"
  },
  "spec": "doc/spec.rst",
  "model": "model/ciu_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ciu_tile/setup.tcl",
    "sdc": [
      "constraints/ciu_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
