# Sign-off configuration of release 1.2 (level cpr_track, top module vreden_cpr)
include = "signoff/cpr.limits.toml"
design = "design_track.json"
patience = 4

# Release 1.2 is a functional ECO on release 1.1's signed leakage database
# (build/flow-acq), written to the variant eco of its own work folder; the
# changed RTL is resynthesized there for the equivalence proof
[vars]
flow = "build/flow-track"
start = "build/flow-acq/results/asap7/cpr/leakage/6_final.odb"

[files]
synth = "$flow/results/asap7/cpr/base/1_2_yosys.v"
odb = "$flow/results/asap7/cpr/eco/6_final.odb"
gds = "$flow/results/asap7/cpr/eco/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# The bench again with the column clock check bound to the gate cells, which
# reaches inside the design and so cannot be part of the main bench
[[extra_bench]]
top = "cpr_tb"
files = ["tb/cpr_tb.sv", "tb/cpr_column_clock_check.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=track/column_enable", "+test=track/phase_step", "+test=track/acquisition", "+test=track/core_reset"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc", "flow/constraints/track.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# Scan is inserted after floorplan; functional mode holds the test inputs low
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan flops after the floorplan and stitched after global placement"

# Port drivers and loads, and the budgets that the specification leaves to us
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# Scan ports in the functional mode: half a core period on either side for
# the chip's test routing (the ring chain's port has 2 ns on ring_clk)
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.444]

# Shift mode: the tester takes half of the 10 ns cycle on either side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own two-flop synchronizer"

# Shift mode needs no reset entry: sign-off searches no crossing there (the
# tester holds both reset ports inactive while the chains shift).
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node/config_request$*", "u_ring_node/config_acknowledge$*", "u_ring_node/snapshot_request$*", "u_ring_node/snapshot_acknowledge$*", "u_ring_node/core_ready$*"]
reason = "four-phase request and acknowledge levels of the configuration and snapshot handshakes, and the core's ready bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node/config_shadow*", "u_ring_node/snapshot_core*"]
reason = "configuration shadow and counter snapshot, held from the request until the synchronized acknowledge is seen"

# The layout's false paths into the tracked F rest on the assertions in the
# patched loop engine, and this deliberate bug makes the first one fire
[[fault]]
patch = "tests/faults/track_source_in_enable_load.patch"
build = "make track-rtl"
fails = "bench:run/test=workload"

# Committed views equal the ones make track-views builds from the ECO database
[[rebuilt]]
committed = "views/track/*.lef"
built = "build/views-track/*.lef"

[[rebuilt]]
committed = "views/track/*.lib"
built = "build/views-track/*.lib"

