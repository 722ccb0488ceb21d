include = "signoff/omu.limits.toml"
design = "designs/omu_eco.json"
patience = 2

[files]
synth = "build/fix/late/synth.v"
def = "build/eco/round1/final.def"
gds = "build/eco/round1/final.gds"

# FROZEN BASE
# The ECO changes cell sizes and thresholds only, on the routed fixed base.
[frozen]
start = "build/fix/late/final.def"
keep = ["ports", "pins", "outline", "logic", "clock_tree"]

# GOALS
[[goal]]
figure = "period_ns"
max = 1.25

# MODES
[[mode]]
name = "func"
sdc = ["build/eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["func"]
reason = "asynchronous reset pins, each into its own two-flop synchronizer (omu_reset_sync) that drives every reset of its domain"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "presetn"]
modes = ["shift"]
reason = "the reset synchronizers stay off the scan chains and have no bypass, so shift mode sees the same two-flop chains"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request$*", "u_apb.core.acknowledge$*", "u_apb.core.busy$*", "u_apb.core.offline$*", "u_apb.core_state_sync.stage2[0]*"]
reason = "four-phase request and acknowledge levels, the core's busy and in-reset levels, and the in-reset level as pclk sees it on its way back, each through omu_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.hold_address*", "u_apb.hold_write$*", "u_apb.hold_wdata*", "u_apb.core.response_data*"]
reason = "address, write flag and data are held while the request is up, and read data while the acknowledge is up; the synchronized request and acknowledge enable their capture"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two lowest bits are ignored"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# EXTRA BENCH
# These checks bind to the clock-gate cells and the merge queue macro. The design's own bench may not
# reach inside the design, so they run as a bench of their own, which a release does not count.
[[extra_bench]]
top = "omu_tb"
files = [
  "build/fix/tb/omu_tb.sv",
  "build/fix/tb/omu_tb_apb.sv",
  "build/fix/tb/omu_tb_points.sv",
  "build/fix/tb/omu_tb_records.sv",
  "build/fix/tb/omu_tb_stimulus.sv",
  "build/fix/tb/omu_tb_checks.sv",
  "tb/macros/fakeram7_2048x39.sv",
  "tb/macros/fakeram7_256x256.sv",
  "tb/macros/fakeram_256x64.sv",
  "tb/macros/fakeregfile_64x64.sv",
]
plusargs = ["+test=merges"]

