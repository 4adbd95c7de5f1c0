include = ["signoff/csum16.limits.toml", "signoff/csum16_sources.toml", "build/csum16/eco/flow/reports/frozen.toml"]
name = "csum16-eco"
design = "eco/csum16_design.json"

[vars]
base = "build/csum16/flow"
# The four sticky UNDERRUN flags of the ECO, one for each carrier, are the only registers that the
# revision adds. Its identification value comes from moving the readers of two tie-driven bits. They join existing clock leaves, so they are the only new sinks that the clock tree
# may gain. The ECO stage fails where the registers that it added differ from these.
new_registers = [
    "u_csum.u_regs.underrun_flags[0]$_DFFE_PP0P_",
    "u_csum.u_regs.underrun_flags[1]$_DFFE_PP0P_",
    "u_csum.u_regs.underrun_flags[2]$_DFFE_PP0P_",
    "u_csum.u_regs.underrun_flags[3]$_DFFE_PP0P_",
]

[files]
synth = "build/csum16/eco/synth/csum16.v"
def = "build/csum16/eco/flow/final/csum16.def"
gds = "build/csum16/eco/flow/final/csum16.gds"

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
from = ["u_csum.u_regs.ack", "u_csum.u_regs.core_ready", "u_csum.u_ring.req"]
reason = "request, acknowledge and core-ready flag of the register crossing, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csum.u_regs.rdata", "u_csum.u_regs.status"]
to = ["u_csum.u_ring.result_data", "u_csum.u_ring.result_code"]
reason = "held result of a register access, taken by the ring node once the synchronized acknowledge rises and unchanged until the request falls"

[[crossing]]
scheme = "qualified"
from = ["u_csum.u_ring.write", "u_csum.u_ring.wdata", "u_csum.u_ring.address"]
to = ["u_csum.u_regs.held_write", "u_csum.u_regs.held_wdata", "u_csum.u_regs.held_address"]
reason = "held register request, taken by the core once the synchronized request rises and unchanged until the acknowledge falls"

# power and drop over the workload's steady state, as for the base
[power]
from_ns = 1265000
to_ns = 1515000

# The revision starts from the routed base, whose DEF $base/final/csum16.def is. The clock tree
# keeps its cells and places and gains only the new registers above as sinks, and no base cell
# moves. Sign-off refuses an except list that two files set, and the removed cells follow from the
# base database and the patch, so the list stands in build/csum16/eco/flow/reports/frozen.toml, which the
# ECO stage writes: the registers above, then the base cells that its edits left without loads.
[frozen]
start = "$base/final/csum16.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "new flops join existing clock leaves and scan chains, and base cells left without loads by the ECO are swept"

# cells added, removed, resized and moved together
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 250
