# gacrux_ec top-level sign-off, release 1.4: the mends of releases 1.2 and 1.3, laid out by a new run
include = ["signoff/gacrux_ec.limits.toml", "signoff/gacrux_ec_power.toml"]
name = "gacrux_ec-mend"
design = "mend/design.json"

[files]
synth = "build/mend/gacrux_ec/synth.v"
def = "build/mend/gacrux_ec/final.def"
gds = "build/mend/gacrux_ec/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gacrux_ec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gacrux_ec_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/gacrux_ec_bist.sdc"]

# Coefficient SRAM, inside every partition
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_fault_pkg.sv", "sim/fakeram7_64x256.sv"]   # the kit ships an empty stub

# Partition, one view per corner
# Its load in power and ir is its own sign-off run's power at SS, which counts 6 mW for each of its SRAMs, drawn at its
# M6 supply pins under the M7 stitch straps.
[[macro]]
name = "ec_pair"
lef = "build/mend/ec_pair/ec_pair.lef"
gds = "build/mend/ec_pair/final.gds"
lib = { SS = "build/mend/ec_pair/ec_pair_SS.lib", TT = "build/mend/ec_pair/ec_pair_TT.lib", FF = "build/mend/ec_pair/ec_pair_FF.lib" }
report = "build/signoff/ec_pair-mend/report.json"   # the partition's release 1.4 sign-off run

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "the clk domain's reset pin is sampled by its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["trst_n"]
reason = "the tck domain's reset pin is sampled by its own two-flop synchronizer"

# BIST request and status
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*"]
reason = "the TAP's BIST request is a level, and the sequencer starts on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.instruction_loaded*"]
reason = "the TAP's instruction-load flag is high for a whole tck period, and the sequencer arms on its synchronized rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.running*", "u_bist.done*", "u_pair*.bist_fail*"]
to = ["u_tap.g_status*"]
reason = "each BIST status bit is sticky or changes once a run, and has its own synchronizer into tck"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's two chains are stitched by location after the first placement, and the partitions' chains pass through"

# Lockup latches between the chains' sections
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the stitch holds the bit for half a cycle in a lockup latch where a chain passes from one clock branch to another"

# Goal of the coefficient clear
[[goal]]
figure = "bench_max_clear_cycles"
max = 42
