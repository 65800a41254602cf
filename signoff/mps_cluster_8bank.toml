include = ["signoff/mps_cluster_8bank.limits.toml", "signoff/mps_cluster_8bank.bumps.toml"]
design = "designs/mps_cluster_8bank.json"

# the two clocks come from one controller with coincident rising edges, and
# their registers pass data on those edges without synchronizers
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/mps_cluster_8bank/synth.v"
def = "build/mps_cluster_8bank/final.def"
gds = "build/mps_cluster_8bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_cluster_shift.sdc"]

[[macro]]
name = "mps_partition"
lef = "build/mps_partition_8bank/views/mps_partition.lef"
gds = "build/mps_partition_8bank/final.gds"
lib = { slow = "build/mps_partition_8bank/views/mps_partition_slow.lib", fast = "build/mps_partition_8bank/views/mps_partition_fast.lib", typical = "build/mps_partition_8bank/views/mps_partition_typical.lib" }
report = "build/signoff/mps_partition_8bank/report.json"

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

# test ports in func: the partitions take 590 ps of the cycle, so the top's
# wiring to them gets what is left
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
committed = "signoff/mps_cluster_8bank.bumps.toml"
built = "build/mps_cluster_8bank/mps_cluster.bumps.toml"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the registers are 32-bit words, and the specification ignores the byte offset"

# the derivative's outline, which follows from the partitions' pitch and
# the shared strip (Implementation plan, Eight-bank derivative, Outline):
# 489.888 x 335.610 um
[[goal]]
figure = "die_area_um2"
min = 164410
max = 164412
