include = ["signoff/unakite_lsc.limits.toml", "signoff/unakite_lsc.bumps.toml"]
design = "design.json"

# The timing audit traces each of the 3,700 ports on its own, which took over
# the hour of a single time-out at this size.
patience = 3

# Both clocks come from one source at a fixed phase (axi_clk is clk divided
# by two outside the block), so their crossings are timed paths.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/unakite_lsc.v"
def = "build/pnr/9_final.def"
gds = "build/pnr/9_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The kit's models of both macros are wrong, so our own stand in.
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL ties the scan outputs low"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from clk registers to axi_clk registers"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test mode bypasses both synchronizers, and the tester drives the resets on the shift clock"

# POWER
[power]
workload = "test=workload"
