include = ["signoff/csum16.limits.toml", "signoff/csum16_sources.toml"]
design = "designs/csum16.json"

[files]
synth = "build/csum16/synth/csum16.v"
def = "build/csum16/flow/final/csum16.def"
gds = "build/csum16/flow/final/csum16.gds"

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

# The workload spends its first 0.72 ms configuring the block before the first strobe, so
# power and drop are taken over its steady state, chips 2,048 to 3,071, when every channel runs.
[power]
from_ns = 1265000
to_ns = 1515000
