{
  "top": "reasm",
  "files": [
    "rtl/reasm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reasm_cellbuf.sv",
    "rtl/reasm_cellmgr.sv",
    "rtl/reasm_cellmgr_arbiter.sv",
    "rtl/reasm_cellmgr_free.sv",
    "rtl/reasm_cellmgr_link_queue.sv",
    "rtl/reasm_cellmgr_walk.sv",
    "rtl/reasm_engine.sv",
    "rtl/reasm_gather.sv",
    "rtl/reasm_gather_chain_high.sv",
    "rtl/reasm_gather_chain_low.sv",
    "rtl/reasm_gather_egress.sv",
    "rtl/reasm_gather_queue.sv",
    "rtl/reasm_ingress.sv",
    "rtl/reasm_ingress_fifo.sv",
    "rtl/reasm_lookup.sv",
    "rtl/reasm_lookup_hash.sv",
    "rtl/reasm_lookup_queue.sv",
    "rtl/reasm_lookup_ways.sv",
    "rtl/reasm_regs.sv",
    "rtl/reasm_regs_access.sv",
    "rtl/reasm_regs_ageing.sv",
    "rtl/reasm_regs_counters.sv",
    "rtl/reasm_regs_port.sv",
    "rtl/reasm_resets.sv",
    "rtl/reasm_update.sv",
    "rtl/reasm_update_fifo.sv",
    "rtl/reasm_update_reclaim_queue.sv",
    "rtl/reasm_update_splice_queue.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_2p.sv",
    "rtl/sram_cell.sv",
    "rtl/sram_key_addr.sv",
    "rtl/sram_key_tag.sv",
    "rtl/sram_ref.sv",
    "rtl/sync_2ff.sv",
    "rtl/reasm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "reasm_tb",
    "files": [
      "tb/reasm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=drops",
      "+test=long",
      "+test=context",
      "+test=spacing",
      "+test=full",
      "+test=egress +seed=1",
      "+test=egress +seed=3",
      "+test=mixed +seed=4",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=resets +seed=5",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/reasm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/reasm_func.sdc"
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