# [frozen] written by scripts/frozen_except.py; do not edit by hand
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9"]
except = [
  "FILLER_221_1724",
  "FILLER_221_1680",
  "FILLER_214_1708",
  "FILLER_214_1722",
  "FILLER_219_1742",
  "FILLER_219_1643",
  "FILLER_223_1693",
  "FILLER_223_1703",
  "FILLER_224_1471",
  "FILLER_224_1485",
  "FILLER_222_1509",
  "FILLER_225_1451",
  "FILLER_226_1427",
  "FILLER_226_1405",
  "FILLER_225_1361",
  "FILLER_225_1371",
  "FILLER_229_1327",
  "FILLER_229_1349",
  "FILLER_227_1300",
  "FILLER_221_1303",
  "FILLER_221_1313",
  "FILLER_226_1210",
  "FILLER_226_1232",
  "FILLER_226_1251",
  "FILLER_226_1273",
  "FILLER_228_1202",
  "FILLER_228_1263",
  "FILLER_229_1198",
  "FILLER_227_1322",
  "FILLER_222_1731",
  "FILLER_228_1715",
  "FILLER_229_1708",
  "FILLER_229_1730",
  "FILLER_226_1690",
  "FILLER_225_1672",
  "FILLER_225_1682",
  "FILLER_230_1652",
  "FILLER_228_1737",
  "FILLER_233_1503",
  "FILLER_233_1525",
  "FILLER_232_1479",
  "FILLER_232_1439",
  "FILLER_228_1388",
  "FILLER_228_1398",
  "FILLER_232_1388",
  "FILLER_236_1526",
  "FILLER_238_1496",
  "FILLER_233_1393",
  "FILLER_233_1415",
  "FILLER_237_1355",
  "FILLER_238_1397",
  "FILLER_240_1520",
  "FILLER_247_1448",
  "FILLER_246_1511",
  "FILLER_246_1461",
  "FILLER_239_1534",
  "FILLER_221_1864",
  "FILLER_219_1874",
  "FILLER_219_1884",
  "FILLER_219_1886",
  "FILLER_225_1877",
  "FILLER_223_1909",
  "FILLER_224_1904",
  "FILLER_228_1872",
  "FILLER_227_1883",
  "FILLER_227_1893",
  "FILLER_227_1895",
  "FILLER_228_1902",
  "FILLER_230_1903",
  "FILLER_232_1887",
  "FILLER_231_1756",
  "FILLER_231_1770",
  "FILLER_231_1772",
  "FILLER_233_1850",
  "FILLER_233_1864",
  "FILLER_233_1868",
  "FILLER_232_1763",
  "FILLER_236_1757",
  "FILLER_235_1715",
  "FILLER_235_1729",
  "FILLER_235_1735",
  "FILLER_239_1740",
  "FILLER_239_1762",
  "FILLER_235_1868",
  "FILLER_241_1868",
  "FILLER_241_1878",
  "FILLER_241_1880",
  "FILLER_245_1850",
  "FILLER_246_1744",
  "FILLER_243_1823",
  "FILLER_245_1692",
  "FILLER_245_1714",
  "FILLER_241_1715",
  "FILLER_241_1729",
  "FILLER_241_1731",
  "FILLER_224_2194",
  "FILLER_222_2155",
  "FILLER_220_2194",
  "FILLER_222_2177",
  "FILLER_220_2123",
  "FILLER_219_2017",
  "FILLER_223_2122",
  "FILLER_225_2142",
  "FILLER_223_2012",
  "FILLER_223_2026",
  "FILLER_223_2030",
  "FILLER_228_2038",
  "FILLER_229_2091",
  "FILLER_230_2052",
  "FILLER_230_2074",
  "FILLER_227_2183",
  "FILLER_229_2183",
  "FILLER_232_2187",
  "FILLER_234_2183",
  "FILLER_233_2077",
  "FILLER_237_2170",
  "FILLER_235_2087",
  "FILLER_240_2029",
  "FILLER_240_2043",
  "FILLER_238_2082",
  "FILLER_238_2023",
  "FILLER_235_2040",
  "FILLER_222_2258",
  "FILLER_219_2232",
  "FILLER_220_2287",
  "FILLER_220_2297",
  "FILLER_224_2285",
  "FILLER_220_2344",
  "FILLER_220_2396",
  "FILLER_223_2389",
  "FILLER_226_2228",
  "FILLER_226_2250",
  "FILLER_226_2360",
  "FILLER_225_2375",
  "FILLER_225_2397",
  "FILLER_225_2401",
  "FILLER_231_2342",
  "FILLER_233_2351",
  "FILLER_233_2373",
  "FILLER_227_2247",
  "FILLER_230_2219",
  "FILLER_230_2233",
  "FILLER_231_2242",
  "FILLER_231_2264",
  "FILLER_233_2227",
  "FILLER_235_2361",
  "FILLER_238_2220",
  "FILLER_238_2242",
  "FILLER_239_2277",
  "FILLER_241_2379",
  "FILLER_243_2240",
  "FILLER_243_2262",
  "FILLER_242_2352",
  "FILLER_242_2366",
  "FILLER_238_2376",
  "FILLER_222_2497",
  "FILLER_223_2449",
  "FILLER_223_2543",
  "FILLER_222_2589",
  "FILLER_223_2596",
  "FILLER_226_2482",
  "FILLER_230_2494",
  "FILLER_230_2516",
  "FILLER_230_2522",
  "FILLER_227_2590",
  "FILLER_228_2633",
  "FILLER_228_2643",
  "FILLER_228_2645",
  "FILLER_231_2630",
  "FILLER_235_2595",
  "FILLER_235_2513",
  "FILLER_237_2566",
  "FILLER_237_2588",
  "FILLER_237_2594",
  "FILLER_237_2596",
  "FILLER_238_2520",
  "FILLER_239_2595",
  "FILLER_243_2577",
  "FILLER_243_2486",
  "FILLER_243_2508",
  "FILLER_243_2514",
  "FILLER_244_2582",
  "FILLER_244_2604",
  "FILLER_248_2532",
  "FILLER_252_2503",
  "FILLER_252_2612",
  "FILLER_254_2508",
  "FILLER_254_2530",
  "FILLER_252_2586",
  "FILLER_246_2632",
  "FILLER_229_2649",
  "FILLER_229_2663",
  "FILLER_229_2667",
  "FILLER_226_2634",
  "FILLER_226_2648",
  "FILLER_226_2652",
  "FILLER_229_2705",
  "FILLER_223_2645",
  "FILLER_223_2655",
  "FILLER_225_2741",
  "FILLER_228_2734",
  "FILLER_225_2827",
  "FILLER_225_2841",
  "FILLER_225_2847",
  "FILLER_227_2849",
  "FILLER_227_2871",
  "FILLER_230_2861",
  "FILLER_232_2857",
  "FILLER_232_2698",
  "FILLER_232_2708",
  "FILLER_233_2828",
  "FILLER_232_2717",
  "FILLER_238_2732",
  "FILLER_238_2742",
  "FILLER_240_2837",
  "FILLER_243_2774",
  "FILLER_242_2833",
  "FILLER_246_2859",
  "FILLER_248_2830",
  "FILLER_248_2844",
  "FILLER_252_2746",
  "FILLER_252_2768",
  "FILLER_252_2863",
  "FILLER_252_2813",
  "FILLER_250_2869",
  "FILLER_250_2879",
  "FILLER_247_2866",
  "FILLER_222_2664",
  "FILLER_219_2652",
  "FILLER_218_2717",
  "FILLER_222_2678",
  "FILLER_218_2761",
  "FILLER_218_2783",
  "FILLER_219_2742",
  "FILLER_224_2830",
  "FILLER_224_2844",
  "FILLER_224_2846",
  "FILLER_222_2860",
  "FILLER_224_2881",
  "FILLER_224_2917",
  "FILLER_224_2943",
  "FILLER_225_2934",
  "FILLER_225_2961",
  "FILLER_230_2966",
  "FILLER_230_2976",
  "FILLER_230_2978",
  "FILLER_229_2985",
  "FILLER_226_2992",
  "FILLER_233_3013",
  "FILLER_228_3025",
  "FILLER_225_3034",
  "FILLER_232_3085",
  "FILLER_228_3047",
  "FILLER_233_3057",
  "FILLER_233_3079",
  "FILLER_233_3081",
  "FILLER_228_2925",
  "FILLER_223_2198",
  "FILLER_223_2208",
  "FILLER_221_2217",
  "FILLER_222_2211",
  "FILLER_224_2227",
  "FILLER_224_2208",
  "FILLER_224_2212",
  "FILLER_224_2256",
  "FILLER_227_2205",
  "FILLER_229_2216",
  "FILLER_229_2161",
  "FILLER_230_2193",
  "FILLER_233_2138",
  "FILLER_233_2148",
  "FILLER_233_2150",
  "FILLER_234_2200",
  "FILLER_237_2192",
  "FILLER_234_2155",
  "FILLER_239_2152",
  "FILLER_242_2172",
  "FILLER_242_2150",
  "FILLER_238_2163",
  "FILLER_238_2177",
  "FILLER_238_2183",
  "FILLER_222_1841",
  "FILLER_222_1851",
  "FILLER_222_1808",
  "FILLER_220_1836",
  "FILLER_226_1839",
  "FILLER_223_1802",
  "FILLER_223_1812",
  "FILLER_226_1789",
  "FILLER_226_1803",
  "FILLER_229_1819",
  "FILLER_227_1850",
  "FILLER_229_1686",
  "FILLER_231_1712",
  "FILLER_230_1630",
  "FILLER_233_1661",
  "FILLER_233_1675",
  "FILLER_229_1599",
  "FILLER_228_1596",
  "FILLER_234_1613",
  "FILLER_234_1635",
  "FILLER_238_1586",
  "FILLER_240_1592",
  "FILLER_240_1606",
  "FILLER_239_1617",
  "FILLER_240_1574",
  "FILLER_240_1584",
  "FILLER_240_1618",
  "FILLER_240_1632",
  "FILLER_240_1551",
  "FILLER_240_1561",
  "FILLER_240_1563",
  "FILLER_233_1629",
  "FILLER_225_2291",
  "FILLER_225_2305",
  "FILLER_220_2257",
  "FILLER_220_2271",
  "FILLER_220_2275",
  "FILLER_223_2317",
  "FILLER_223_2331",
  "FILLER_223_2349",
  "FILLER_222_2349",
  "FILLER_222_2286",
  "FILLER_222_2296",
  "FILLER_227_2332",
  "FILLER_229_2338",
  "FILLER_234_2312",
  "FILLER_227_2368",
  "FILLER_231_2288",
  "FILLER_235_2277",
  "FILLER_235_2299",
  "FILLER_234_2334",
  "FILLER_234_2340",
  "FILLER_235_2328",
  "FILLER_235_2350",
  "FILLER_237_2299",
  "FILLER_237_2348",
  "FILLER_237_2358",
  "FILLER_241_2291",
  "FILLER_242_2246",
  "FILLER_243_2331",
  "FILLER_243_2341",
  "FILLER_244_2250",
  "FILLER_244_2260",
  "FILLER_245_2283",
  "FILLER_245_2305",
  "FILLER_242_2330",
  "FILLER_225_2565",
  "FILLER_222_2563",
  "FILLER_223_2618",
  "FILLER_226_2572",
  "FILLER_223_2664",
  "FILLER_223_2632",
  "FILLER_225_2717",
  "FILLER_223_2722",
  "FILLER_223_2744",
  "FILLER_231_2740",
  "FILLER_231_2750",
  "FILLER_228_2766",
  "FILLER_227_2691",
  "FILLER_232_2739",
  "FILLER_233_2702",
  "FILLER_233_2716",
  "FILLER_237_2751",
  "FILLER_237_2765",
  "FILLER_237_2771",
  "FILLER_237_2774",
  "FILLER_238_2788",
  "FILLER_239_2786",
  "FILLER_238_2752",
  "FILLER_239_2806",
  "FILLER_239_2753",
  "FILLER_239_2767",
  "FILLER_239_2771",
  "FILLER_237_2803",
  "FILLER_240_2733",
  "FILLER_224_1456",
  "FILLER_224_1462",
  "FILLER_232_1539",
  "FILLER_233_1829",
  "FILLER_229_2106",
  "FILLER_229_2120",
  "FILLER_229_2124",
  "FILLER_231_2317",
  "FILLER_231_2323",
  "FILLER_236_2804",
  "FILLER_227_2912",
  "FILLER_226_1451",
  "FILLER_226_1461",
  "FILLER_232_1561",
  "FILLER_232_1825",
  "FILLER_230_2112",
  "FILLER_235_2799",
  "FILLER_227_2893",
  "FILLER_227_2897",
  "FILLER_222_1459",
  "FILLER_231_1557",
  "FILLER_233_1843",
  "FILLER_231_2117",
  "FILLER_229_2307",
  "FILLER_229_2313",
  "FILLER_236_2570",
  "FILLER_234_2803",
  "FILLER_225_2893",
  "FILLER_214_1661",
  "FILLER_214_1663",
  "FILLER_216_1705",
  "FILLER_216_1707",
  "FILLER_212_1734",
  "FILLER_207_2149",
  "FILLER_210_2421",
  "FILLER_206_2555",
  "FILLER_207_2733",
  "FILLER_207_2737",
  "FILLER_208_2679",
  "FILLER_197_1104",
  "FILLER_234_1687",
  "FILLER_234_1701",
  "FILLER_228_1688",
  "FILLER_228_1698",
  "FILLER_238_2350",
  "FILLER_241_2338",
  "FILLER_233_2680",
  "FILLER_234_2686",
  "FILLER_238_1992",
  "FILLER_238_2006",
  "FILLER_238_2498",
  "FILLER_234_2708",
  "FILLER_237_2105",
  "FILLER_237_2119",
  "FILLER_237_2123",
  "FILLER_236_2704",
  "FILLER_236_2710",
  "FILLER_237_2451",
  "FILLER_195_1294",
  "FILLER_195_1316",
  "FILLER_192_1388",
  "FILLER_192_1410",
  "FILLER_236_1936",
  "FILLER_240_2184",
  "FILLER_197_2198",
  "FILLER_206_2216",
  "FILLER_239_2674",
  "FILLER_239_2696",
  "FILLER_239_2702",
  "FILLER_238_2710"
]
reason = "the functional ECO places its cells on free sites, and only the fill cells under them are taken out; every start cell and the supply layers M8, V8 and M9 stay as signed"
# end of the generated [frozen] table
