# Occupancy sampler top level, release 1.3: release 1.2's function at a 750 ps core clock, laid out anew from RTL
# on all layers, with spare islands planned on the first placement
include = ["signoff/occupancy_sampler_750.limits.toml"]
design = "designs/occupancy_sampler_750.json"

[files]
synth = "build/occupancy_sampler_750/synth/occupancy_sampler.v"
def = "build/occupancy_sampler_750/6_final.def"
gds = "build/occupancy_sampler_750/6_final.gds"

# The speed grade drops into release 1.2's place on the chip: its outline, ports, pins and pin order stay those of
# release 1.2, while every cell and wire is new
[frozen]
start = "build/occupancy_sampler_metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/constraints/occupancy_sampler_750_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/occupancy_sampler_750_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r13/tree/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/r13/tree/models/fakeram7_64x256.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_ss.lib", typical = "views/pvt_sensor_tt.lib", fast = "views/pvt_sensor_ff.lib" }
model = ["build/r13/tree/models/pvt_sensor.sv"]

[[macro]]
name = "sketch_row"
lef = "build/sketch_row_750/views/sketch_row.lef"
lib = { slow = "build/sketch_row_750/views/sketch_row_slow.lib", typical = "build/sketch_row_750/views/sketch_row_typical.lib", fast = "build/sketch_row_750/views/sketch_row_fast.lib" }
gds = "build/sketch_row_750/6_final.gds"
report = "build/signoff/sketch_row_750/report.json"

[[allow]]
what = "unread_input"
names = ["lnk_rsp_valid"]
reason = "responses arrive a fixed link latency after their requests, so the walker takes them by its own request tags and reads the valid pin only in an assertion"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement, where the partitions' chains are also joined to their ports"

# Clock-domain crossings at the top, from the netlist's list
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.req_toggle", "u_ring_target.ack_toggle"]
reason = "the two handshake toggles of the top's ring node each pass a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_top_control.ready_for_ring"]
reason = "the core's registered ready flag passes a two-flop synchroniser into the ring domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_row0.core_rst_n", "u_row1.core_rst_n", "u_row2.core_rst_n", "u_row3.core_rst_n", "u_row0.ring_rst_n", "u_row1.ring_rst_n", "u_row2.ring_rst_n", "u_row3.ring_rst_n"]
reason = "the raw resets go to each partition's reset pins, and every partition synchronises them into both of its domains, which its own sign-off verifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each into the reset synchronisers of both domains"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in test mode the reset pins bypass the synchronisers and drive the synchronous resets directly, and the tester holds them still through shift and capture"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_row*.scan_in"]
modes = ["func"]
reason = "the rows' core chain inputs have a func-mode setup false path, so they count as asynchronous there; with scan_en at 0 no flop takes its scan input, which the scan input check of the routed netlists proves, and the same paths are timed on core_clk in shift mode"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.req_write", "u_ring_node.req_wdata", "u_ring_node.req_addr"]
reason = "held stable from before the request toggle changes until the acknowledge returns; taken when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_target.answer_data", "u_ring_target.answer_code", "u_ring_target.answer_refused"]
reason = "held stable from before the acknowledge toggle changes until the next request; taken when the synchronised toggle changes"
