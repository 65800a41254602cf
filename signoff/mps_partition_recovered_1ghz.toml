# the four-bank product at the 1.0 GHz grade: its base layout with cells swapped to a
# higher threshold voltage of the same footprint
include = "signoff/mps_partition_1ghz.limits.toml"
design = "designs/mps_partition_1ghz.json"

[files]
synth = "build/mps_partition/synth.v"
def = "build/mps_partition/recover.def"
gds = "build/mps_partition/recover.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_partition_func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mps_partition_shift.sdc"]

# the kit ships no usable model for these, and its views carry the SRAM's
# internal power, which the power figures below already count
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

# the top's own srams, which the bench around the partition needs
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# records from the core, south edge: the top's 470 ps and about 30 ps of its
# port buffer and wire
[[timing.port]]
name = ["rec0_*", "rec1_*"]
input_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan chains in shift: half the shift cycle on each side of the boundary
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# events, register access, reset and test, north edge: the boundary splits
# the cycle as at 850 MHz, 500 ps outside and 465 inside
[[timing.port]]
name = ["evt_*", "cfg_*", "core_rst_n", "scan_*", "test_mode", "mbist_*"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's ports match the plan's test interface; its only test-mode logic, the clock mux and reset bypass, stands at the top"

# the area fixed at RTL freeze, at about 2:1 (Implementation plan,
# Partition floorplan): 89.91 x 177.93 um, the core 87.75 x 175.77 um
[[goal]]
figure = "die_area_um2"
min = 15997
max = 15999

# only threshold-voltage flavours of one footprint change, so every place,
# pin, wire and via stands as in the base layout
[frozen]
start = "build/mps_partition/final.def"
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

# leakage of the partition at TT: base revision 3's figure and half of what the
# 1.0 GHz grade added (Implementation plan, Release 3.1, Bounds)
[[goal]]
figure = "leakage_power_mw"
max = 0.0221

# the base layout's figures at this grade by its own sign-off (Run record of
# release 5.0), which the recovery may not give away
[[goal]]
figure = "setup_slack_ns"
min = 0.021398

[[goal]]
figure = "hold_slack_ns"
min = 0.006971

[[goal]]
figure = "power_mw"
max = 22.5071

[[goal]]
figure = "ir_drop_pct"
max = 0.6466
