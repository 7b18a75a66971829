# Quadrant sign-off

include = "signoff/xbar_quadrant.limits.toml"
design = "designs/xbar_quadrant.json"

# build folder, which a trial run may point elsewhere with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/xbar_quadrant/results/1_2_yosys.v"
odb = "$build/xbar_quadrant/results/6_final.odb"
gds = "$build/xbar_quadrant/results/6_final.gds"

# bench runs beyond the design file's twelve, for coverage and mutants
[[extra_bench]]
top = "xbar_tb"
files = [
  "rtl/xbar_arbiter.sv",
  "rtl/xbar_arbiter_registers.sv",
  "rtl/xbar_egress_merge.sv",
  "rtl/xbar_ingress_lane.sv",
  "rtl/xbar_match_engine.sv",
  "rtl/xbar_request_matrix.sv",
  "rtl/xbar_round_robin.sv",
  "rtl/xbar_schedule_delay.sv",
  "rtl/xbar_schedule_pipe.sv",
  "rtl/xbar_slice.sv",
  "rtl/xbar_slice_registers.sv",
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
