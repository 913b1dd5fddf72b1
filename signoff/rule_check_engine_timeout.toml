# LINE TIME-OUT ECO, 117.6 MHZ
# The release's patch, synthesized on the kit update and placed and routed
# into the kit-update ECO's routed database (make eco-timeout-117m).
include = "signoff/rule_check_engine.limits.toml"
design = "$design"
patience = 3
# axi_clk is divided from clk outside the block and arrives with aligned rising edges
related_clocks = [["clk", "axi_clk"]]

# The revised bench by default, and the locked bench on the revised RTL
# with -D design=design_timeout_locked.json.
[vars]
design = "design_timeout.json"

[files]
synth = "build/line-timeout/synth-117m/rule_check_engine.v"
def = "build/line-timeout/tapeout-117m/final/rule_check_engine.def"
gds = "build/line-timeout/tapeout-117m/final/rule_check_engine.gds"

# CORNERS AT THE UPDATED CAPACITANCE
# The kit update's extraction rules, written by make eco_kit: 12% more
# capacitance per unit length on Metal1 to Metal5, and copies at the maximum
# and minimum RC with which the frozen design's corners are timed.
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
start = "build/eco/route/eco.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the patch removes the gates of the old cones with their repair buffers, and the new registers and the spare flops join the clock tree"
except = ["clkbuf_timeout_0", "clkbuf_timeout_1", "clkbuf_timeout_2", "clkbuf_timeout_3",
  "clkbuf_timeout_4", "clkbuf_timeout_5", "fanout13534", "fanout13535", "fanout13562",
  "fanout13814", "fanout13822", "fanout15532", "fanout15579", "fanout15721", "fanout15723",
  "fanout15724", "fanout15726", "fanout15727", "fanout16017", "fanout16146", "fanout16163",
  "fanout16412", "fanout16419", "fanout16420", "fanout16421", "fanout16422", "fanout16424",
  "fanout16425", "fanout16426", "fanout16427", "fanout16429", "fanout16432", "fanout16443",
  "fanout16503", "hold15327", "hold15331", "hold15335", "hold15338", "hold15340", "hold15355",
  "hold15375", "hold16524", "hold16525", "hold16677", "hold16678", "hold16680", "hold16683",
  "hold16691", "hold16701", "hold16704", "hold16725", "hold16733", "hold16735", "hold16810",
  "hold17312", "hold17340", "hold17348", "hold17361", "hold17379", "hold17408", "hold17409",
  "hold17477", "hold17570", "hold17623", "hold17651", "hold18043", "input10705", "rebuffer10152",
  "rebuffer10153", "rebuffer10154", "rebuffer10206", "rebuffer10207", "rebuffer10324",
  "rebuffer10360", "rebuffer10513", "rebuffer10514", "rebuffer10515", "rebuffer10531",
  "rebuffer10565", "rebuffer10569", "rebuffer14266", "rebuffer14267", "rebuffer14320",
  "rebuffer14322", "rebuffer14361", "rebuffer14367", "rebuffer15234", "rebuffer3810",
  "rebuffer3820", "rebuffer5645", "rebuffer6033", "rebuffer6634", "rebuffer6635", "rebuffer6805",
  "rebuffer6962", "rebuffer6963", "rebuffer7907", "rebuffer7909", "rebuffer7911", "rebuffer7928",
  "rebuffer7929", "rebuffer7948", "rebuffer7952", "rebuffer7957", "rebuffer7960", "rebuffer9422",
  "rebuffer9423", "rebuffer9424", "rebuffer9593", "rebuffer9595", "remap14868", "remap14993",
  "spare*", "u_connectivity_tracker.row_at_limit$_DFF_PP0_",
  "u_connectivity_tracker.row_past_limit$_DFFE_PP0P_",
  "u_connectivity_tracker.u_statistics._1515_", "u_connectivity_tracker.u_statistics._1516_",
  "u_connectivity_tracker.u_statistics._1517_", "u_connectivity_tracker.u_statistics._1518_",
  "u_connectivity_tracker.u_statistics._1519_", "u_connectivity_tracker.u_statistics._1549_",
  "u_connectivity_tracker.u_statistics._1554_", "u_connectivity_tracker.u_statistics._1563_",
  "u_connectivity_tracker.u_statistics._1564_", "u_connectivity_tracker.u_statistics._1565_",
  "u_connectivity_tracker.u_statistics._1566_", "u_connectivity_tracker.u_statistics._1567_",
  "u_connectivity_tracker.u_statistics._1568_", "u_connectivity_tracker.u_statistics._1844_",
  "u_connectivity_tracker.u_statistics._1845_", "u_connectivity_tracker.u_statistics._1846_",
  "u_connectivity_tracker.u_statistics._1847_", "u_connectivity_tracker.u_statistics._1851_",
  "u_connectivity_tracker.u_statistics._1852_", "u_connectivity_tracker.u_statistics._1853_",
  "u_connectivity_tracker.u_statistics._1854_", "u_connectivity_tracker.u_statistics._1857_",
  "u_connectivity_tracker.u_statistics._1858_", "u_connectivity_tracker.u_statistics._1859_",
  "u_connectivity_tracker.u_statistics._1860_", "u_connectivity_tracker.u_statistics._1862_",
  "u_connectivity_tracker.u_statistics._1863_", "u_connectivity_tracker.u_statistics._1864_",
  "u_connectivity_tracker.u_statistics._1865_", "u_connectivity_tracker.u_statistics._1867_",
  "u_connectivity_tracker.u_statistics._1868_", "u_connectivity_tracker.u_statistics._1869_",
  "u_connectivity_tracker.u_statistics._1870_", "u_connectivity_tracker.u_statistics._1875_",
  "u_connectivity_tracker.u_statistics._1876_", "u_connectivity_tracker.u_statistics._1877_",
  "u_connectivity_tracker.u_statistics._1878_", "u_connectivity_tracker.u_statistics._1879_",
  "u_connectivity_tracker.u_statistics._1880_", "u_connectivity_tracker.u_statistics._1881_",
  "u_connectivity_tracker.u_statistics._1883_", "u_connectivity_tracker.u_statistics._1884_",
  "u_connectivity_tracker.u_statistics._1887_", "u_connectivity_tracker.u_statistics._1888_",
  "u_connectivity_tracker.u_statistics._1889_", "u_connectivity_tracker.u_statistics._1892_",
  "u_connectivity_tracker.u_statistics._1893_", "u_connectivity_tracker.u_statistics._1894_",
  "u_connectivity_tracker.u_statistics._1895_", "u_connectivity_tracker.u_statistics._1897_",
  "u_connectivity_tracker.u_statistics._1898_", "u_connectivity_tracker.u_statistics._1899_",
  "u_connectivity_tracker.u_statistics._1902_", "u_connectivity_tracker.u_statistics._1903_",
  "u_connectivity_tracker.u_statistics._1904_", "u_connectivity_tracker.u_statistics._1905_",
  "u_connectivity_tracker.u_statistics._1906_", "u_connectivity_tracker.u_statistics._1908_",
  "u_connectivity_tracker.u_statistics._1909_", "u_connectivity_tracker.u_statistics._1910_",
  "u_connectivity_tracker.u_statistics._1911_", "u_connectivity_tracker.u_statistics._1912_",
  "u_connectivity_tracker.u_statistics._1914_", "u_connectivity_tracker.u_statistics._1915_",
  "u_connectivity_tracker.u_statistics._2074_", "u_connectivity_tracker.u_statistics._2075_",
  "u_connectivity_tracker.u_statistics._2076_", "u_connectivity_tracker.u_statistics._2077_",
  "u_connectivity_tracker.u_statistics._2078_", "u_connectivity_tracker.u_statistics._2080_",
  "u_connectivity_tracker.u_statistics._2081_", "u_connectivity_tracker.u_statistics._2082_",
  "u_connectivity_tracker.u_statistics._2083_", "u_connectivity_tracker.u_statistics._2084_",
  "u_connectivity_tracker.u_statistics._2085_", "u_connectivity_tracker.u_statistics._2086_",
  "u_connectivity_tracker.u_statistics._2088_", "u_connectivity_tracker.u_statistics._2089_",
  "u_connectivity_tracker.u_statistics._2090_", "u_connectivity_tracker.u_statistics._2091_",
  "u_connectivity_tracker.u_statistics._2092_", "u_connectivity_tracker.u_statistics._2093_",
  "u_connectivity_tracker.u_statistics._2094_", "u_connectivity_tracker.u_statistics._2095_",
  "u_connectivity_tracker.u_statistics._2096_", "u_connectivity_tracker.u_statistics._2097_",
  "u_connectivity_tracker.u_statistics._2098_", "u_connectivity_tracker.u_statistics._2099_",
  "u_connectivity_tracker.u_statistics._2100_", "u_connectivity_tracker.u_statistics._2101_",
  "u_connectivity_tracker.u_statistics._2183_", "u_connectivity_tracker.u_statistics._2184_",
  "u_connectivity_tracker.u_statistics._2188_", "u_connectivity_tracker.u_statistics._2189_",
  "u_connectivity_tracker.u_statistics._2191_", "u_connectivity_tracker.u_statistics._2192_",
  "u_connectivity_tracker.u_statistics._2194_", "u_connectivity_tracker.u_statistics._2195_",
  "u_connectivity_tracker.u_statistics._2196_", "u_connectivity_tracker.u_statistics._2197_",
  "u_connectivity_tracker.u_statistics._2198_", "u_connectivity_tracker.u_statistics._2199_",
  "u_connectivity_tracker.u_statistics._2200_", "u_connectivity_tracker.u_statistics._2201_",
  "u_connectivity_tracker.u_statistics._2202_", "u_connectivity_tracker.u_statistics._2203_",
  "u_connectivity_tracker.u_statistics._2204_", "u_connectivity_tracker.u_statistics._2205_",
  "u_connectivity_tracker.u_statistics._2206_", "u_connectivity_tracker.u_statistics._2207_",
  "u_connectivity_tracker.u_statistics._2208_", "u_connectivity_tracker.u_statistics._2209_",
  "u_connectivity_tracker.u_statistics._2210_", "u_connectivity_tracker.u_statistics._2211_",
  "u_connectivity_tracker.u_statistics._2286_", "u_connectivity_tracker.u_statistics._2287_",
  "u_connectivity_tracker.u_statistics._2291_", "u_connectivity_tracker.u_statistics._2292_",
  "u_connectivity_tracker.u_statistics._2294_", "u_connectivity_tracker.u_statistics._2295_",
  "u_connectivity_tracker.u_statistics._2297_", "u_connectivity_tracker.u_statistics._2298_",
  "u_connectivity_tracker.u_statistics._2300_", "u_connectivity_tracker.u_statistics._2301_",
  "u_connectivity_tracker.u_statistics._2302_", "u_connectivity_tracker.u_statistics._2303_",
  "u_connectivity_tracker.u_statistics._2304_", "u_connectivity_tracker.u_statistics._2305_",
  "u_connectivity_tracker.u_statistics._2306_", "u_connectivity_tracker.u_statistics._2307_",
  "u_connectivity_tracker.u_statistics._2308_", "u_connectivity_tracker.u_statistics._2309_",
  "u_connectivity_tracker.u_statistics._2310_", "u_connectivity_tracker.u_statistics._2311_",
  "u_connectivity_tracker.u_statistics._2312_", "u_connectivity_tracker.u_statistics._2313_",
  "u_connectivity_tracker.u_statistics._2314_", "u_connectivity_tracker.u_statistics._2315_",
  "u_connectivity_tracker.u_statistics._2389_", "u_connectivity_tracker.u_statistics._2392_",
  "u_connectivity_tracker.u_statistics._2395_", "u_connectivity_tracker.u_statistics._2396_",
  "u_connectivity_tracker.u_statistics._2397_", "u_connectivity_tracker.u_statistics._2398_",
  "u_connectivity_tracker.u_statistics._2400_", "u_connectivity_tracker.u_statistics._2401_",
  "u_connectivity_tracker.u_statistics._2402_", "u_connectivity_tracker.u_statistics._2403_",
  "u_connectivity_tracker.u_statistics._2404_", "u_connectivity_tracker.u_statistics._2405_",
  "u_connectivity_tracker.u_statistics._2406_", "u_connectivity_tracker.u_statistics._2407_",
  "u_connectivity_tracker.u_statistics._2408_", "u_connectivity_tracker.u_statistics._2409_",
  "u_connectivity_tracker.u_statistics._2410_", "u_connectivity_tracker.u_statistics._2411_",
  "u_connectivity_tracker.u_statistics._2412_", "u_connectivity_tracker.u_statistics._2413_",
  "u_connectivity_tracker.u_statistics._2414_", "u_connectivity_tracker.u_statistics._2415_",
  "u_connectivity_tracker.u_statistics._2416_", "u_connectivity_tracker.u_statistics._2417_",
  "u_connectivity_tracker.u_statistics._2499_", "u_connectivity_tracker.u_statistics._2500_",
  "u_connectivity_tracker.u_statistics._2502_", "u_connectivity_tracker.u_statistics._2503_",
  "u_connectivity_tracker.u_statistics._2505_", "u_connectivity_tracker.u_statistics._2506_",
  "u_connectivity_tracker.u_statistics._2507_", "u_connectivity_tracker.u_statistics._2508_",
  "u_connectivity_tracker.u_statistics._2510_", "u_connectivity_tracker.u_statistics._2511_",
  "u_connectivity_tracker.u_statistics._2512_", "u_connectivity_tracker.u_statistics._2513_",
  "u_connectivity_tracker.u_statistics._2514_", "u_connectivity_tracker.u_statistics._2515_",
  "u_connectivity_tracker.u_statistics._2516_", "u_connectivity_tracker.u_statistics._2517_",
  "u_connectivity_tracker.u_statistics._2518_", "u_connectivity_tracker.u_statistics._2519_",
  "u_connectivity_tracker.u_statistics._2520_", "u_connectivity_tracker.u_statistics._2521_",
  "u_connectivity_tracker.u_statistics._2522_", "u_connectivity_tracker.u_statistics._2523_",
  "u_connectivity_tracker.u_statistics._2524_", "u_connectivity_tracker.u_statistics._2525_",
  "u_connectivity_tracker.u_statistics._2597_", "u_connectivity_tracker.u_statistics._2598_",
  "u_connectivity_tracker.u_statistics._2601_", "u_connectivity_tracker.u_statistics._2602_",
  "u_connectivity_tracker.u_statistics._2604_", "u_connectivity_tracker.u_statistics._2605_",
  "u_connectivity_tracker.u_statistics._2607_", "u_connectivity_tracker.u_statistics._2608_",
  "u_connectivity_tracker.u_statistics._2609_", "u_connectivity_tracker.u_statistics._2610_",
  "u_connectivity_tracker.u_statistics._2611_", "u_connectivity_tracker.u_statistics._2612_",
  "u_connectivity_tracker.u_statistics._2613_", "u_connectivity_tracker.u_statistics._2614_",
  "u_connectivity_tracker.u_statistics._2615_", "u_connectivity_tracker.u_statistics._2616_",
  "u_connectivity_tracker.u_statistics._2617_", "u_connectivity_tracker.u_statistics._2618_",
  "u_connectivity_tracker.u_statistics._2620_", "u_connectivity_tracker.u_statistics._2621_",
  "u_connectivity_tracker.u_statistics._2622_", "u_connectivity_tracker.u_statistics._2623_",
  "u_connectivity_tracker.u_statistics._2624_", "u_connectivity_tracker.u_statistics._2625_",
  "u_connectivity_tracker.u_statistics._2703_", "u_connectivity_tracker.u_statistics._2704_",
  "u_connectivity_tracker.u_statistics._2705_", "u_connectivity_tracker.u_statistics._2707_",
  "u_connectivity_tracker.u_statistics._2708_", "u_connectivity_tracker.u_statistics._2710_",
  "u_connectivity_tracker.u_statistics._2711_", "u_connectivity_tracker.u_statistics._2712_",
  "u_connectivity_tracker.u_statistics._2713_", "u_connectivity_tracker.u_statistics._2714_",
  "u_connectivity_tracker.u_statistics._2715_", "u_connectivity_tracker.u_statistics._2716_",
  "u_connectivity_tracker.u_statistics._2717_", "u_connectivity_tracker.u_statistics._2718_",
  "u_connectivity_tracker.u_statistics._2719_", "u_connectivity_tracker.u_statistics._2720_",
  "u_connectivity_tracker.u_statistics._2721_", "u_connectivity_tracker.u_statistics._2722_",
  "u_connectivity_tracker.u_statistics._2723_", "u_connectivity_tracker.u_statistics._2725_",
  "u_connectivity_tracker.u_statistics._2726_", "u_connectivity_tracker.u_statistics._2727_",
  "u_connectivity_tracker.u_statistics._2728_", "u_connectivity_tracker.u_statistics._2729_",
  "u_connectivity_tracker.u_statistics._2730_", "u_pixel_input._127_", "u_pixel_input._130_",
  "u_pixel_input._133_", "u_pixel_input._134_", "u_pixel_input._135_", "u_pixel_input._136_",
  "u_pixel_input._137_", "u_pixel_input._138_", "u_pixel_input._140_", "u_pixel_input._141_",
  "u_pixel_input._142_", "u_pixel_input._143_", "u_pixel_input._144_", "u_pixel_input._145_",
  "u_pixel_input._146_", "u_pixel_input._147_", "u_pixel_input._148_", "u_pixel_input._150_",
  "u_pixel_input._151_", "u_pixel_input._152_", "u_pixel_input._153_", "u_pixel_input._154_",
  "u_pixel_input._155_", "u_pixel_input._156_", "u_pixel_input._157_", "u_pixel_input._158_",
  "u_pixel_input._159_", "u_pixel_input._160_", "u_pixel_input._161_", "u_pixel_input._162_",
  "u_pixel_input._163_", "u_pixel_input._164_", "u_pixel_input._165_", "u_pixel_input._166_",
  "u_pixel_input._167_", "u_pixel_input._168_", "u_pixel_input._177_", "u_pixel_input._178_",
  "u_pixel_input._180_", "u_pixel_input._181_", "u_pixel_input._183_", "u_pixel_input._184_",
  "u_pixel_input._185_", "u_pixel_input._187_", "u_pixel_input._189_", "u_pixel_input._191_",
  "u_pixel_input._193_", "u_pixel_input._195_", "u_pixel_input._196_", "u_pixel_input._197_",
  "u_pixel_input._199_", "u_pixel_input._201_", "u_pixel_input._209_", "u_pixel_input._210_",
  "u_pixel_input._211_", "u_pixel_input._212_", "u_pixel_input._213_", "u_pixel_input._215_",
  "u_pixel_input._216_", "u_pixel_input._218_", "u_pixel_input._219_", "u_pixel_input._221_",
  "u_pixel_input._223_", "u_pixel_input._225_", "u_pixel_input._227_", "u_pixel_input._229_",
  "u_pixel_input._230_", "u_pixel_input._231_", "u_pixel_input._232_", "u_pixel_input._233_",
  "u_pixel_input._234_", "u_pixel_input._235_", "u_pixel_input._236_", "u_pixel_input._237_",
  "u_pixel_input._238_", "u_pixel_input._239_", "u_pixel_input._240_", "u_pixel_input._241_",
  "u_pixel_input._242_", "u_pixel_input.frame_timeout[0]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[10]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[11]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[1]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[2]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[3]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[4]$_DFFE_PP1P_",
  "u_pixel_input.frame_timeout[5]$_DFFE_PP1P_", "u_pixel_input.frame_timeout[6]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[7]$_DFFE_PP0P_", "u_pixel_input.frame_timeout[8]$_DFFE_PP0P_",
  "u_pixel_input.frame_timeout[9]$_DFFE_PP1P_", "u_pixel_input.period_last$_DFF_PP0_",
  "u_pixel_input.period_open$_DFF_PP1_", "u_pixel_input.since_mark[10]$_DFFE_PP1P_",
  "u_pixel_input.since_mark[11]$_DFFE_PP1P_", "u_pixel_input.since_mark[12]$_DFFE_PP1P_",
  "u_register_file._1854_", "u_register_file._1855_", "u_register_file._1879_",
  "u_register_file._1887_", "u_register_file._1890_", "u_register_file._1891_",
  "u_register_file._1893_", "u_register_file._1894_", "u_register_file._1895_",
  "u_register_file._1899_", "u_register_file._1900_", "u_register_file._1901_",
  "u_register_file._1906_", "u_register_file._1907_", "u_register_file._1908_",
  "u_register_file._1910_", "u_register_file._1911_", "u_register_file._1918_",
  "u_register_file._1920_", "u_register_file._1921_", "u_register_file._1922_",
  "u_register_file._1924_", "u_register_file._1925_", "u_register_file._1926_",
  "u_register_file._1927_", "u_register_file._1928_", "u_register_file._1933_",
  "u_register_file._1935_", "u_register_file._1936_", "u_register_file._1937_",
  "u_register_file._1938_", "u_register_file._1946_", "u_register_file._1947_",
  "u_register_file._1948_", "u_register_file._1949_", "u_register_file._1950_",
  "u_register_file._1952_", "u_register_file._1953_", "u_register_file._1954_",
  "u_register_file._1955_", "u_register_file._1956_", "u_register_file._1961_",
  "u_register_file._1963_", "u_register_file._1964_", "u_register_file._1967_",
  "u_register_file._1968_", "u_register_file._1969_", "u_register_file._1970_",
  "u_register_file._1976_", "u_register_file._1977_", "u_register_file._1978_",
  "u_register_file._1981_", "u_register_file._1982_", "u_register_file._1983_",
  "u_register_file._1984_", "u_register_file._1990_", "u_register_file._1993_",
  "u_register_file._1994_", "u_register_file._1997_", "u_register_file._1998_",
  "u_register_file._1999_", "u_register_file._2000_", "u_register_file._2011_",
  "u_register_file._2012_", "u_register_file._2013_", "u_register_file._2014_",
  "u_register_file._2016_", "u_register_file._2017_", "u_register_file._2018_",
  "u_register_file._2019_", "u_register_file._2027_", "u_register_file._2028_",
  "u_register_file._2029_", "u_register_file._2030_", "u_register_file._2033_",
  "u_register_file._2034_", "u_register_file._2035_", "u_register_file._2036_",
  "u_register_file._2042_", "u_register_file._2043_", "u_register_file._2045_",
  "u_register_file._2046_", "u_register_file._2047_", "u_register_file._2048_",
  "u_register_file._2049_", "u_register_file._2053_", "u_register_file._2054_",
  "u_register_file._2055_", "u_register_file._2056_", "u_register_file._2057_",
  "u_register_file._2058_", "u_register_file._2059_", "u_register_file._2061_",
  "u_register_file._2062_", "u_register_file._2063_", "u_register_file._2064_",
  "u_register_file._2067_", "u_register_file._2069_", "u_register_file._2070_",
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
# configuration (signoff/rule_check_engine_timeout_density.toml).

# ECO TARGETS
# Every mode meets the grade's timing at the updated capacitance. The patch
# costs at most 1% of the start's cell area (912,574 um2), and the spare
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
max = 1021699
