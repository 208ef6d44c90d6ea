{
  "top": "foil_bank",
  "files": [
    "build/eco/rtl/foil_bank.v",
    "build/eco/rtl/foil_bank_lane.v",
    "build/eco/rtl/foil_bank_fifo.v",
    "build/eco/rtl/foil_lock_table.v",
    "build/eco/rtl/foil_find_first.v",
    "build/eco/rtl/foil_find_two.v",
    "build/eco/rtl/foil_clock_gate.v",
    "build/eco/rtl/foil_sram_1r1w_32x46.v",
    "build/eco/rtl/foil_sram_1r1w_64x64.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "foil_tb",
    "files": [
      "rtl/foil.v",
      "rtl/foil_intake.v",
      "rtl/foil_axi_regs.v",
      "rtl/foil_core_regs.v",
      "rtl/foil_reset_sync.v",
      "rtl/foil_round_robin.v",
      "rtl/foil_tag.v",
      "rtl/foil_tag_grant_fifo.v",
      "rtl/foil_tag_grant_queue.v",
      "rtl/foil_tag_unlock_port.v",
      "rtl/foil_sram_sp_128x64.v",
      "model/foil_model_pkg.sv",
      "tb/foil_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload +stepping=1",
      "+test=chains +stepping=1",
      "+test=stalls +stepping=1",
      "+test=tablefull +stepping=1",
      "+test=stale +stepping=1",
      "+test=axi +stepping=1",
      "+test=resets +stepping=1",
      "+test=resets_cross +stepping=1",
      "+test=directed +stepping=1",
      "+test=random +stepping=1",
      "+test=arrival_grant +seed=13 +stepping=1",
      "+test=eco_wait_queue_full +seed=14 +stepping=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/foil_bank/config.mk",
    "sdc": [
      "constraints/foil_bank.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
