include = "signoff/eure_mmt.limits.toml"
design = "design.json"

# FROZEN START
# Ports, pin shapes, pin order, die and core stay as release 1.2 has them. The start holds the
# die, core rows, macros and pins of release 1.2's routed layout (make start-def).
[frozen]
start = "flow/start_release12.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "each release is built again from its RTL on the same floorplan scripts, so cells and wires are new, while ports, pin shapes, pin order, die and core stay as released in release 1.2"

# WORKLOAD TARGETS
# Isolated and loaded latency on the workload stay as in release 1.2.
[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "bench_loaded_latency_cycles"
max = 29

# A trial layout in another build folder is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/synth/eure_mmt.v"
def = "$build/route/eure_mmt.def"
gds = "$build/route/eure_mmt.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.sv"]

# OUTLINE
# Frozen with the RTL: 56% of the cells and macros synthesized at bffd49c at 1.41:1,
# with 2.16 um from each core edge to the die edge.
[[goal]]
figure = "die_width_um"
max = 229.284

[[goal]]
figure = "die_height_um"
max = 164.16

[[goal]]
figure = "core_area_um2"
max = 35959

# SCAN PORT BUDGETS
# The scan ports carry no data in the functional mode, and take 40% of their chain's clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 40]

# While shifting, the tester takes 40% of the 10 ns scan period on each side, and the
# functional ports get the same budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["*.wr_gray*", "*.rd_gray*"]
reason = "hit FIFO pointers, Gray coded, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["*.rd_ready*"]
reason = "hit FIFO ready flag, a level that rises once the read side has left the lane reset"

[[crossing]]
scheme = "synchroniser"
from = ["*.frame_errors_gray*", "*.fifo_overflows_gray*"]
reason = "lane error counters, Gray coded and stepping by one count at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*.req_toggle*", "*.ack_toggle*"]
reason = "ring access request and acknowledge toggles"

[[crossing]]
scheme = "synchroniser"
from = ["*.core_ready*"]
reason = "core ready level, read by the ring node to answer while the core is in reset or clearing"

[[crossing]]
scheme = "qualified"
from = ["*u_fifo.slot*"]
reason = "hit FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["*.req_command*", "*.req_address*", "*.req_wdata*", "*.ack_status*", "*.ack_rdata*"]
reason = "ring request and response, held until the other side has seen the toggle"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n", "rst_rx*_n"]
modes = ["func"]
reason = "asynchronous resets, each released through reset synchronizers in the domains that use it"

[[crossing]]
scheme = "static"
from = ["rst_core_n", "rst_ring_n", "rst_rx*_n"]
modes = ["shift"]
reason = "resets are held inactive by case analysis while the chains shift"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by location during layout"

# HAND-OFF VIEWS
# The top takes the abstract, the timing views, the constraints and the lane pins from
# handoff/, which make handoff-update renews from the views that make handoff builds.
[[rebuilt]]
committed = "handoff/eure_mmt.lef"
built = "$build/handoff/eure_mmt.lef"

[[rebuilt]]
committed = "handoff/eure_mmt_*.lib"
built = "$build/handoff/eure_mmt_*.lib"

[[rebuilt]]
committed = "handoff/eure_mmt_*.sdc"
built = "$build/handoff/eure_mmt_*.sdc"

[[rebuilt]]
committed = "handoff/eure_mmt_lane_pins.csv"
built = "$build/handoff/eure_mmt_lane_pins.csv"
