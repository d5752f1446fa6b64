include = "signoff/trs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trs/results/asap7/trs/base/1_2_yosys.v"
# The timing ECO's variant (eco/timing-route-p.tcl, make print-variant)
odb = "build/trs/results/asap7/trs/eco/6_final.odb"
gds = "build/trs/results/asap7/trs/eco/6_final.gds"

# Own models with the LEF's pins; the kit's register-file model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The kit's single-port model ORs each write into the word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

# Directed cases of the APB crossing across a core reset, repeated
# completions and the INDEX check at a scene's start
[[extra_bench]]
top = "trs_defects_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram7_256x32.sv", "tests/bench/trs_defects_tb.sv"]
plusargs = [
  "+test=apb_write_across_reset,apb_read_across_reset +seed=1",
  "+test=repeat_counted_once,index_after_start +seed=2"
]

# Cycle counts of the interface at the ports: APB access times, the
# earliest ring tail after the last completion, error bits within their bound
[[extra_bench]]
top = "trs_bounds_tb"
files = ["tb/macros/fakeregfile_128x64.sv", "tb/macros/fakeram7_256x32.sv", "tests/bench/trs_bounds_tb.sv"]
plusargs = [
  "+test=apb_timing,ring_earliest +seed=1",
  "+test=error_within +seed=2"
]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["penable", "paddr[0]", "paddr[1]"]
reason = "APB transfers start on psel alone and registers are word addressed (interface, Registers)"

[[allow]]
what = "unread_input"
names = [
  "scene_data[71]", "scene_data[79]", "scene_data[80]", "scene_data[81]", "scene_data[82]", "scene_data[83]",
  "scene_data[84]", "scene_data[85]", "scene_data[86]", "scene_data[87]", "scene_data[88]", "scene_data[89]",
  "scene_data[90]", "scene_data[91]", "scene_data[92]", "scene_data[93]", "scene_data[94]", "scene_data[95]",
  "scene_data[96]", "scene_data[97]", "scene_data[98]", "scene_data[99]", "scene_data[100]", "scene_data[101]",
  "scene_data[102]", "scene_data[103]", "scene_data[104]", "scene_data[105]", "scene_data[106]", "scene_data[107]",
  "scene_data[108]", "scene_data[109]", "scene_data[110]", "scene_data[111]", "scene_data[112]", "scene_data[113]",
  "scene_data[114]", "scene_data[115]", "scene_data[116]", "scene_data[117]", "scene_data[118]", "scene_data[119]",
  "scene_data[120]", "scene_data[121]", "scene_data[122]", "scene_data[123]", "scene_data[124]", "scene_data[125]",
  "scene_data[126]", "scene_data[127]"
]
reason = "reserved bits of the scene record, ignored (interface, Scene record)"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.first_stage"]
modes = ["func"]
reason = "core reset, synchronized on both edges by two clk flops"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_apb.first_stage"]
modes = ["func"]
reason = "APB reset, synchronized on both edges by two pclk flops"

[[crossing]]
scheme = "reset"
from = ["u_reset_apb.second_stage"]
modes = ["func"]
reason = "the APB domain's reset state, synchronized into clk so that the core side takes no request while APB is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_regs.acknowledge", "u_scoreboard.running"]
reason = "four-phase request and acknowledge of an APB access, and the core's running state, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_write", "u_apb.request_write_data", "u_apb.request_address"]
reason = "held in pclk registers while the request is high; the core side loads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_error"]
reason = "held in clk registers from the take until the request is seen low, through a core reset too; the APB side loads them only while its request and the synchronized acknowledge are high"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_out is tied low in the RTL"

# Release 1.2 goals: power and area recovered on the full rebuild, with no
# timing margin given up. Release 1.0's figures (signoff-h-full) are 150.08
# mW, 59,700 cells, 8,926.6 um2, 65.2 ps of setup slack at SS and 4.2 ps of
# hold slack at FF.
[[goal]]
figure = "power_mw"
max = 110

# The cell goal (at most 56,000) was missed by three attempts and stands in
# signoff/pending under placed_cells with its best figure and cause; the
# figure is still computed and recorded.
[[goal]]
figure = "placed_cells"

[[goal]]
figure = "cell_area_um2"
max = 8750

[[goal]]
figure = "setup_slack_ns"
min = 0.040

[[goal]]
figure = "hold_slack_ns"
min = 0.004

# Hand-off views
[[rebuilt]]
committed = "handoff/trs.lef"
built = "build/views/trs.lef"

[[rebuilt]]
committed = "handoff/trs_pins.txt"
built = "build/views/trs_pins.txt"

[[rebuilt]]
committed = "handoff/trs_slow.lib"
built = "build/views/trs_slow.lib"

[[rebuilt]]
committed = "handoff/trs_fast.lib"
built = "build/views/trs_fast.lib"

# Faults that the project's own checks must catch
# Each needs a routed database, its views or a gate simulation, so they run
# only in a release run. They plant into the variant that the make targets
# read, eco while the release has timing edits.
[[fault]]
name = "swapped_scan_inputs"
build = "tclsh tests/faults/swap_scan_inputs.tcl"
command = "make scan-sim"
says = "scan_trace: chain 3 starts at scan_in[4]"
needs = ["build/trs/results/asap7/trs/eco/6_final.v"]
release = true

[[fault]]
name = "open_reset_synchronizer"
build = "tclsh tests/faults/cut_reset_synchronizer.tcl"
command = "make xcheck"
says = "scene_ready is unknown"
needs = ["build/trs/results/asap7/trs/eco/6_final.v", "build/trs/results/asap7/trs/base/1_2_yosys.v"]
release = true

[[fault]]
name = "weak_clock_root"
build = "openroad -no_init -exit tests/faults/weak_clock_buffer.tcl"
command = "make check-clocks"
says = "clk insertion delay is"
needs = ["build/trs/results/asap7/trs/eco/6_final.odb", "build/trs/results/asap7/trs/eco/6_final.spef"]
release = true

[[fault]]
name = "signals_on_m8"
patch = "tests/faults/routing_layer_m8.patch"
command = "make check-layout"
says = "flow/config.mk sets MAX_ROUTING_LAYER to M8, not M7"
needs = ["build/trs/results/asap7/trs/eco/6_final.odb"]
release = true

[[fault]]
name = "edited_model_arc"
build = "tclsh tests/faults/model_setup_arc.tcl"
command = "make check-model"
says = "FAIL scene_valid setup (rise)"
needs = [
  "build/trs/results/asap7/trs/eco/6_final.odb", "build/trs/results/asap7/trs/eco/6_final.spef",
  "build/views/trs_slow.lib", "build/views/trs_fast.lib"
]
release = true
