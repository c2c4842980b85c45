# Occupancy sampler top level, release 1.2 spare base: release 1.1 with the REVISION register and spare islands,
# as an all-layer ECO on the release 1.1 layout
include = ["signoff/occupancy_sampler.limits.toml", "signoff/occupancy_sampler_spare_except.toml"]
design = "designs/occupancy_sampler_spare.json"

[files]
synth = "build/occupancy_sampler_spare/synth/occupancy_sampler.v"
def = "build/occupancy_sampler_spare/6_final.def"
gds = "build/occupancy_sampler_spare/6_final.gds"

# The spare base keeps the release 1.1 layout, its clock tree included, but for the patched logic and the spares
[frozen]
start = "build/occupancy_sampler_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Goals of the spare base. They were first set from an estimate of 20 islands and a REVISION patch of about 40
# cells (cells added at most 400, removed 60, nets rerouted 400), and the first runs of the stage missed them: the
# island plan needs 31 islands of 13 cells and a tie cell along the spine for a reach of 27 um with its margin,
# and the patch method replaces whole register-input cones, so the REVISION read takes the read multiplexer's cones
# of 8 bits (144 cells, 70 released cells removed, 137 signals tapped). These goals are set again from that plan
# and that patch: 144 patch cells and 70 repair buffers, 405 spares, 8 revision tie cells and up to 60 hold cells
# on the scan links; the 70 cells that the patch releases; no released cell resized or moved; and the patch's 145
# nets with the islands' 160 tie, clock and scan nets, doubled for the router's neighbours, and more for the
# spine's crowded wires.
[[goal]]
figure = "cells_added"
max = 700

[[goal]]
figure = "cells_removed"
max = 80

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

[[mode]]
name = "func"
sdc = ["flow/constraints/occupancy_sampler_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/occupancy_sampler_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/spare/tree/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["build/spare/tree/models/fakeram7_64x256.sv"]

[[macro]]
name = "pvt_sensor"
lef = "views/pvt_sensor.lef"
lib = { slow = "views/pvt_sensor_ss.lib", typical = "views/pvt_sensor_tt.lib", fast = "views/pvt_sensor_ff.lib" }
model = ["build/spare/tree/models/pvt_sensor.sv"]

[[macro]]
name = "sketch_row"
lef = "build/sketch_row_spare/views/sketch_row.lef"
lib = { slow = "build/sketch_row_spare/views/sketch_row_slow.lib", typical = "build/sketch_row_spare/views/sketch_row_typical.lib", fast = "build/sketch_row_spare/views/sketch_row_fast.lib" }
gds = "build/sketch_row_spare/6_final.gds"
report = "build/signoff/sketch_row_spare/report.json"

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
from = ["u_ring_target.ack_rdata", "u_ring_target.ack_code"]
reason = "held stable from before the acknowledge toggle changes until the next request; taken when the synchronised toggle changes"
