{
  "top": "foil",
  "files": [
    "rtl/foil.v",
    "rtl/foil_axi_regs.v",
    "rtl/foil_bank.v",
    "rtl/foil_bank_fifo.v",
    "build/eco/rtl/foil_bank_lane.v",
    "rtl/foil_clock_gate.v",
    "rtl/foil_core_regs.v",
    "rtl/foil_find_first.v",
    "rtl/foil_find_two.v",
    "rtl/foil_intake.v",
    "rtl/foil_lock_table.v",
    "rtl/foil_reset_sync.v",
    "rtl/foil_round_robin.v",
    "rtl/foil_sram_1r1w_32x46.v",
    "rtl/foil_sram_1r1w_64x64.v",
    "rtl/foil_sram_sp_128x64.v",
    "rtl/foil_tag.v",
    "rtl/foil_tag_grant_fifo.v",
    "rtl/foil_tag_grant_queue.v",
    "rtl/foil_tag_unlock_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_axi",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "foil_tb",
    "files": [
      "model/foil_model_pkg.sv",
      "tb/foil_tb.sv",
      "macros/fakeram7_128x64.v",
      "macros/fakeregfile_32x46.v",
      "macros/fakeregfile_64x64.v"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +seed=1 +stepping=1",
      "+test=workload +seed=2 +stepping=1",
      "+test=chains +seed=3 +stepping=1",
      "+test=stalls +seed=4 +stepping=1",
      "+test=tablefull +seed=5 +stepping=1",
      "+test=stale +seed=6 +stepping=1",
      "+test=axi +seed=7 +stepping=1",
      "+test=resets +seed=8 +stepping=1",
      "+test=resets_cross +seed=9 +stepping=1",
      "+test=directed +seed=10 +stepping=1",
      "+test=random +seed=11 +stepping=1",
      "+test=arrival_grant +seed=13 +stepping=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/foil_model_pkg.sv",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64",
    "fakeram7_128x64",
    "foil_bank",
    "foil_tag"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foil/config.mk",
    "sdc": [
      "constraints/foil.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
