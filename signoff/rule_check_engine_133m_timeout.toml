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
except = ["clkbuf_timeout_0", "clkbuf_timeout_1", "clkbuf_timeout_2", "fanout14501", "fanout14502",
  "fanout14503", "fanout18343", "fanout18344", "fanout18347", "fanout18367", "fanout18385",
  "fanout18540", "fanout18541", "fanout18599", "fanout18600", "hold17967", "hold17971",
  "hold17976", "hold17977", "hold17979", "hold17984", "hold17985", "hold17987", "hold17988",
  "hold17989", "hold18002", "hold18004", "hold18007", "hold18014", "hold18030", "hold18044",
  "hold18157", "rebuffer10028", "rebuffer10058", "rebuffer10077", "rebuffer10102", "rebuffer10192",
  "rebuffer10193", "rebuffer10223", "rebuffer11071", "rebuffer11073", "rebuffer11080",
  "rebuffer11084", "rebuffer11085", "rebuffer11086", "rebuffer11109", "rebuffer11110",
  "rebuffer11111", "rebuffer11317", "rebuffer11350", "rebuffer11360", "rebuffer11361",
  "rebuffer11365", "rebuffer11367", "rebuffer11565", "rebuffer17081", "rebuffer18771",
  "rebuffer18821", "rebuffer18828", "rebuffer18986", "rebuffer5875", "rebuffer6982",
  "rebuffer6983", "rebuffer6984", "rebuffer7313", "rebuffer7316", "rebuffer7317", "rebuffer7356",
  "rebuffer7481", "rebuffer7482", "rebuffer7493", "rebuffer7494", "rebuffer7495", "rebuffer8121",
  "rebuffer8139", "rebuffer8143", "rebuffer8254", "spare*",
  "u_connectivity_tracker.row_at_limit$_DFF_PP0_",
  "u_connectivity_tracker.row_past_limit$_DFFE_PP0P_",
  "u_connectivity_tracker.u_statistics._1534_", "u_connectivity_tracker.u_statistics._1546_",
  "u_connectivity_tracker.u_statistics._1547_", "u_connectivity_tracker.u_statistics._1549_",
  "u_connectivity_tracker.u_statistics._1550_", "u_connectivity_tracker.u_statistics._1551_",
  "u_connectivity_tracker.u_statistics._1552_", "u_connectivity_tracker.u_statistics._1553_",
  "u_connectivity_tracker.u_statistics._1554_", "u_connectivity_tracker.u_statistics._1555_",
  "u_connectivity_tracker.u_statistics._1556_", "u_connectivity_tracker.u_statistics._1557_",
  "u_connectivity_tracker.u_statistics._1558_", "u_connectivity_tracker.u_statistics._1561_",
  "u_connectivity_tracker.u_statistics._1562_", "u_connectivity_tracker.u_statistics._1563_",
  "u_connectivity_tracker.u_statistics._1564_", "u_connectivity_tracker.u_statistics._1568_",
  "u_connectivity_tracker.u_statistics._1569_", "u_connectivity_tracker.u_statistics._1575_",
  "u_connectivity_tracker.u_statistics._1576_", "u_connectivity_tracker.u_statistics._1577_",
  "u_connectivity_tracker.u_statistics._1578_", "u_connectivity_tracker.u_statistics._1584_",
  "u_connectivity_tracker.u_statistics._1585_", "u_connectivity_tracker.u_statistics._1586_",
  "u_connectivity_tracker.u_statistics._1588_", "u_connectivity_tracker.u_statistics._1597_",
  "u_connectivity_tracker.u_statistics._1598_", "u_connectivity_tracker.u_statistics._1599_",
  "u_connectivity_tracker.u_statistics._1605_", "u_connectivity_tracker.u_statistics._1638_",
  "u_connectivity_tracker.u_statistics._1654_", "u_connectivity_tracker.u_statistics._1655_",
  "u_connectivity_tracker.u_statistics._1659_", "u_connectivity_tracker.u_statistics._1664_",
  "u_connectivity_tracker.u_statistics._1673_", "u_connectivity_tracker.u_statistics._1677_",
  "u_connectivity_tracker.u_statistics._1913_", "u_connectivity_tracker.u_statistics._1914_",
  "u_connectivity_tracker.u_statistics._1916_", "u_connectivity_tracker.u_statistics._1919_",
  "u_connectivity_tracker.u_statistics._1920_", "u_connectivity_tracker.u_statistics._1922_",
  "u_connectivity_tracker.u_statistics._1923_", "u_connectivity_tracker.u_statistics._1924_",
  "u_connectivity_tracker.u_statistics._1925_", "u_connectivity_tracker.u_statistics._1926_",
  "u_connectivity_tracker.u_statistics._1927_", "u_connectivity_tracker.u_statistics._1928_",
  "u_connectivity_tracker.u_statistics._1929_", "u_connectivity_tracker.u_statistics._1931_",
  "u_connectivity_tracker.u_statistics._1932_", "u_connectivity_tracker.u_statistics._1935_",
  "u_connectivity_tracker.u_statistics._1936_", "u_connectivity_tracker.u_statistics._1937_",
  "u_connectivity_tracker.u_statistics._1938_", "u_connectivity_tracker.u_statistics._1939_",
  "u_connectivity_tracker.u_statistics._1940_", "u_connectivity_tracker.u_statistics._1944_",
  "u_connectivity_tracker.u_statistics._1945_", "u_connectivity_tracker.u_statistics._1946_",
  "u_connectivity_tracker.u_statistics._1947_", "u_connectivity_tracker.u_statistics._1948_",
  "u_connectivity_tracker.u_statistics._1950_", "u_connectivity_tracker.u_statistics._1951_",
  "u_connectivity_tracker.u_statistics._1952_", "u_connectivity_tracker.u_statistics._1953_",
  "u_connectivity_tracker.u_statistics._1954_", "u_connectivity_tracker.u_statistics._1955_",
  "u_connectivity_tracker.u_statistics._1958_", "u_connectivity_tracker.u_statistics._1959_",
  "u_connectivity_tracker.u_statistics._1960_", "u_connectivity_tracker.u_statistics._1961_",
  "u_connectivity_tracker.u_statistics._1963_", "u_connectivity_tracker.u_statistics._1964_",
  "u_connectivity_tracker.u_statistics._1965_", "u_connectivity_tracker.u_statistics._1969_",
  "u_connectivity_tracker.u_statistics._1970_", "u_connectivity_tracker.u_statistics._1971_",
  "u_connectivity_tracker.u_statistics._1972_", "u_connectivity_tracker.u_statistics._1973_",
  "u_connectivity_tracker.u_statistics._1974_", "u_connectivity_tracker.u_statistics._1975_",
  "u_connectivity_tracker.u_statistics._1977_", "u_connectivity_tracker.u_statistics._1978_",
  "u_connectivity_tracker.u_statistics._1979_", "u_connectivity_tracker.u_statistics._1982_",
  "u_connectivity_tracker.u_statistics._2093_", "u_connectivity_tracker.u_statistics._2096_",
  "u_connectivity_tracker.u_statistics._2099_", "u_connectivity_tracker.u_statistics._2132_",
  "u_connectivity_tracker.u_statistics._2133_", "u_connectivity_tracker.u_statistics._2135_",
  "u_connectivity_tracker.u_statistics._2136_", "u_connectivity_tracker.u_statistics._2137_",
  "u_connectivity_tracker.u_statistics._2138_", "u_connectivity_tracker.u_statistics._2140_",
  "u_connectivity_tracker.u_statistics._2141_", "u_connectivity_tracker.u_statistics._2144_",
  "u_connectivity_tracker.u_statistics._2145_", "u_connectivity_tracker.u_statistics._2146_",
  "u_connectivity_tracker.u_statistics._2147_", "u_connectivity_tracker.u_statistics._2148_",
  "u_connectivity_tracker.u_statistics._2149_", "u_connectivity_tracker.u_statistics._2150_",
  "u_connectivity_tracker.u_statistics._2153_", "u_connectivity_tracker.u_statistics._2154_",
  "u_connectivity_tracker.u_statistics._2156_", "u_connectivity_tracker.u_statistics._2157_",
  "u_connectivity_tracker.u_statistics._2158_", "u_connectivity_tracker.u_statistics._2159_",
  "u_connectivity_tracker.u_statistics._2160_", "u_connectivity_tracker.u_statistics._2239_",
  "u_connectivity_tracker.u_statistics._2240_", "u_connectivity_tracker.u_statistics._2241_",
  "u_connectivity_tracker.u_statistics._2242_", "u_connectivity_tracker.u_statistics._2243_",
  "u_connectivity_tracker.u_statistics._2244_", "u_connectivity_tracker.u_statistics._2245_",
  "u_connectivity_tracker.u_statistics._2246_", "u_connectivity_tracker.u_statistics._2247_",
  "u_connectivity_tracker.u_statistics._2248_", "u_connectivity_tracker.u_statistics._2249_",
  "u_connectivity_tracker.u_statistics._2250_", "u_connectivity_tracker.u_statistics._2251_",
  "u_connectivity_tracker.u_statistics._2252_", "u_connectivity_tracker.u_statistics._2253_",
  "u_connectivity_tracker.u_statistics._2254_", "u_connectivity_tracker.u_statistics._2255_",
  "u_connectivity_tracker.u_statistics._2256_", "u_connectivity_tracker.u_statistics._2257_",
  "u_connectivity_tracker.u_statistics._2258_", "u_connectivity_tracker.u_statistics._2259_",
  "u_connectivity_tracker.u_statistics._2314_", "u_connectivity_tracker.u_statistics._2337_",
  "u_connectivity_tracker.u_statistics._2338_", "u_connectivity_tracker.u_statistics._2339_",
  "u_connectivity_tracker.u_statistics._2340_", "u_connectivity_tracker.u_statistics._2341_",
  "u_connectivity_tracker.u_statistics._2342_", "u_connectivity_tracker.u_statistics._2343_",
  "u_connectivity_tracker.u_statistics._2344_", "u_connectivity_tracker.u_statistics._2345_",
  "u_connectivity_tracker.u_statistics._2346_", "u_connectivity_tracker.u_statistics._2347_",
  "u_connectivity_tracker.u_statistics._2348_", "u_connectivity_tracker.u_statistics._2349_",
  "u_connectivity_tracker.u_statistics._2350_", "u_connectivity_tracker.u_statistics._2351_",
  "u_connectivity_tracker.u_statistics._2352_", "u_connectivity_tracker.u_statistics._2353_",
  "u_connectivity_tracker.u_statistics._2354_", "u_connectivity_tracker.u_statistics._2358_",
  "u_connectivity_tracker.u_statistics._2359_", "u_connectivity_tracker.u_statistics._2360_",
  "u_connectivity_tracker.u_statistics._2361_", "u_connectivity_tracker.u_statistics._2362_",
  "u_connectivity_tracker.u_statistics._2433_", "u_connectivity_tracker.u_statistics._2434_",
  "u_connectivity_tracker.u_statistics._2435_", "u_connectivity_tracker.u_statistics._2436_",
  "u_connectivity_tracker.u_statistics._2437_", "u_connectivity_tracker.u_statistics._2438_",
  "u_connectivity_tracker.u_statistics._2440_", "u_connectivity_tracker.u_statistics._2441_",
  "u_connectivity_tracker.u_statistics._2442_", "u_connectivity_tracker.u_statistics._2443_",
  "u_connectivity_tracker.u_statistics._2444_", "u_connectivity_tracker.u_statistics._2445_",
  "u_connectivity_tracker.u_statistics._2446_", "u_connectivity_tracker.u_statistics._2447_",
  "u_connectivity_tracker.u_statistics._2448_", "u_connectivity_tracker.u_statistics._2450_",
  "u_connectivity_tracker.u_statistics._2451_", "u_connectivity_tracker.u_statistics._2452_",
  "u_connectivity_tracker.u_statistics._2453_", "u_connectivity_tracker.u_statistics._2454_",
  "u_connectivity_tracker.u_statistics._2455_", "u_connectivity_tracker.u_statistics._2456_",
  "u_connectivity_tracker.u_statistics._2457_", "u_connectivity_tracker.u_statistics._2498_",
  "u_connectivity_tracker.u_statistics._2527_", "u_connectivity_tracker.u_statistics._2528_",
  "u_connectivity_tracker.u_statistics._2529_", "u_connectivity_tracker.u_statistics._2530_",
  "u_connectivity_tracker.u_statistics._2531_", "u_connectivity_tracker.u_statistics._2532_",
  "u_connectivity_tracker.u_statistics._2533_", "u_connectivity_tracker.u_statistics._2534_",
  "u_connectivity_tracker.u_statistics._2536_", "u_connectivity_tracker.u_statistics._2537_",
  "u_connectivity_tracker.u_statistics._2538_", "u_connectivity_tracker.u_statistics._2539_",
  "u_connectivity_tracker.u_statistics._2540_", "u_connectivity_tracker.u_statistics._2541_",
  "u_connectivity_tracker.u_statistics._2542_", "u_connectivity_tracker.u_statistics._2543_",
  "u_connectivity_tracker.u_statistics._2544_", "u_connectivity_tracker.u_statistics._2545_",
  "u_connectivity_tracker.u_statistics._2548_", "u_connectivity_tracker.u_statistics._2549_",
  "u_connectivity_tracker.u_statistics._2550_", "u_connectivity_tracker.u_statistics._2615_",
  "u_connectivity_tracker.u_statistics._2617_", "u_connectivity_tracker.u_statistics._2618_",
  "u_connectivity_tracker.u_statistics._2619_", "u_connectivity_tracker.u_statistics._2620_",
  "u_connectivity_tracker.u_statistics._2621_", "u_connectivity_tracker.u_statistics._2622_",
  "u_connectivity_tracker.u_statistics._2623_", "u_connectivity_tracker.u_statistics._2624_",
  "u_connectivity_tracker.u_statistics._2625_", "u_connectivity_tracker.u_statistics._2626_",
  "u_connectivity_tracker.u_statistics._2627_", "u_connectivity_tracker.u_statistics._2628_",
  "u_connectivity_tracker.u_statistics._2629_", "u_connectivity_tracker.u_statistics._2630_",
  "u_connectivity_tracker.u_statistics._2631_", "u_connectivity_tracker.u_statistics._2632_",
  "u_connectivity_tracker.u_statistics._2633_", "u_connectivity_tracker.u_statistics._2634_",
  "u_connectivity_tracker.u_statistics._2703_", "u_connectivity_tracker.u_statistics._2704_",
  "u_connectivity_tracker.u_statistics._2705_", "u_connectivity_tracker.u_statistics._2706_",
  "u_connectivity_tracker.u_statistics._2707_", "u_connectivity_tracker.u_statistics._2708_",
  "u_connectivity_tracker.u_statistics._2710_", "u_connectivity_tracker.u_statistics._2711_",
  "u_connectivity_tracker.u_statistics._2712_", "u_connectivity_tracker.u_statistics._2713_",
  "u_connectivity_tracker.u_statistics._2714_", "u_connectivity_tracker.u_statistics._2715_",
  "u_connectivity_tracker.u_statistics._2716_", "u_connectivity_tracker.u_statistics._2717_",
  "u_connectivity_tracker.u_statistics._2718_", "u_connectivity_tracker.u_statistics._2719_",
  "u_connectivity_tracker.u_statistics._2720_", "u_pixel_input._130_", "u_pixel_input._131_",
  "u_pixel_input._132_", "u_pixel_input._135_", "u_pixel_input._136_", "u_pixel_input._137_",
  "u_pixel_input._138_", "u_pixel_input._139_", "u_pixel_input._140_", "u_pixel_input._142_",
  "u_pixel_input._143_", "u_pixel_input._144_", "u_pixel_input._145_", "u_pixel_input._146_",
  "u_pixel_input._149_", "u_pixel_input._150_", "u_pixel_input._151_", "u_pixel_input._152_",
  "u_pixel_input._153_", "u_pixel_input._154_", "u_pixel_input._155_", "u_pixel_input._156_",
  "u_pixel_input._158_", "u_pixel_input._159_", "u_pixel_input._160_", "u_pixel_input._161_",
  "u_pixel_input._162_", "u_pixel_input._163_", "u_pixel_input._164_", "u_pixel_input._165_",
  "u_pixel_input._166_", "u_pixel_input._167_", "u_pixel_input._168_", "u_pixel_input._169_",
  "u_pixel_input._170_", "u_pixel_input._171_", "u_pixel_input._180_", "u_pixel_input._181_",
  "u_pixel_input._182_", "u_pixel_input._183_", "u_pixel_input._184_", "u_pixel_input._185_",
  "u_pixel_input._187_", "u_pixel_input._189_", "u_pixel_input._190_", "u_pixel_input._191_",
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
  "u_register_file._2066_", "u_register_file._2068_", "u_register_file._2069_",
  "u_register_file._2074_", "u_register_file._2075_", "u_register_file._2076_",
  "u_register_file._2077_", "u_register_file._2082_", "u_register_file._2083_",
  "u_register_file._2084_", "u_register_file._2086_", "u_register_file._2087_",
  "u_register_file._2093_", "u_register_file._2095_", "u_register_file._2099_",
  "u_register_file._2100_", "u_register_file._2102_", "u_register_file._2103_",
  "u_register_file._2104_", "u_register_file._2105_", "u_register_file._2106_",
  "u_register_file._2111_", "u_register_file._2113_", "u_register_file._2122_",
  "u_register_file._2123_", "u_register_file._2129_", "u_register_file._2130_",
  "u_register_file._2131_", "u_register_file._2132_", "u_register_file._2134_",
  "u_register_file._2136_", "u_register_file._2137_", "u_register_file._2138_",
  "u_register_file._2144_", "u_register_file._2145_", "u_register_file._2146_",
  "u_register_file._2147_", "u_register_file._2148_", "u_register_file._2149_",
  "u_register_file._2160_", "u_register_file._2161_", "u_register_file._2162_",
  "u_register_file._2168_", "u_register_file._2169_", "u_register_file._2170_",
  "u_register_file._2171_", "u_register_file._2173_", "u_register_file._2174_",
  "u_register_file._2175_", "u_register_file._2177_", "u_register_file._2178_",
  "u_register_file._2181_", "u_register_file._2185_", "u_register_file._2186_",
  "u_register_file._2187_", "u_register_file._2189_", "u_register_file._2192_",
  "u_register_file._2196_", "u_register_file._2197_", "u_register_file._2198_",
  "u_register_file._2199_", "u_register_file._2200_", "u_register_file._2201_",
  "u_register_file._2202_", "u_register_file._2207_", "u_register_file._2208_",
  "u_register_file._2209_", "u_register_file._2210_", "u_register_file._2211_",
  "u_register_file._2213_", "u_register_file._2215_", "u_register_file._2216_",
  "u_register_file._2220_", "u_register_file._2222_", "u_register_file._2223_",
  "u_register_file._2226_", "u_register_file._2227_", "u_register_file._2229_",
  "u_register_file._2232_", "u_register_file._2233_", "u_register_file._2234_",
  "u_register_file._2236_", "u_register_file._2238_", "u_register_file._2241_",
  "u_register_file._2242_", "u_register_file._2245_", "u_register_file.line_timeout[0]$_DFFE_PP_",
  "u_register_file.line_timeout[10]$_DFFE_PP_", "u_register_file.line_timeout[11]$_DFFE_PP_",
  "u_register_file.line_timeout[1]$_DFFE_PP_", "u_register_file.line_timeout[2]$_DFFE_PP_",
  "u_register_file.line_timeout[3]$_DFFE_PP_", "u_register_file.line_timeout[4]$_DFFE_PP_",
  "u_register_file.line_timeout[5]$_DFFE_PP_", "u_register_file.line_timeout[6]$_DFFE_PP_",
  "u_register_file.line_timeout[7]$_DFFE_PP_", "u_register_file.line_timeout[8]$_DFFE_PP_",
  "u_register_file.line_timeout[9]$_DFFE_PP_"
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
