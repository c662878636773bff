{
  "top": "tinian_ptw",
  "files": [
    "rtl/ptw_pkg.sv",
    "rtl/ptw_sync.sv",
    "rtl/ptw_reset_sync.sv",
    "rtl/ptw_clock_gate.sv",
    "rtl/ptw_sram_256x128.sv",
    "rtl/ptw_sram_128x64.sv",
    "rtl/ptw_sram_64x256.sv",
    "rtl/ptw_ecc.sv",
    "rtl/ptw_req_port.sv",
    "rtl/ptw_lookup.sv",
    "rtl/ptw_dir_bank.sv",
    "rtl/ptw_inval.sv",
    "rtl/ptw_config.sv",
    "rtl/ptw_slots.sv",
    "rtl/ptw_request_copy.sv",
    "rtl/ptw_slot_state.sv",
    "rtl/ptw_walk.sv",
    "rtl/ptw_mem_port.sv",
    "rtl/ptw_line_buffer.sv",
    "rtl/ptw_rsp_port.sv",
    "rtl/ptw_id_cells.sv",
    "rtl/ptw_tap.sv",
    "rtl/ptw_mbist.sv",
    "rtl/tinian_ptw.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "tck", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tinian_ptw_tb",
    "files": [
      "tests/models/fakeram_256x128.sv",
      "tests/models/fakeram7_128x64.sv",
      "tests/models/fakeram7_64x256.sv",
      "tb/ptw_ref_pkg.sv",
      "tb/tinian_ptw_tb.sv"
    ],
    "inc": ["tb"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=walks",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=races",
      "+test=config",
      "+test=directory",
      "+test=resets +seed=3",
      "+test=bist",
      "+test=bist_fault +sram_fault=g_bank[2].u_bank.g_way[1] +bist_expect=11",
      "+test=sustained",
      "+test=virus",
      "+test=slots"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/ptw_ref_pkg.sv",
  "macros": ["fakeram_256x128", "fakeram7_128x64", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "walk_slot_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
