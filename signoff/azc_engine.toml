include = "signoff/azc_engine.limits.toml"
design = "designs/azc_engine.json"

# The ECO is timed on the extraction of the routed database: -D stage=route.
[vars]
stage = "final"

[files]
synth = "build/azc_engine/synth.v"
odb = "build/azc_engine/$stage.odb"
gds = "build/azc_engine/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/azc_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azc_engine.sdc"]

# The engine keeps 3.5 ns of each clk cycle and the top has the rest.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 36.5]
output_ns = [0.0, 36.5]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into two chains after global placement"
