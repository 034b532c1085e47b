# Sign-off of the carrier partition's metal-only ECO
include = "signoff/bnd_carrier.limits.toml"
design = "build/eco/bnd_carrier/design.json"

[files]
synth = "build/eco/bnd_carrier/1_synth.v"
odb = "build/flow/bnd_carrier_metal_eco/6_final.odb"
gds = "build/flow/bnd_carrier_metal_eco/6_final.gds"

[frozen]
start = "build/flow/bnd_carrier/6_final.odb"
keep = ["base_layers", "placement", "logic", "pins", "outline"]
reason = "a metal-only ECO reconnects spare cells that are already placed, so every cell keeps its master and place, the fill stays, and the partition keeps its pins and outline. The logic holds while a patch only moves loads between equal gates, and a functional change takes logic out of this list"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Port budgets of the partition, derived from the top's in the specification
# and from the top's measured arrival at the partitions' pins
[[timing.port]]
name = "*"
input_ns = [0.1, 0.45]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "wr_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rg_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "eg_*"
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.1, 0.9]
output_ns = [0.0, 0.8]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.1, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/bnd_carrier_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_carrier_shift.sdc"]

# Inputs that the partition's logic leaves unread
[[allow]]
what = "unread_input"
names = ["rg_addr[0]", "rg_addr[1]"]
reason = "carrier registers are 32-bit words, so the byte offset in the register address is never decoded"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition's clock gates pass the clock on scan_en, and no other logic depends on test mode; the port keeps the partitions' test interface alike"

# Registers that synthesis merges
[[retimed]]
registers = ["u_egress.queue_beats[14]", "u_egress.queue_beats[15]", "u_egress.queue_beats[16]", "u_egress.queue_beats[17]"]
reason = "queue entry 1 never counts down, so the upper bits of its beat count always equal bits 10:7 of its last-byte field, and synthesis keeps one register for each pair"

# Outputs that the class count ties off
[[allow]]
what = "constant_output"
names = ["wr_room[7]"]
reason = "wr_room has a bit for each of up to eight classes; with CLASSES at 7 the eighth bit is always 0, as the interface table states"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location"

[[coverage.exclude]]
module = "carrier_egress"
text = ["if (start_entry0) begin"]
reason = "a grant comes only while queue entry 1 is free, and a packet waiting in entry 1 starts its read in the cycle that entry 0's read ends, so entry 0 never holds an unread packet"

[[coverage.exclude]]
module = "carrier_enqueue"
text = ["commit_number <= in_first ? free_head : first_block;"]
reason = "a packet on the write bus either has at least four beats (60 bytes) or ends early with an abort beat, which is never a first beat, so no beat is both first and last"
