# ec_pair partition sign-off, release 1.4: the mends of releases 1.2 and 1.3, laid out by a new run
include = ["signoff/ec_pair.limits.toml", "signoff/ec_pair_power.toml"]
name = "ec_pair-mend"
design = "mend/ec_pair.json"

[files]
synth = "build/mend/ec_pair/synth.v"
def = "build/mend/ec_pair/final.def"
gds = "build/mend/ec_pair/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/ec_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ec_pair_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/ec_pair_bist.sdc"]

# Coefficient SRAM
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_fault_pkg.sv", "sim/fakeram7_64x256.sv"]   # the kit ships an empty stub

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Lockup latches between the chains' sections
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the stitch holds the bit for half a cycle in a lockup latch where a chain passes from one clock branch to another"

# Port budgets against the spine registers of the top
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Goal of the coefficient clear
[[goal]]
figure = "bench_max_clear_cycles"
max = 42
