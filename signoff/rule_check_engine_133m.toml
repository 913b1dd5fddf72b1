# 133.3 MHZ GRADE
# The same RTL at 7.50 ns, built on the kit update from synthesis on
# (make grade-133m-gds).
include = "signoff/rule_check_engine_133m.limits.toml"
design = "design_133m.json"
patience = 3
# axi_clk is divided from clk outside the block and arrives with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/flow-133m/synth/rule_check_engine.v"
def = "build/flow-133m/final/rule_check_engine.def"
gds = "build/flow-133m/final/rule_check_engine.gds"

# CORNERS AT THE UPDATED CAPACITANCE
# The grade is built on the kit update. Its extraction rules, written by make
# eco_kit from the installed kit: 12% more capacitance per unit length on
# Metal1 to Metal5, and copies at the maximum and minimum RC with which the
# corners are timed.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"
rcx = "build/eco/kit/rcx_patterns_max.rules"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"
rcx = "build/eco/kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"
rcx = "build/eco/kit/rcx_patterns_min.rules"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rule_check_engine.sdc"]
vars = { MODE = "func", SIGNOFF_GRADE = "133m" }

[[mode]]
name = "shift"
sdc = ["constraints/rule_check_engine.sdc"]
vars = { MODE = "shift", SIGNOFF_GRADE = "133m" }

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI4-Lite response is OKAY, so both response codes are tied to zero"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file treats every access alike, whatever its protection attributes"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wstrb[2]"]
reason = "no register has a field in write-data bits 12 to 30; bit 31 is the counter clear of CLEAR"
