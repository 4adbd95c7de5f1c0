rtl/csum_pkg.sv
rtl/csum_sync.sv
rtl/csum_reset_sync.sv
rtl/csum_clock_gate.sv
rtl/csum_sram_64x64.sv
rtl/csum_sram_512x64.sv
rtl/csum_timing.sv
rtl/csum_input.sv
rtl/csum_sched_mod10.sv
rtl/csum_sched_grant.sv
rtl/csum_sched_refill.sv
rtl/csum_sched_access.sv
rtl/csum_scheduler.sv
rtl/csum_lane.sv
rtl/csum_lane_pair.sv
rtl/csum_tree.sv
rtl/csum_trees.sv
rtl/csum_accumulators.sv
rtl/csum_scrambler.sv
rtl/csum_output.sv
rtl/csum_ring_node.sv
rtl/csum_id_ties.sv
rtl/csum_registers.sv
rtl/csum_bist.sv
rtl/csum.sv
rtl/csum16.sv
