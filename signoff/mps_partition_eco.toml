include = "signoff/mps_partition.limits.toml"
design = "designs/mps_partition_eco.json"

[files]
synth = "build/eco/mps_partition/synth.v"
def = "build/eco/mps_partition/final.def"
gds = "build/eco/mps_partition/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mps_partition_func.sdc"]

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

# events, register access, reset and test, north edge: about half a cycle on
# each side of the boundary
[[timing.port]]
name = ["evt_*", "cfg_*", "core_rst_n", "scan_*", "test_mode", "mbist_*"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]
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

[frozen]
start = "build/mps_partition/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the two mute registers join the clock tree, beside the registers of their
# clock gate; the gates of the four changed registers' old cones go, as the
# change's record (eco.changes.tsv) lists them
except = [
    "u_registers.mute[0]$_DFFE_PP_", "u_registers.mute[1]$_DFFE_PP_",
    "_34956_", "_34957_", "_34958_", "_34959_", "_34963_", "_34964_", "_34965_",
    "_34966_", "_34967_", "_34968_", "_34969_", "_34970_", "_34971_", "_34972_",
    "_34978_", "_34979_", "_34980_", "_34981_", "_37800_", "_37801_", "_37802_",
    "_37803_", "_37804_", "_37805_", "_37806_", "_37807_", "_37808_", "_37809_",
    "_37810_", "_37811_", "_37816_", "_37817_", "_37818_", "_37819_", "_37820_",
    "_37821_", "_37822_", "_37824_", "_37827_", "_37828_", "_37829_", "_37830_",
    "_37831_", "_37832_", "_37833_", "_37834_", "_37835_", "_37836_", "_37837_",
    "_37838_", "_37839_", "_37842_", "_37843_", "_37844_", "_37845_", "_37846_",
    "_37847_", "_37849_", "_37850_", "_37851_", "rebuffer844", "rebuffer846",
    "remap4363", "remap4364", "remap4365"
]
reason = "the hart mute of release 1.1 adds two registers on the configuration clock gate's tree and replaces the next-state logic of four registers"

# the change's own targets (Implementation plan, Release 1.1: hart mute)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 183

[[goal]]
figure = "cells_removed"
max = 172

[[goal]]
figure = "nets_rerouted"
max = 690
