# Sign-off configuration of release 1.3 (level cpr_fix, top module vreden_cpr)
include = "signoff/cpr.limits.toml"
design = "design_fix.json"
patience = 4

# Release 1.3 is built through the whole flow from design_fix.json (release
# 1.1's units with eco/fix.patch, copied by make fix-rtl) at the outline
# frozen with release 1.0, in its own work folder, and signed on its own
# leakage-recovered database (variant leakage)
[vars]
flow = "build/flow-fix"
variant = "leakage"

[files]
synth = "$flow/results/asap7/cpr/base/1_2_yosys.v"
odb = "$flow/results/asap7/cpr/$variant/6_final.odb"
gds = "$flow/results/asap7/cpr/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

# The bench again with the column clock check bound to the gate cells, which
# reaches inside the design and so cannot be part of the main bench
[[extra_bench]]
top = "cpr_tb"
files = ["tb/cpr_tb.sv", "tb/cpr_column_clock_check.sv"]
timescale = "1ps/1ps"
plusargs = ["+test=fix/column_enable", "+test=fix/phase_step", "+test=fix/acquisition", "+test=fix/core_reset"]

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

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

# Committed views equal the ones make fix-views builds from the level's
# leakage-recovered database
[[rebuilt]]
committed = "views/fix/*.lef"
built = "build/views-fix/*.lef"

[[rebuilt]]
committed = "views/fix/*.lib"
built = "build/views-fix/*.lib"
