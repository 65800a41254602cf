include = "signoff/mps_partition_8bank.limits.toml"
design = "designs/mps_partition_8bank.json"

[files]
synth = "build/mps_partition_8bank/synth.v"
def = "build/mps_partition_8bank/final.def"
gds = "build/mps_partition_8bank/final.gds"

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

# the derivative's outline fixed at its first synthesis at 850 MHz, at
# about 2:1 (Implementation plan, Eight-bank derivative, Outline):
# 117.99 x 233.28 um, the core 115.83 x 231.12 um
[[goal]]
figure = "die_area_um2"
min = 27524
max = 27526
