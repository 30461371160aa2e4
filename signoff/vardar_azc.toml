include = "signoff/vardar_azc.limits.toml"
design = "design.json"

# An ECO is timed on the extraction of the routed database: -D stage=route.
[vars]
stage = "final"

[files]
synth = "build/vardar_azc/synth.v"
odb = "build/vardar_azc/$stage.odb"
gds = "build/vardar_azc/final.gds"

# The kit's extra DRC rules are left out at the top, as a release leaves them out above 10,000 cells:
# on the flat 9.7 mm2 GDS one of their runs did not end in 180 minutes (run T4). The engine's own
# sign-off runs them on the engine's GDS; the main rules run here on the whole top.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "azc_engine"
lef = "build/azc_engine/views/azc_engine.lef"
gds = "build/azc_engine/final.gds"
lib = { slow = "build/azc_engine/views/azc_engine_slow.lib", typical = "build/azc_engine/views/azc_engine_typ.lib", fast = "build/azc_engine/views/azc_engine_fast.lib" }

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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]", "haddr[18]", "haddr[19]",
         "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]", "haddr[24]", "haddr[25]", "haddr[26]",
         "haddr[27]", "haddr[28]", "haddr[29]", "haddr[30]", "haddr[31]"]
reason = "an AHB-Lite slave that ignores burst type and protection, and the fabric decodes the upper address into hsel"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "IDLE and BUSY get the same zero-wait OKAY, so the slave reads only htrans[1]"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, asserted at once and released through u_core_reset_sync on clk"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the core reset synchronizer, so the tester drives the core reset directly during shift"

# HCLK TO CLK
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_level*"]
to = ["u_core_regs.u_request_sync.first_stage*"]
stages = 2
reason = "request level of the four-phase handshake, synchronized on clk"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_word*", "u_ahb_slave.request_write*", "u_ahb_slave.request_data*"]
to = ["u_core_regs.word*", "u_core_regs.write*", "u_core_regs.table_data*"]
gated_by = ["u_core_regs.u_capture_gate*"]
reason = "word address, direction and write data are held on hclk from the rise of the request until it falls, and captured on clk through the clock gate that the synchronized request opens"

# CLK TO HCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.acknowledge_level*"]
to = ["u_ahb_slave.u_acknowledge_sync.first_stage*"]
stages = 2
reason = "acknowledge level of the four-phase handshake, synchronized on hclk"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.response_data*", "u_core_regs.response_error*"]
to = ["u_ahb_slave.hrdata*", "u_ahb_slave.state*"]
gated_by = ["u_ahb_slave.acknowledge_seen"]
reason = "read data and outcome are held on clk while the acknowledge is high, and taken on hclk only in the wait state under the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_ready*"]
to = ["u_ahb_slave.u_core_ready_sync.first_stage*"]
stages = 2
reason = "core-ready flag, cleared by the core reset and synchronized on hclk by a synchronizer that the AHB reset alone clears"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_irq*"]
to = ["u_ahb_slave.u_irq_sync.first_stage*"]
stages = 2
reason = "interrupt level, synchronized on hclk before the irq register"
