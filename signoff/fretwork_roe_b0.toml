# Fretwork-ROE B0 sign-off configuration

include = "signoff/fretwork_roe.limits.toml"
design = "design.json"

patience = 4

# A0's flow folder and the ECO's own
[vars]
flow = "build/flow"
eco = "build/eco"

# B0 is proved against A0's routed netlist and judged on its own database
[files]
synth = "$flow/5_3_vt.v"
odb = "$eco/b0_vt.odb"
def = "$eco/b0_vt.def"
gds = "$eco/6_final.gds"

# Hold uncertainty of the B0 stepping, setup as in A0
[[timing.clock]]
name = ["clk"]
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = ["ring_clk"]
uncertainty_ns = [0.010, 0.027]

# Everything but added and resized cells stays as A0 left it
[frozen]
start = "$flow/5_3_vt.odb"
keep = ["ports", "logic", "pins", "pin_order", "outline", "clock_tree"]

# At most 3% of A0's 68,690 standard cells (run r16, own cell check) may move
[[goal]]
figure = "cells_moved"
max = 2060

# Outline as in A0
[[goal]]
figure = "die_width_um"
min = 279.503
max = 279.505

[[goal]]
figure = "die_height_um"
min = 155.519
max = 155.521

# Power from the bench's workload, fed over the M9 supply pins
[power]
mode = "func"
workload = "test=workload"

# Modes with B0's constraints, the functional one first
[[mode]]
name = "func"
sdc = ["eco/func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/shift.sdc"]

# SRAMs, with the behavioural models that the bench uses
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops replace the plain flops after floorplan, and the chains are stitched by location after global placement"

# Clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each taken through a two-flop reset synchronizer in both clock domains"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "init_req", "snapshot_req"]
reason = "request levels of the ring-to-core handshakes, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["cfg_ack", "init_ack", "snapshot_ack", "core_ready"]
reason = "acknowledge levels and the core-ready flag, each through a two-flop synchronizer in the ring domain"

[[crossing]]
scheme = "qualified"
from = ["cfg_data", "init_req_source", "init_req_psn"]
reason = "held stable by the ring node while its request is up, and captured in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["snapshot_drop_count", "snapshot_dup_count"]
reason = "counter snapshot held by the core while its acknowledge is up, and captured in the ring node only after the synchronized acknowledge"

# Netlist exceptions
[[allow]]
what = "constant_output"
names = ["dlv_data[63]", "rsd_data[33]", "rsd_data[34]", "rsd_data[35]", "rsd_data[36]", "rsd_data[37]", "rsd_data[38]", "rsd_data[39]", "rsd_data[40]", "rsd_data[41]", "rsd_data[42]", "rsd_data[43]", "rsd_data[44]", "rsd_data[45]", "rsd_data[46]", "rsd_data[47]", "rsd_data[48]", "rsd_data[49]", "rsd_data[50]", "rsd_data[51]", "rsd_data[52]", "rsd_data[53]", "rsd_data[54]", "rsd_data[55]", "rsd_data[56]", "rsd_data[57]", "rsd_data[58]", "rsd_data[59]", "rsd_data[60]", "rsd_data[61]", "rsd_data[62]", "rsd_data[63]"]
reason = "reserved record bits, driven 0 as the interface specification states"

[[allow]]
what = "unread_input"
names = ["desc_data[61]", "desc_data[62]", "desc_data[63]", "desc_data[64]", "desc_data[65]", "desc_data[66]", "desc_data[67]", "desc_data[68]", "desc_data[69]", "desc_data[70]", "desc_data[71]", "desc_data[72]", "desc_data[73]", "desc_data[74]", "desc_data[75]", "desc_data[76]", "desc_data[77]", "desc_data[78]", "desc_data[79]", "desc_data[80]", "desc_data[81]", "desc_data[82]", "desc_data[83]", "desc_data[84]", "desc_data[85]", "desc_data[86]", "desc_data[87]", "desc_data[88]", "desc_data[89]", "desc_data[90]", "desc_data[91]", "desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]", "desc_data[96]", "desc_data[97]", "desc_data[98]", "desc_data[99]", "desc_data[100]", "desc_data[101]", "desc_data[102]", "desc_data[103]", "desc_data[104]", "desc_data[105]", "desc_data[106]", "desc_data[107]", "desc_data[108]", "desc_data[109]", "desc_data[110]", "desc_data[111]", "desc_data[112]", "desc_data[113]", "desc_data[114]", "desc_data[115]", "desc_data[116]", "desc_data[117]", "desc_data[118]", "desc_data[119]", "desc_data[120]", "desc_data[121]", "desc_data[122]", "desc_data[123]", "desc_data[124]", "desc_data[125]", "desc_data[126]", "desc_data[127]"]
reason = "parser fields that other consumers of the descriptor use; this block does not read them"

# Coverage exclusions
[[coverage.exclude]]
module = "roe_event_counter"
text = ["end else if (increment & low_full) begin"]
reason = "the high half carries only after 16,777,215 counted records, far more cycles than the bench's 40-second budget can simulate"

[[coverage.exclude]]
module = "roe_park"
text = ["default: begin"]
reason = "the walker's state register only ever takes the six encoded states, so no input reaches the two unused codes"
