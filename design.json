{
  "top": "wfm_tile",
  "files": [
    "rtl/wfm_sram_256x128.sv",
    "rtl/wfm_sram_256x64.sv",
    "rtl/wfm_clock_gate.sv",
    "rtl/wfm_clock_mux.sv",
    "rtl/wfm_sync.sv",
    "rtl/wfm_reset_sync.sv",
    "rtl/wfm_clock_reset.sv",
    "rtl/wfm_cmd_port.sv",
    "rtl/wfm_engine.sv",
    "rtl/wfm_desc_table.sv",
    "rtl/wfm_bank.sv",
    "rtl/wfm_crossbar.sv",
    "rtl/wfm_fifo.sv",
    "rtl/wfm_ring_node.sv",
    "rtl/wfm_ring_cdc.sv",
    "rtl/wfm_result_pipe.sv",
    "rtl/wfm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "wfm_tile_tb",
    "files": ["tb/wfm_tile_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lengths +seed=1",
      "+test=single_fetch +seed=2",
      "+test=strobe +seed=3",
      "+test=dividers +seed=4",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=6",
      "+test=min_resets +seed=7",
      "+test=reload +seed=8",
      "+test=mixed +seed=9",
      "+test=registers +seed=10",
      "+test=min_resets +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/wfm_model.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/wfm_tile_func.sdc"]},
  "goal": {"figure": "tile_gsps", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
