# Quadrant B0 sign-off

include = "signoff/xbar_quadrant.limits.toml"
# The design file names the patched RTL and runs the bench with the model in
# B0 mode. make b0-design writes it.
design = "$build/b0/designs/xbar_quadrant_b0.json"

# build folder, which a trial run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/xbar_quadrant_b0/results/1_2_yosys.v"
odb = "$build/xbar_quadrant_b0/results/6_final.odb"
gds = "$build/xbar_quadrant_b0/results/6_final.gds"

# B0 changes metal and vias only, on the routed A0 database.
[frozen]
start = "$build/xbar_quadrant/results/6_final.odb"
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
  "$build/b0/rtl/xbar_arbiter.sv",
  "$build/b0/rtl/xbar_arbiter_registers.sv",
  "$build/b0/rtl/xbar_egress_merge.sv",
  "$build/b0/rtl/xbar_ingress_lane.sv",
  "$build/b0/rtl/xbar_match_engine.sv",
  "$build/b0/rtl/xbar_request_matrix.sv",
  "$build/b0/rtl/xbar_round_robin.sv",
  "$build/b0/rtl/xbar_schedule_delay.sv",
  "$build/b0/rtl/xbar_schedule_pipe.sv",
  "$build/b0/rtl/xbar_slice.sv",
  "$build/b0/rtl/xbar_slice_registers.sv",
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
sdc = ["constraints/xbar_quadrant.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xbar_quadrant.shift.sdc"]

# staging SRAM
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[power]
macro_mw = { fakeregfile_64x64 = 1.5 }

# port budgets
# The top drives the lanes and the schedule from its own registers, so these
# inputs keep at least 30 ps at the fast corner (specification, Port budgets).
[[timing.port]]
name = ["lane_in_*"]
modes = ["func"]
input_ns = [0.03, 0.5]

[[timing.port]]
name = ["lane_out_*"]
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["schedule_*"]
modes = ["func"]
input_ns = [0.03, 0.3]

[[timing.port]]
name = ["lane_in_*", "schedule_*"]
modes = ["shift"]
input_ns = [0.03, 4.0]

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
from = ["u_registers.overflow_flag"]
reason = "each sticky overflow flag is read by the ring through its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.fault_flag"]
reason = "the sticky lane-fault flag is read by the ring through its own two-flop synchronizer"

# The ECO script takes the spare flop nearest the synchronizer, so the flag
# goes by the spare's name.
[[crossing]]
scheme = "synchroniser"
from = ["spare_group*_flop_*"]
to = ["u_registers.u_late_sync*"]
reason = "the sticky late-cell flag is read by the ring through the reserved two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_registers.core_active"]
reason = "the core reset state reaches the ring through a two-flop synchronizer, so that a status access is refused while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_clear_transfer.toggle"]
reason = "the toggle of the status clear transfer enters the core through a two-flop synchronizer"

# Synthesis names the held register after either of its nets (held_value or core_value).
[[crossing]]
scheme = "qualified"
from = ["u_registers.u_clear_transfer.*_value"]
reason = "the held clear mask is loaded only on a change of the synchronized toggle, at least two core cycles after it was written"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops and stitches the chains after synthesis, so scan_in and scan_out are rewired and scan_en stays low in functional comparison"

# The bench's late-cell run makes lanes 3 and 4 late, so a flag that misses
# another lane passes it and must fail the late-flag run.
[[fault]]
patch = "tests/cases/fault_b0_late_lane.patch"
build = "make b0-design"
fails = "bench"
