# Arbiter B0 sign-off

include = "signoff/xbar_arbiter.limits.toml"
# The design file names the patched RTL and runs the bench with the model in
# B0 mode. make b0-design writes it.
design = "$build/b0/designs/xbar_arbiter_b0.json"

# build folder, which a trial run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/xbar_arbiter_b0/results/1_2_yosys.v"
odb = "$build/xbar_arbiter_b0/results/6_final.odb"
gds = "$build/xbar_arbiter_b0/results/6_final.gds"

# The bench runs the whole slice, whose quadrants hold the staging SRAM.
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# B0 changes metal and vias only, on the routed A0 database.
[frozen]
start = "$build/xbar_arbiter/results/6_final.odb"
keep = ["placement", "base_layers", "pins", "outline"]
reason = "B0 is a metal-only respin, so every A0 instance keeps its cell, place and Vt"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# bench runs beyond the design file's twelve, for coverage and mutants
[[extra_bench]]
top = "xbar_tb"
files = [
  "$build/b0/rtl/xbar_egress_merge.sv",
  "$build/b0/rtl/xbar_ingress_lane.sv",
  "$build/b0/rtl/xbar_mux_stage.sv",
  "$build/b0/rtl/xbar_output_stage.sv",
  "$build/b0/rtl/xbar_quadrant.sv",
  "$build/b0/rtl/xbar_quadrant_lane.sv",
  "$build/b0/rtl/xbar_quadrant_registers.sv",
  "$build/b0/rtl/xbar_read_controller.sv",
  "$build/b0/rtl/xbar_reserved_status.sv",
  "$build/b0/rtl/xbar_schedule_pipe.sv",
  "$build/b0/rtl/xbar_select_pipeline.sv",
  "$build/b0/rtl/xbar_slice.sv",
  "$build/b0/rtl/xbar_slice_registers.sv",
  "$build/b0/rtl/xbar_staging_ram.sv",
  "$build/b0/rtl/xbar_write_controller.sv",
  "tb/xbar_bench_pkg.sv",
  "tb/xbar_model.sv",
  "tb/xbar_line_cards.sv",
  "tb/xbar_ring_driver.sv",
  "tb/xbar_scoreboard.sv",
  "tb/xbar_tb.sv",
]
plusargs = [
  "+test=idle_busy +revision_b0",
  "+test=offset +revision_b0",
  "+test=single_cell +revision_b0",
  "+test=misroute +seed=2 +revision_b0",
  "+test=misroute +seed=3 +revision_b0",
  "+test=misroute +seed=4 +revision_b0",
  "+test=misroute +seed=5 +revision_b0",
]

# modes
[[mode]]
name = "func"
sdc = ["constraints/xbar_arbiter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_arbiter.shift.sdc"]

# port budgets
[[timing.port]]
name = ["request_*"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["schedule_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["core_rst_n"]
modes = ["func"]
input_ns = [0.0, 0.6]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# clock crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_transfer.toggle"]
reason = "the toggle of the settings transfer enters the core through a two-flop synchronizer"

# Synthesis names the held register after either of its nets (held_value or core_value).
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_transfer.*_value"]
reason = "the held matching enable and schedule offset are loaded only on a change of the synchronized toggle, at least two core cycles after they were written"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, so scan_in and scan_out are rewired and scan_en stays low in functional comparison"
