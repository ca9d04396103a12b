include = ["signoff/unakite_lsc.limits.toml", "signoff/unakite_lsc.bumps.toml"]
name = "unakite_lsc-eco"

# The revision for the scheduler that holds a merged pair in two slots. Its
# sources are the frozen ones with the patches of eco/ applied by make
# (make eco-sources), and its layout is the routed base changed by the ECO
# scripts (make eco).
design = "build/eco/src/design.json"

# The timing audit traces each of the 3,700 ports on its own, which took over
# the hour of a single time-out at this size.
patience = 3

# Both clocks come from one source at a fixed phase (axi_clk is clk divided
# by two outside the block), so their crossings are timed paths.
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/eco/synth/unakite_lsc.v"
def = "build/eco/pnr/eco_3_final.def"
gds = "build/eco/pnr/eco_3_final.gds"

# FROZEN BASE
# The routed base keeps its cells, places and clock tree. The change adds
# logic in the place of fill, and takes two spare flops of the base as the
# new credit registers. The cells that it removes are named as the ECO
# layout's report (eco_1_global_route.rpt) lists them for this base, so the
# list follows every new base layout.
[frozen]
start = "build/pnr/9_final.def"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = ["_16929_", "_16930_", "spare_flop_0_14342", "spare_flop_1_14341", "spare_flop_0", "spare_flop_1",
          "u_queue.credit_two[0]$_SDFF_PP0_", "u_queue.credit_two[1]$_SDFF_PP0_"]
reason = "the change removes the two gates that gave the pick the credit availability, whose loads take the new availability, and the tie cells of the two spare flops that become the credit_two registers; those two spare flops stay in their places on their clock-tree leaf and take the names of the synthesised credit_two registers, so they count as removed and added"

# At most 300 cells added or moved, as the requirements give for the ECO
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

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
model = ["build/eco/src/tb/models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/eco/src/tb/models/fakeram7_256x32.v"]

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
