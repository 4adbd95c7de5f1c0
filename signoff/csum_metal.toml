include = ["signoff/csum.limits.toml", "signoff/csum_sources.toml"]
name = "csum-metal"
design = "eco/metal_design.json"

[files]
synth = "build/metal/synth/csum.v"
def = "build/metal/flow/final/csum.def"
gds = "build/metal/flow/final/csum.gds"

[[mode]]
name = "func"
sdc = ["constraints/csum_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/csum_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each reaching only the reset synchronizer of its own clock, which releases it"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack", "u_regs.core_ready", "u_ring.req"]
reason = "request, acknowledge and core-ready flag of the register crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata", "u_regs.status"]
to = ["u_ring.result_data", "u_ring.result_code"]
reason = "held result of a register access, taken by the ring node once the synchronized acknowledge rises and unchanged until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_ring.write", "u_ring.wdata", "u_ring.address"]
to = ["u_regs.held_write", "u_regs.held_wdata", "u_regs.held_address"]
reason = "held register request, taken by the core once the synchronized request rises and unchanged until the acknowledge falls"

# power and drop over the workload's steady state, as for the base
[power]
from_ns = 1265000
to_ns = 1515000

# The revision starts from the ECO revision's final layout and changes only wires and vias. Its
# edits use spare cells that the base placed, so every cell, fill included, keeps its master and place.
[frozen]
start = "build/eco/flow/final/csum.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]

# cells added, removed, resized and moved together
[[goal]]
figure = "metal_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