# BUMPS (written by flow/bumps.py from the power grid; do not edit by hand)
[power.sources]
VDD = [
  ["M9", 39.660, 19.160],
  ["M9", 39.660, 27.160],
  ["M9", 39.660, 35.160],
  ["M9", 39.660, 69.160],
  ["M9", 39.660, 77.160],
  ["M9", 39.660, 85.160],
  ["M9", 39.660, 119.160],
  ["M9", 39.660, 127.160],
  ["M9", 39.660, 135.160],
  ["M9", 39.660, 169.160],
  ["M9", 39.660, 177.160],
  ["M9", 39.660, 185.160],
  ["M9", 39.660, 219.160],
  ["M9", 39.660, 227.160],
  ["M9", 39.660, 235.160],
  ["M9", 89.660, 19.160],
  ["M9", 89.660, 27.160],
  ["M9", 89.660, 35.160],
  ["M9", 89.660, 69.160],
  ["M9", 89.660, 77.160],
  ["M9", 89.660, 85.160],
  ["M9", 89.660, 119.160],
  ["M9", 89.660, 127.160],
  ["M9", 89.660, 135.160],
  ["M9", 89.660, 169.160],
  ["M9", 89.660, 177.160],
  ["M9", 89.660, 185.160],
  ["M9", 89.660, 219.160],
  ["M9", 89.660, 227.160],
  ["M9", 89.660, 235.160],
  ["M9", 139.660, 19.160],
  ["M9", 139.660, 27.160],
  ["M9", 139.660, 35.160],
  ["M9", 139.660, 69.160],
  ["M9", 139.660, 77.160],
  ["M9", 139.660, 85.160],
  ["M9", 139.660, 119.160],
  ["M9", 139.660, 127.160],
  ["M9", 139.660, 135.160],
  ["M9", 139.660, 169.160],
  ["M9", 139.660, 177.160],
  ["M9", 139.660, 185.160],
  ["M9", 139.660, 219.160],
  ["M9", 139.660, 227.160],
  ["M9", 139.660, 235.160],
  ["M9", 189.660, 19.160],
  ["M9", 189.660, 27.160],
  ["M9", 189.660, 35.160],
  ["M9", 189.660, 69.160],
  ["M9", 189.660, 77.160],
  ["M9", 189.660, 85.160],
  ["M9", 189.660, 119.160],
  ["M9", 189.660, 127.160],
  ["M9", 189.660, 135.160],
  ["M9", 189.660, 169.160],
  ["M9", 189.660, 177.160],
  ["M9", 189.660, 185.160],
  ["M9", 189.660, 219.160],
  ["M9", 189.660, 227.160],
  ["M9", 189.660, 235.160],
  ["M9", 239.660, 19.160],
  ["M9", 239.660, 27.160],
  ["M9", 239.660, 35.160],
  ["M9", 239.660, 69.160],
  ["M9", 239.660, 77.160],
  ["M9", 239.660, 85.160],
  ["M9", 239.660, 119.160],
  ["M9", 239.660, 127.160],
  ["M9", 239.660, 135.160],
  ["M9", 239.660, 169.160],
  ["M9", 239.660, 177.160],
  ["M9", 239.660, 185.160],
  ["M9", 239.660, 219.160],
  ["M9", 239.660, 227.160],
  ["M9", 239.660, 235.160],
  ["M9", 289.660, 19.160],
  ["M9", 289.660, 27.160],
  ["M9", 289.660, 35.160],
  ["M9", 289.660, 69.160],
  ["M9", 289.660, 77.160],
  ["M9", 289.660, 85.160],
  ["M9", 289.660, 119.160],
  ["M9", 289.660, 127.160],
  ["M9", 289.660, 135.160],
  ["M9", 289.660, 169.160],
  ["M9", 289.660, 177.160],
  ["M9", 289.660, 185.160],
  ["M9", 289.660, 219.160],
  ["M9", 289.660, 227.160],
  ["M9", 289.660, 235.160],
]
VSS = [
  ["M9", 14.660, 19.160],
  ["M9", 14.660, 27.160],
  ["M9", 14.660, 35.160],
  ["M9", 14.660, 69.160],
  ["M9", 14.660, 77.160],
  ["M9", 14.660, 85.160],
  ["M9", 14.660, 119.160],
  ["M9", 14.660, 127.160],
  ["M9", 14.660, 135.160],
  ["M9", 14.660, 169.160],
  ["M9", 14.660, 177.160],
  ["M9", 14.660, 185.160],
  ["M9", 14.660, 219.160],
  ["M9", 14.660, 227.160],
  ["M9", 14.660, 235.160],
  ["M9", 64.660, 19.160],
  ["M9", 64.660, 27.160],
  ["M9", 64.660, 35.160],
  ["M9", 64.660, 69.160],
  ["M9", 64.660, 77.160],
  ["M9", 64.660, 85.160],
  ["M9", 64.660, 119.160],
  ["M9", 64.660, 127.160],
  ["M9", 64.660, 135.160],
  ["M9", 64.660, 169.160],
  ["M9", 64.660, 177.160],
  ["M9", 64.660, 185.160],
  ["M9", 64.660, 219.160],
  ["M9", 64.660, 227.160],
  ["M9", 64.660, 235.160],
  ["M9", 114.660, 19.160],
  ["M9", 114.660, 27.160],
  ["M9", 114.660, 35.160],
  ["M9", 114.660, 69.160],
  ["M9", 114.660, 77.160],
  ["M9", 114.660, 85.160],
  ["M9", 114.660, 119.160],
  ["M9", 114.660, 127.160],
  ["M9", 114.660, 135.160],
  ["M9", 114.660, 169.160],
  ["M9", 114.660, 177.160],
  ["M9", 114.660, 185.160],
  ["M9", 114.660, 219.160],
  ["M9", 114.660, 227.160],
  ["M9", 114.660, 235.160],
  ["M9", 164.660, 19.160],
  ["M9", 164.660, 27.160],
  ["M9", 164.660, 35.160],
  ["M9", 164.660, 69.160],
  ["M9", 164.660, 77.160],
  ["M9", 164.660, 85.160],
  ["M9", 164.660, 119.160],
  ["M9", 164.660, 127.160],
  ["M9", 164.660, 135.160],
  ["M9", 164.660, 169.160],
  ["M9", 164.660, 177.160],
  ["M9", 164.660, 185.160],
  ["M9", 164.660, 219.160],
  ["M9", 164.660, 227.160],
  ["M9", 164.660, 235.160],
  ["M9", 214.660, 19.160],
  ["M9", 214.660, 27.160],
  ["M9", 214.660, 35.160],
  ["M9", 214.660, 69.160],
  ["M9", 214.660, 77.160],
  ["M9", 214.660, 85.160],
  ["M9", 214.660, 119.160],
  ["M9", 214.660, 127.160],
  ["M9", 214.660, 135.160],
  ["M9", 214.660, 169.160],
  ["M9", 214.660, 177.160],
  ["M9", 214.660, 185.160],
  ["M9", 214.660, 219.160],
  ["M9", 214.660, 227.160],
  ["M9", 214.660, 235.160],
  ["M9", 264.660, 19.160],
  ["M9", 264.660, 27.160],
  ["M9", 264.660, 35.160],
  ["M9", 264.660, 69.160],
  ["M9", 264.660, 77.160],
  ["M9", 264.660, 85.160],
  ["M9", 264.660, 119.160],
  ["M9", 264.660, 127.160],
  ["M9", 264.660, 135.160],
  ["M9", 264.660, 169.160],
  ["M9", 264.660, 177.160],
  ["M9", 264.660, 185.160],
  ["M9", 264.660, 219.160],
  ["M9", 264.660, 227.160],
  ["M9", 264.660, 235.160],
]
# END OF BUMPS
