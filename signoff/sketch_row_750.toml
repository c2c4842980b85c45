# Sketch row partition, release 1.3: release 1.2's function at a 750 ps core clock, laid out anew from RTL on all
# layers, with spare islands planned on the first placement
include = ["signoff/sketch_row_750.limits.toml"]
design = "designs/sketch_row_750.json"

[files]
synth = "build/sketch_row_750/synth/sketch_row.v"
def = "build/sketch_row_750/6_final.def"
gds = "build/sketch_row_750/6_final.gds"

# The speed grade drops into release 1.2's place on the chip: its outline, ports, pins and pin order stay those of
# release 1.2, while every cell and wire is new
[frozen]
start = "build/sketch_row_metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]

[[mode]]
name = "func"
sdc = ["flow/constraints/sketch_row_750_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/sketch_row_750_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["build/r13/tree/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Port budgets of the partition at 750 ps, set from flat timing of the first routed release 1.3 top (run r27);
# the reasons stand in flow/constraints/sketch_row_750.sdc
[[timing.port]]
name = ["bcast_*"]
modes = ["func"]
input_pct = [3, 65]

[[timing.port]]
name = ["result_*"]
modes = ["func"]
output_pct = [0, 52]

[[timing.port]]
name = ["row_ready"]
modes = ["func"]
output_pct = [0, 30]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 78]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# In shift mode the specification's limits leave the top's ring outputs half the period outside, and the ring
# outputs of u_row3 drive them, so the partition leaves 60% of the period outside its ring outputs, for the top's
# wire to its ports. Release 1.0 left 50%, which the top could not keep.
[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_pct = [0, 60]

[[timing.port]]
name = ["bcast_*"]
modes = ["shift"]
input_pct = [0.45, 50]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0, 65]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Clock-domain crossings, from the netlist's list
[[crossing]]
scheme = "synchroniser"
from = ["clearing", "u_registers.u_ring_node.req_toggle", "u_registers.u_ring_target.ack_toggle"]
reason = "the busy flag and the two handshake toggles each pass a two-flop synchroniser"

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
scheme = "qualified"
from = ["u_registers.u_ring_node.req_write", "u_registers.u_ring_node.req_wdata", "u_registers.u_ring_node.req_addr"]
reason = "held stable from before the request toggle changes until the acknowledge returns; taken when the synchronised toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_ring_target.answer_data", "u_registers.u_ring_target.answer_code", "u_registers.u_ring_target.answer_refused"]
reason = "held stable from before the acknowledge toggle changes until the next request; taken when the synchronised toggle changes"
