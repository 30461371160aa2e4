include = "signoff/vardar_azc.limits.toml"
design = "design.json"

[files]
synth = "build/vardar_azc/synth.v"
odb = "build/vardar_azc/final.odb"
gds = "build/vardar_azc/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "azc_engine"
lef = "build/azc_engine/azc_engine.lef"
gds = "build/azc_engine/final.gds"
lib = { slow = "build/azc_engine/azc_engine_slow.lib", typical = "build/azc_engine/azc_engine_typ.lib", fast = "build/azc_engine/azc_engine_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/vardar_azc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vardar_azc.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in at the floorplan and stitched into eleven chains after global placement"

# RESETS AND CROSSINGS
# Each PLACEHOLDER name stands for the register that drives the crossing net of the same name in
# the top RTL, and matches nothing until the netlist names are filled in.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through azc_reset_sync on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizer, so the tester drives the core reset directly during shift"

[[crossing]]
scheme = "synchroniser"
from = ["PLACEHOLDER_request_level"]
stages = 2
reason = "request level from the AHB slave on hclk, synchronized on clk"

[[crossing]]
scheme = "qualified"
from = ["PLACEHOLDER_request_word", "PLACEHOLDER_request_write", "PLACEHOLDER_request_data"]
reason = "word address, direction and write data are held on hclk from the request until its acknowledge, and captured on clk after the synchronized request"

[[crossing]]
scheme = "synchroniser"
from = ["PLACEHOLDER_acknowledge_level"]
stages = 2
reason = "acknowledge level from the core on clk, synchronized on hclk"

[[crossing]]
scheme = "qualified"
from = ["PLACEHOLDER_response_data", "PLACEHOLDER_response_error"]
reason = "read data and outcome are held on clk from the acknowledge until the next request, and taken on hclk after the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["PLACEHOLDER_core_ready"]
stages = 2
reason = "core-ready flag on clk, cleared by the core reset and synchronized on hclk"

[[crossing]]
scheme = "synchroniser"
from = ["PLACEHOLDER_core_irq"]
stages = 2
reason = "interrupt level from the core on clk, synchronized on hclk to drive irq"
