{
  "top": "csum",
  "files": [
    "rtl/csum_pkg.sv",
    "rtl/csum_sync.sv",
    "rtl/csum_reset_sync.sv",
    "rtl/csum_clock_gate.sv",
    "rtl/csum_sram_64x64.sv",
    "rtl/csum_sram_512x64.sv",
    "rtl/csum_timing.sv",
    "rtl/csum_input.sv",
    "rtl/csum_sched_mod10.sv",
    "rtl/csum_sched_grant.sv",
    "rtl/csum_sched_refill.sv",
    "rtl/csum_sched_access.sv",
    "rtl/csum_scheduler.sv",
    "rtl/csum_lane.sv",
    "rtl/csum_lane_pair.sv",
    "rtl/csum_tree.sv",
    "rtl/csum_trees.sv",
    "rtl/csum_accumulators.sv",
    "rtl/csum_scrambler.sv",
    "rtl/csum_output.sv",
    "rtl/csum_ring_node.sv",
    "rtl/csum_id_ties.sv",
    "rtl/csum_registers.sv",
    "rtl/csum_bist.sv",
    "rtl/csum.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.68,
      "target_ns": 8.68
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csum_tb",
    "files": [
      "tb/csum_ring_master.sv",
      "tb/csum_symbol_driver.sv",
      "tb/csum_chip_monitor.sv",
      "tb/csum_bist_driver.sv",
      "tb/csum_reference.sv",
      "tb/csum_constant_traffic.sv",
      "tb/csum_case_player.sv",
      "tb/csum_ring_test.sv",
      "tb/csum_reset_test.sv",
      "tb/csum_bist_test.sv",
      "tb/csum_realign_test.sv",
      "tb/csum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=7",
      "+test=sttd_sf512 +then=swaps",
      "+test=underrun",
      "+test=random1",
      "+test=sf4_full +then=sf4_takes",
      "+test=sf4_port_packed +then=sf4_port_spread",
      "+test=realign +seed=3",
      "+test=resets +seed=5",
      "+test=ring +seed=11",
      "+test=bist +seed=13 +bist_phase=3",
      "+test=carrier +then=resume"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csum_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/csum_func.sdc"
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
