include = "signoff/acq_engine.limits.toml"
design = "design.json"

# TIME-OUTS
# The gate-level runs are the longest: the routed netlist's saturation case
# (about 792,000 cycles of an 86,800-cell netlist) took 641 to 687 s of
# simulator time on this machine in run r14, and 1,164 s on a slower host of
# the same kind, whose second seed passed the 20-minute limit of one run.
# patience = 2 doubles every time-out: 40 minutes a run, about twice the
# slower host's longest measured run.
patience = 2

[files]
synth = "build/synth/acq_engine.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the reset is asynchronous at the port and passes a two-stage synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and stitched after the first global placement"

# SCAN PORTS IN FUNCTIONAL MODE
# The limits give the scan ports a budget only in shift mode. In functional
# mode scan_in and scan_out keep the same 40% share; scan_en is held at 0
# there, and the shift mode, which leaves it free, times its paths.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# POWER FEED
# The rails are fed where the chip's bumps meet the block's M9 straps: every
# fifth strap of each rail (54 um apart, the two rails 27 um apart) at five
# heights 50 um apart, which stands for a 50 um bump pitch.
[power]
sources.VDD = [["M9", 21.6, 25.0], ["M9", 21.6, 75.0], ["M9", 21.6, 125.0], ["M9", 21.6, 175.0], ["M9", 21.6, 225.0], ["M9", 75.6, 25.0], ["M9", 75.6, 75.0], ["M9", 75.6, 125.0], ["M9", 75.6, 175.0], ["M9", 75.6, 225.0], ["M9", 129.6, 25.0], ["M9", 129.6, 75.0], ["M9", 129.6, 125.0], ["M9", 129.6, 175.0], ["M9", 129.6, 225.0], ["M9", 183.6, 25.0], ["M9", 183.6, 75.0], ["M9", 183.6, 125.0], ["M9", 183.6, 175.0], ["M9", 183.6, 225.0], ["M9", 237.6, 25.0], ["M9", 237.6, 75.0], ["M9", 237.6, 125.0], ["M9", 237.6, 175.0], ["M9", 237.6, 225.0], ["M9", 291.6, 25.0], ["M9", 291.6, 75.0], ["M9", 291.6, 125.0], ["M9", 291.6, 175.0], ["M9", 291.6, 225.0], ["M9", 345.6, 25.0], ["M9", 345.6, 75.0], ["M9", 345.6, 125.0], ["M9", 345.6, 175.0], ["M9", 345.6, 225.0]]
sources.VSS = [["M9", 48.6, 25.0], ["M9", 48.6, 75.0], ["M9", 48.6, 125.0], ["M9", 48.6, 175.0], ["M9", 48.6, 225.0], ["M9", 102.6, 25.0], ["M9", 102.6, 75.0], ["M9", 102.6, 125.0], ["M9", 102.6, 175.0], ["M9", 102.6, 225.0], ["M9", 156.6, 25.0], ["M9", 156.6, 75.0], ["M9", 156.6, 125.0], ["M9", 156.6, 175.0], ["M9", 156.6, 225.0], ["M9", 210.6, 25.0], ["M9", 210.6, 75.0], ["M9", 210.6, 125.0], ["M9", 210.6, 175.0], ["M9", 210.6, 225.0], ["M9", 264.6, 25.0], ["M9", 264.6, 75.0], ["M9", 264.6, 125.0], ["M9", 264.6, 175.0], ["M9", 264.6, 225.0], ["M9", 318.6, 25.0], ["M9", 318.6, 75.0], ["M9", 318.6, 125.0], ["M9", 318.6, 175.0], ["M9", 318.6, 225.0]]

# RELEASE 2.0
# Release 2.0 is a new layout of release 1.2's function at lower power, and a drop-in
# replacement of release 1.2 for the chip. The start is the release 1.2 layout, rebuilt
# from its commit and checked against its released SHA-256 by the flow (make release-1.2),
# and the chip sees the same ports, pin shapes and order, and outline. Every base layer
# may change.
[frozen]
start = "build/release-1.2/source/build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.2 in the chip without a change to the chip's floorplan or wiring"

# POWER AT THE WORKLOAD
# Release 1.2 took 101.7 mW at the workload (run r22); release 2.0 is held 10% below it,
# on the same workload run at the same corner.
[[goal]]
figure = "power_mw"
max = 91.5
