# the four-bank product at the 1.0 GHz grade: its base layout with cells swapped to a
# higher threshold voltage of the same footprint
include = ["signoff/mps_cluster_1ghz.limits.toml", "signoff/mps_cluster.bumps.toml"]
design = "designs/mps_cluster_1ghz.json"

# the two clocks come from one controller with coincident rising edges, and
# their registers pass data on those edges without synchronizers
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/mps_cluster/synth.v"
def = "build/mps_cluster/recover.def"
gds = "build/mps_cluster/recover.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_cluster_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_cluster_shift.sdc"]

[[macro]]
name = "mps_partition"
lef = "build/mps_partition/recover_views/mps_partition.lef"
gds = "build/mps_partition/recover.gds"
lib = { slow = "build/mps_partition/recover_views/mps_partition_slow.lib", fast = "build/mps_partition/recover_views/mps_partition_fast.lib", typical = "build/mps_partition/recover_views/mps_partition_typical.lib" }
report = "build/signoff/mps_partition_recovered_1ghz/report.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]
lib = { typical = "build/views/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]
lib = { typical = "build/views/fakeram_256x128.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { typical = "build/views/fakeram7_64x256.lib" }

# test ports in func: the partitions take 500 ps of the cycle at this grade,
# so the top's wiring to them gets what is left
[[timing.port]]
name = ["scan_*", "mbist_*"]
modes = ["func"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

# shift: scan chains at 4 ns, leaving 1 ns for the top's wiring to the
# partitions' 5 ns; functional ports keep their budgets
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["mbist_*"]
modes = ["shift"]
input_ns = [0.0, 0.200]
output_ns = [0.0, 0.200]

[[timing.port]]
name = ["core*_rec*"]
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["evt_*", "spill_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 1.060]
output_ns = [0.0, 1.060]

# both raw resets reach only their two-stage synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, asserted at once and released through mps_reset_sync"

# in test mode the synchronizers are bypassed so that scan controls the resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers; the tester drives the resets"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# the bump map is generated from the grid by scripts/bump_map.tcl
[[rebuilt]]
committed = "signoff/mps_cluster.bumps.toml"
built = "build/mps_cluster/mps_cluster.bumps.toml"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, and the specification ignores the byte offset"

# only threshold-voltage flavours of one footprint change, so every place,
# pin, wire and via stands as in the base layout
[frozen]
start = "build/mps_cluster/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "power recovery on the base's routed layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

# leakage of the top's own cells at TT: base revision 3's figure and half of what the
# 1.0 GHz grade added (Implementation plan, Release 3.1, Bounds)
[[goal]]
figure = "leakage_power_mw"
max = 0.0149

# the base layout's figures at this grade by its own sign-off (Run record of
# release 5.0), which the recovery may not give away; the top counts each
# partition with its own whole run's power
[[goal]]
figure = "setup_slack_ns"
min = 0.101864

[[goal]]
figure = "hold_slack_ns"
min = 0.002168

[[goal]]
figure = "power_mw"
max = 100.9134

[[goal]]
figure = "ir_drop_pct"
max = 1.0080
