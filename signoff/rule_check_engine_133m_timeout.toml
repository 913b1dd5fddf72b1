# LINE TIME-OUT ECO, 133.3 MHZ
# The release's patch, synthesized on the kit update at 7.50 ns and placed
# and routed into the grade's routed database (make eco-timeout-133m).
include = "signoff/rule_check_engine_133m.limits.toml"
design = "$design"
patience = 3
# axi_clk is divided from clk outside the block and arrives with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The revised bench at the grade's periods
[vars]
design = "design_133m_timeout.json"

[files]
synth = "build/line-timeout/synth-133m/rule_check_engine.v"
def = "build/line-timeout/tapeout-133m/final/rule_check_engine.def"
gds = "build/line-timeout/tapeout-133m/final/rule_check_engine.gds"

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

# FROZEN DATABASE
# The tape-out database: the line time-out patch, then spare cells and fill.
# The patch adds the new cones and registers and removes the old cones. Ports,
# pins, macros, outline and every other cell's place stay as routed, and the
# clock tree keeps its cells and places. Logic and netlist change with the
# function. The except list names the cells that the patch removed and the
# registers that it added, from the ECO's log, and every cell of the spare
# stage by its prefix: spare flops join the clock tree on new leaf buffers.
# make tapeout-frozen-except writes it.
[frozen]
start = "build/flow-133m/route/route.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the gates of the old cones with their repair buffers, and the new registers and the spare flops join the clock tree"
except = ["clkbuf_timeout_0", "clkbuf_timeout_1", "clkbuf_timeout_2", "clkbuf_timeout_3",
  "fanout18385", "hold17967", "hold17971", "hold17976", "hold17977", "hold17979", "hold17984",
  "hold17985", "hold17987", "hold17988", "hold17989", "hold18002", "hold18004", "hold18007",
  "hold18014", "hold18030", "hold18044", "hold18157", "rebuffer10028", "rebuffer10058",
  "rebuffer10077", "rebuffer10102", "rebuffer11080", "rebuffer17081", "rebuffer6982",
  "rebuffer6983", "rebuffer6984", "rebuffer7313", "rebuffer7316", "rebuffer7356", "rebuffer7481",
  "rebuffer7482", "rebuffer7493", "rebuffer7494", "rebuffer7495", "spare*", "u_pixel_input._130_",
  "u_pixel_input._131_", "u_pixel_input._132_", "u_pixel_input._135_", "u_pixel_input._136_",
  "u_pixel_input._137_", "u_pixel_input._138_", "u_pixel_input._139_", "u_pixel_input._140_",
  "u_pixel_input._142_", "u_pixel_input._143_", "u_pixel_input._144_", "u_pixel_input._145_",
  "u_pixel_input._146_", "u_pixel_input._149_", "u_pixel_input._150_", "u_pixel_input._151_",
  "u_pixel_input._152_", "u_pixel_input._153_", "u_pixel_input._154_", "u_pixel_input._155_",
  "u_pixel_input._156_", "u_pixel_input._158_", "u_pixel_input._159_", "u_pixel_input._160_",
  "u_pixel_input._161_", "u_pixel_input._162_", "u_pixel_input._163_", "u_pixel_input._164_",
  "u_pixel_input._165_", "u_pixel_input._166_", "u_pixel_input._167_", "u_pixel_input._168_",
  "u_pixel_input._169_", "u_pixel_input._170_", "u_pixel_input._171_", "u_pixel_input._180_",
  "u_pixel_input._181_", "u_pixel_input._182_", "u_pixel_input._183_", "u_pixel_input._184_",
  "u_pixel_input._185_", "u_pixel_input._187_", "u_pixel_input._189_", "u_pixel_input._191_",
  "u_pixel_input._193_", "u_pixel_input._194_", "u_pixel_input._195_", "u_pixel_input._196_",
  "u_pixel_input._197_", "u_pixel_input._198_", "u_pixel_input._199_", "u_pixel_input._200_",
  "u_pixel_input._202_", "u_pixel_input._203_", "u_pixel_input._210_", "u_pixel_input._211_",
  "u_pixel_input._212_", "u_pixel_input._214_", "u_pixel_input._216_", "u_pixel_input._218_",
  "u_pixel_input._220_", "u_pixel_input._222_", "u_pixel_input._224_", "u_pixel_input._226_",
  "u_pixel_input._227_", "u_pixel_input._228_", "u_pixel_input._229_", "u_pixel_input._230_",
  "u_pixel_input._231_", "u_pixel_input._232_", "u_pixel_input._233_", "u_pixel_input._234_",
  "u_pixel_input._235_", "u_pixel_input._236_", "u_pixel_input._237_", "u_pixel_input._238_",
  "u_pixel_input.frame_timeout[0]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[10]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[11]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[1]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[2]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[3]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[4]$_DFFE_PP1P_", "u_pixel_input.frame_timeout[5]$_DFFE_PP1P_",
  "u_pixel_input.frame_timeout[6]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[7]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[8]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[9]$_DFFE_PP1P_",
  "u_pixel_input.period_last$_DFF_PP0_", "u_pixel_input.period_open$_DFF_PP1_",
  "u_pixel_input.since_mark[10]$_DFFE_PP1P_", "u_pixel_input.since_mark[11]$_DFFE_PP1P_",
  "u_pixel_input.since_mark[12]$_DFFE_PP1P_", "u_register_file._2047_", "u_register_file._2049_",
  "u_register_file._2051_", "u_register_file._2055_", "u_register_file._2056_",
  "u_register_file._2059_", "u_register_file._2062_", "u_register_file._2064_",
  "u_register_file._2066_", "u_register_file._2067_", "u_register_file._2068_",
  "u_register_file._2069_", "u_register_file._2074_", "u_register_file._2075_",
  "u_register_file._2076_", "u_register_file._2077_", "u_register_file._2082_",
  "u_register_file._2083_", "u_register_file._2084_", "u_register_file._2086_",
  "u_register_file._2087_", "u_register_file._2093_", "u_register_file._2095_",
  "u_register_file._2099_", "u_register_file._2100_", "u_register_file._2102_",
  "u_register_file._2103_", "u_register_file._2104_", "u_register_file._2105_",
  "u_register_file._2106_", "u_register_file._2111_", "u_register_file._2113_",
  "u_register_file._2122_", "u_register_file._2123_", "u_register_file._2129_",
  "u_register_file._2130_", "u_register_file._2131_", "u_register_file._2132_",
  "u_register_file._2133_", "u_register_file._2134_", "u_register_file._2136_",
  "u_register_file._2137_", "u_register_file._2138_", "u_register_file._2144_",
  "u_register_file._2145_", "u_register_file._2146_", "u_register_file._2147_",
  "u_register_file._2148_", "u_register_file._2149_", "u_register_file._2160_",
  "u_register_file._2161_", "u_register_file._2162_", "u_register_file._2168_",
  "u_register_file._2169_", "u_register_file._2170_", "u_register_file._2171_",
  "u_register_file._2174_", "u_register_file._2175_", "u_register_file._2177_",
  "u_register_file._2178_", "u_register_file._2181_", "u_register_file._2185_",
  "u_register_file._2186_", "u_register_file._2187_", "u_register_file._2189_",
  "u_register_file._2192_", "u_register_file._2196_", "u_register_file._2197_",
  "u_register_file._2198_", "u_register_file._2199_", "u_register_file._2200_",
  "u_register_file._2201_", "u_register_file._2202_", "u_register_file._2208_",
  "u_register_file._2209_", "u_register_file._2210_", "u_register_file._2211_",
  "u_register_file._2213_", "u_register_file._2215_", "u_register_file._2216_",
  "u_register_file._2220_", "u_register_file._2222_", "u_register_file._2223_",
  "u_register_file._2227_", "u_register_file._2229_", "u_register_file._2232_",
  "u_register_file._2234_", "u_register_file._2236_", "u_register_file._2238_",
  "u_register_file._2241_", "u_register_file._2242_", "u_register_file._2245_",
  "u_register_file.line_timeout[0]$_DFFE_PP_", "u_register_file.line_timeout[10]$_DFFE_PP_",
  "u_register_file.line_timeout[11]$_DFFE_PP_", "u_register_file.line_timeout[1]$_DFFE_PP_",
  "u_register_file.line_timeout[2]$_DFFE_PP_", "u_register_file.line_timeout[3]$_DFFE_PP_",
  "u_register_file.line_timeout[4]$_DFFE_PP_", "u_register_file.line_timeout[5]$_DFFE_PP_",
  "u_register_file.line_timeout[6]$_DFFE_PP_", "u_register_file.line_timeout[7]$_DFFE_PP_",
  "u_register_file.line_timeout[8]$_DFFE_PP_", "u_register_file.line_timeout[9]$_DFFE_PP_"
]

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

# DENSITY
# The kit's density rules stay off here for one reason only: TopMetal2
# belongs to the chip, and its global density rule (TM2.c) fails on any
# block. Run density-2 has them on for this database, with its own
# configuration (signoff/rule_check_engine_133m_timeout_density.toml).

# ECO TARGETS
# Every mode meets the grade's timing at the updated capacitance. The patch
# costs at most 1% of the start's cell area (921,198 um2), and the spare
# stage at most 100,000 um2 more, its budget in the plan of the tape-out
# databases.
[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0

[[goal]]
figure = "cell_area_um2"
max = 1030409
