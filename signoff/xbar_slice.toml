# Slice sign-off

include = ["signoff/xbar_slice.limits.toml", "signoff/xbar_slice.bumps.toml"]
design = "design.json"

[files]
synth = "build/xbar_slice/results/1_2_yosys.v"
odb = "build/xbar_slice/results/6_final.odb"
gds = "build/xbar_slice/results/6_final.gds"

# bench runs beyond the design file's twelve, for coverage and mutants
[[extra_bench]]
top = "xbar_tb"
files = [
  "tb/xbar_bench_pkg.sv",
  "tb/xbar_model.sv",
  "tb/xbar_line_cards.sv",
  "tb/xbar_ring_driver.sv",
  "tb/xbar_scoreboard.sv",
  "tb/xbar_tb.sv",
]
plusargs = [
  "+test=starvation",
  "+test=misroute +seed=2",
  "+test=misroute +seed=3",
  "+test=misroute +seed=4",
  "+test=misroute +seed=5",
]

# modes
[[mode]]
name = "func"
sdc = ["constraints/xbar_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_slice.shift.sdc"]

# hardened partitions
[[macro]]
name = "xbar_quadrant"
lef = "build/xbar_quadrant/views/xbar_quadrant_final.lef"
gds = "build/xbar_quadrant/results/6_final.gds"
lib = { slow = "build/xbar_quadrant/views/xbar_quadrant_slow.lib", typical = "build/xbar_quadrant/views/xbar_quadrant_typical.lib", fast = "build/xbar_quadrant/views/xbar_quadrant_fast.lib" }

[[macro]]
name = "xbar_arbiter"
lef = "build/xbar_arbiter/views/xbar_arbiter_final.lef"
gds = "build/xbar_arbiter/results/6_final.gds"
lib = { slow = "build/xbar_arbiter/views/xbar_arbiter_slow.lib", typical = "build/xbar_arbiter/views/xbar_arbiter_typical.lib", fast = "build/xbar_arbiter/views/xbar_arbiter_fast.lib" }

# staging SRAM inside the quadrants
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Supply sources: the fabric chip's bumps as points on the M9 straps under
# each pad, in the generated file included above.

# port budgets
[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.5]

# static in func, so only the part of the cycle that the column leaves
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps the top's own flops for scan flops and stitches its chains after synthesis, so scan_in and scan_out are rewired and scan_en stays low in functional comparison"
