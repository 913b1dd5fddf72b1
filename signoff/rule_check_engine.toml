include = "signoff/rule_check_engine.limits.toml"
design = "design.json"
patience = 3
# axi_clk is divided from clk outside the block and arrives with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow/synth/rule_check_engine.v"
def = "build/flow/final/rule_check_engine.def"
gds = "build/flow/final/rule_check_engine.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rule_check_engine.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rule_check_engine.sdc"]
vars = { MODE = "shift" }

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls the flop resets from the port"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis, by location after global placement"
