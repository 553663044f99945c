include = "signoff/tisdale_trk.limits.toml"
design = "design.json"

# Give every tool three times its usual time, for 91,000 cells and seven SRAMs
patience = 3

[vars]
build = "build/tisdale_trk"
stage = "6_final"

[files]
synth = "$build/1_synth.v"
odb = "$build/$stage.odb"
gds = "$build/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The platform's 256x64 Liberty limits A_DOUT to 6.4e-14 pF, so both SRAMs take the kit's own views.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Leave the kit's extra rules to the release, as the tool does there above 10,000 cells
# With them, the rule decks ran for over 90 minutes on this die.
[decks]
extra_rules = false

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through trk_reset_sync in each domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.sync"]
modes = ["func"]
reason = "the synchronized core reset, asserted at once in the ring domain and released through trk_reset_sync there"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses every reset synchronizer, so the tester drives the reset pins directly"

# Register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.request_n", "u_cfg_cdc.ack_n"]
reason = "four-phase request and acknowledge of the register ring transfer, each through trk_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.r_we", "u_ring_node.r_addr", "u_ring_node.r_wdata"]
to = ["u_cfg_cdc.cfg_we", "u_cfg_cdc.cfg_addr", "u_cfg_cdc.cfg_wdata"]
reason = "ring transfer fields, held by the ring node until the acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.read_data"]
to = ["u_cfg_cdc.r_rdata"]
reason = "read result, held by the core side and taken on the synchronized acknowledge"

# Scan ports come from the RTL, and the flow connects them when it replaces and stitches the flip-flops
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and chains are added after synthesis, and the fine clock gates take scan_en then"
