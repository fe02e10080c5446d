include = "signoff/ctp_quad.limits.toml"
design = "designs/ctp_quad.json"

[files]
synth = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/base/1_2_yosys.v"
odb = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/base/6_final.odb"
gds = "build/ctp_quad/results/ihp-sg13g2/ctp_quad/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ctp_quad.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ctp_quad.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# PORT BUDGETS
# Written from the floorplan: the links pass only the top's north-edge input buffers, the
# south ports meet station registers in the band right under the partition.
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset from the top asserts asynchronously and is released by the partition's own synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In shift mode test_mode bypasses the partition's reset synchronizer, so rst_n drives every register's reset directly. The tester holds it inactive while shifting, and scan shift never relies on a reset edge."

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"
