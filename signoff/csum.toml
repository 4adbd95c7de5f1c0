include = ["signoff/csum.limits.toml", "signoff/csum_sources.toml"]
design = "design.json"

[files]
synth = "build/synth/csum.v"
def = "build/flow/final/csum.def"
gds = "build/flow/final/csum.gds"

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

# The workload spends its first 0.72 ms configuring the block before the first strobe, so
# power and drop are taken over its steady state, chips 2,048 to 3,071, when every channel runs.
[power]
from_ns = 1265000
to_ns = 1515000
