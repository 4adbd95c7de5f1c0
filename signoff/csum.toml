include = "signoff/csum.limits.toml"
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
reason = "asynchronous resets, released through their own reset synchronizers"
