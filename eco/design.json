{
  "top": "csum",
  "files": [
    "build/eco/src/rtl/csum_pkg.sv",
    "build/eco/src/rtl/csum_sync.sv",
    "build/eco/src/rtl/csum_reset_sync.sv",
    "build/eco/src/rtl/csum_clock_gate.sv",
    "build/eco/src/rtl/csum_sram_64x64.sv",
    "build/eco/src/rtl/csum_sram_512x64.sv",
    "build/eco/src/rtl/csum_timing.sv",
    "build/eco/src/rtl/csum_input.sv",
    "build/eco/src/rtl/csum_sched_mod10.sv",
    "build/eco/src/rtl/csum_sched_grant.sv",
    "build/eco/src/rtl/csum_sched_refill.sv",
    "build/eco/src/rtl/csum_sched_access.sv",
    "build/eco/src/rtl/csum_scheduler.sv",
    "build/eco/src/rtl/csum_lane.sv",
    "build/eco/src/rtl/csum_lane_pair.sv",
    "build/eco/src/rtl/csum_tree.sv",
    "build/eco/src/rtl/csum_trees.sv",
    "build/eco/src/rtl/csum_accumulators.sv",
    "build/eco/src/rtl/csum_scrambler.sv",
    "build/eco/src/rtl/csum_output.sv",
    "build/eco/src/rtl/csum_ring_node.sv",
    "build/eco/src/rtl/csum_id_ties.sv",
    "build/eco/src/rtl/csum_registers.sv",
    "build/eco/src/rtl/csum_bist.sv",
    "build/eco/src/rtl/csum.sv"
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
      "build/eco/src/tb/csum_ring_master.sv",
      "build/eco/src/tb/csum_symbol_driver.sv",
      "build/eco/src/tb/csum_chip_monitor.sv",
      "build/eco/src/tb/csum_bist_driver.sv",
      "build/eco/src/tb/csum_reference.sv",
      "build/eco/src/tb/csum_constant_traffic.sv",
      "build/eco/src/tb/csum_case_player.sv",
      "build/eco/src/tb/csum_ring_test.sv",
      "build/eco/src/tb/csum_reset_test.sv",
      "build/eco/src/tb/csum_bist_test.sv",
      "build/eco/src/tb/csum_realign_test.sv",
      "build/eco/src/tb/csum_flag_test.sv",
      "build/eco/src/tb/csum_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sttd_sf512 +then=swaps",
      "+test=underrun",
      "+test=underrun_flags",
      "+test=random1",
      "+test=sf4_full +then=sf4_takes",
      "+test=sf4_port_packed +then=sf4_port_spread",
      "+test=realign +seed=3",
      "+test=resets +seed=5",
      "+test=ring +seed=11",
      "+test=bist +seed=13 +bist_phase=3",
      "+test=flags +seed=21"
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
    "config": "flow/eco.mk",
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
