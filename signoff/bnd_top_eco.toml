# Sign-off of the top level's metal-only ECO, with the frozen partitions
include = "signoff/bnd_top.limits.toml"
design = "build/eco/bnd_top/design.json"

[files]
synth = "build/eco/bnd_top/1_synth.v"
odb = "build/flow/bnd_top_metal_eco/6_final.odb"
gds = "build/flow/bnd_top_metal_eco/6_final.gds"

[frozen]
start = "build/flow/bnd_top/6_final.odb"
keep = ["base_layers", "placement", "pins", "outline"]
reason = "a metal-only ECO reconnects spare cells that are already placed, so every cell keeps its master and place, the fill stays, and the top level keeps its pins and outline. The patch changes the function (release 1.3's ID version and STATUS.DRAIN_DROPPED), so the logic is left to equiv against the patched synthesis and rtl against the patched RTL"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "bnd_carrier"
lef = "build/flow/carrier_views/bnd_carrier.lef"
gds = "build/flow/bnd_carrier/6_final.gds"
lib = { slow = "build/flow/carrier_views/bnd_carrier_slow.lib", fast = "build/flow/carrier_views/bnd_carrier_fast.lib", typical = "build/flow/carrier_views/bnd_carrier_typ.lib" }

# Ports the locked budgets leave out (clocks, resets, scan ports in func,
# functional ports in shift) take the tightest functional budget
[[timing.port]]
name = "*"
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/bnd_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bnd_top_shift.sdc"]

# Inputs that the top's logic leaves unread
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone separates NONSEQ and SEQ from IDLE and BUSY, and the slave treats a SEQ transfer like a NONSEQ one"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched by location"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "hrst_n"]
reason = "both resets enter through a two-flop synchronizer on assertion and release"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request", "u_ahb_bridge.acknowledge"]
reason = "four-phase request and acknowledge of the AHB bridge, each level-held until the other side answers, through a two-flop sync_cell"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.core_rst_n"]
modes = ["func"]
reason = "the synchronized core reset tells the AHB side that the core is in reset, through its own sync_cell in hclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acc_rdata"]
to = ["u_ahb_bridge.ahb_hrdata"]
reason = "read data is held in clk from before the acknowledge rises until the request falls, and hrdata loads it only on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["*u_ahb*held*"]
reason = "held AHB address, data and write bits change only while the request is low and are captured on the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_carrier*.wr_room"]
to = ["u_datapath.u_dispatch.room_seen"]
reason = "only bit 7 of each partition's wr_room reaches here untimed, and with seven classes it is tied to 0 inside the partition, so its timing view has no arc for it"

# Review finding R4: one more dispatch stage must fail the latency run. The
# patched design reads its own copy of rtl/, which the build remakes.
[[fault]]
patch = "tests/faults/extra_dispatch_stage.patch"
build = "make build/eco/rtl.done"
fails = "bench:run/test=latency,seed=2"

[[coverage.exclude]]
module = "carrier_egress"
text = ["if (start_entry0) begin"]
reason = "a grant comes only while queue entry 1 is free, and a packet waiting in entry 1 starts its read in the cycle that entry 0's read ends, so entry 0 never holds an unread packet"

[[coverage.exclude]]
module = "carrier_enqueue"
text = ["commit_number <= in_first ? free_head : first_block;"]
reason = "a packet on the write bus either has at least four beats (60 bytes) or ends early with an abort beat, which is never a first beat, so no beat is both first and last"

[[coverage.exclude]]
module = "park_buffer"
text = ["header_pending_line <= write_first ? write_pointer[LINE_BITS-1:0] : header_line;"]
reason = "a parked packet either has at least four lines (60 bytes) or ends early with an abort beat, which is never a first beat, so no line is both first and last"

[[coverage.exclude]]
module = "dispatch"
text = ["drain_state <= header_lines == 7'd1 ? DRAIN_HEADER : DRAIN_DATA;"]
reason = "a parked packet is 60 to 1,536 bytes long, so its header never gives a length of one line"

[[coverage.exclude]]
module = "bnd_sequencer"
text = ["default: begin"]
reason = "the state register is reset to INIT_WALK and only ever loaded with the ten named states, so the six other codes of its four bits never occur"

[[coverage.exclude]]
module = "rebuild_engine"
text = ["default: begin"]
reason = "the phase register is reset to INIT and only ever loaded with the eleven named phases, so the five other codes of its four bits never occur"

# Generated by scripts/bump_sources.tcl (make bump-sources) from the routed top
[power]
sources.VDD = [["M9", 19.344, 19.000], ["M9", 19.344, 25.000], ["M9", 19.344, 31.000], ["M9", 27.536, 19.000], ["M9", 27.536, 25.000], ["M9", 27.536, 31.000], ["M9", 19.344, 69.000], ["M9", 19.344, 75.000], ["M9", 19.344, 81.000], ["M9", 27.536, 69.000], ["M9", 27.536, 75.000], ["M9", 27.536, 81.000], ["M9", 19.344, 119.000], ["M9", 19.344, 125.000], ["M9", 19.344, 131.000], ["M9", 27.536, 119.000], ["M9", 27.536, 125.000], ["M9", 27.536, 131.000], ["M9", 19.344, 169.000], ["M9", 19.344, 175.000], ["M9", 19.344, 181.000], ["M9", 27.536, 169.000], ["M9", 27.536, 175.000], ["M9", 27.536, 181.000], ["M9", 19.344, 219.000], ["M9", 19.344, 225.000], ["M9", 19.344, 231.000], ["M9", 27.536, 219.000], ["M9", 27.536, 225.000], ["M9", 27.536, 231.000], ["M9", 19.344, 269.000], ["M9", 19.344, 275.000], ["M9", 19.344, 281.000], ["M9", 27.536, 269.000], ["M9", 27.536, 275.000], ["M9", 27.536, 281.000], ["M9", 19.344, 319.000], ["M9", 19.344, 325.000], ["M9", 19.344, 331.000], ["M9", 27.536, 319.000], ["M9", 27.536, 325.000], ["M9", 27.536, 331.000], ["M9", 19.344, 369.000], ["M9", 19.344, 375.000], ["M9", 19.344, 381.000], ["M9", 27.536, 369.000], ["M9", 27.536, 375.000], ["M9", 27.536, 381.000], ["M9", 68.496, 19.000], ["M9", 68.496, 25.000], ["M9", 68.496, 31.000], ["M9", 76.688, 19.000], ["M9", 76.688, 25.000], ["M9", 76.688, 31.000], ["M9", 68.496, 69.000], ["M9", 68.496, 75.000], ["M9", 68.496, 81.000], ["M9", 76.688, 69.000], ["M9", 76.688, 75.000], ["M9", 76.688, 81.000], ["M9", 68.496, 119.000], ["M9", 68.496, 125.000], ["M9", 68.496, 131.000], ["M9", 76.688, 119.000], ["M9", 76.688, 125.000], ["M9", 76.688, 131.000], ["M9", 68.496, 169.000], ["M9", 68.496, 175.000], ["M9", 68.496, 181.000], ["M9", 76.688, 169.000], ["M9", 76.688, 175.000], ["M9", 76.688, 181.000], ["M9", 68.496, 219.000], ["M9", 68.496, 225.000], ["M9", 68.496, 231.000], ["M9", 76.688, 219.000], ["M9", 76.688, 225.000], ["M9", 76.688, 231.000], ["M9", 68.496, 269.000], ["M9", 68.496, 275.000], ["M9", 68.496, 281.000], ["M9", 76.688, 269.000], ["M9", 76.688, 275.000], ["M9", 76.688, 281.000], ["M9", 68.496, 319.000], ["M9", 68.496, 325.000], ["M9", 68.496, 331.000], ["M9", 76.688, 319.000], ["M9", 76.688, 325.000], ["M9", 76.688, 331.000], ["M9", 68.496, 369.000], ["M9", 68.496, 375.000], ["M9", 68.496, 381.000], ["M9", 76.688, 369.000], ["M9", 76.688, 375.000], ["M9", 76.688, 381.000], ["M9", 117.648, 19.000], ["M9", 117.648, 25.000], ["M9", 117.648, 31.000], ["M9", 125.840, 19.000], ["M9", 125.840, 25.000], ["M9", 125.840, 31.000], ["M9", 117.648, 69.000], ["M9", 117.648, 75.000], ["M9", 117.648, 81.000], ["M9", 125.840, 69.000], ["M9", 125.840, 75.000], ["M9", 125.840, 81.000], ["M9", 117.648, 119.000], ["M9", 117.648, 125.000], ["M9", 117.648, 131.000], ["M9", 125.840, 119.000], ["M9", 125.840, 125.000], ["M9", 125.840, 131.000], ["M9", 117.648, 169.000], ["M9", 117.648, 175.000], ["M9", 117.648, 181.000], ["M9", 125.840, 169.000], ["M9", 125.840, 175.000], ["M9", 125.840, 181.000], ["M9", 117.648, 219.000], ["M9", 117.648, 225.000], ["M9", 117.648, 231.000], ["M9", 125.840, 219.000], ["M9", 125.840, 225.000], ["M9", 125.840, 231.000], ["M9", 117.648, 269.000], ["M9", 117.648, 275.000], ["M9", 117.648, 281.000], ["M9", 125.840, 269.000], ["M9", 125.840, 275.000], ["M9", 125.840, 281.000], ["M9", 117.648, 319.000], ["M9", 117.648, 325.000], ["M9", 117.648, 331.000], ["M9", 125.840, 319.000], ["M9", 125.840, 325.000], ["M9", 125.840, 331.000], ["M9", 117.648, 369.000], ["M9", 117.648, 375.000], ["M9", 117.648, 381.000], ["M9", 125.840, 369.000], ["M9", 125.840, 375.000], ["M9", 125.840, 381.000], ["M9", 174.992, 19.000], ["M9", 174.992, 25.000], ["M9", 174.992, 31.000], ["M9", 174.992, 69.000], ["M9", 174.992, 75.000], ["M9", 174.992, 81.000], ["M9", 174.992, 119.000], ["M9", 174.992, 125.000], ["M9", 174.992, 131.000], ["M9", 174.992, 169.000], ["M9", 174.992, 175.000], ["M9", 174.992, 181.000], ["M9", 174.992, 219.000], ["M9", 174.992, 225.000], ["M9", 174.992, 231.000], ["M9", 174.992, 269.000], ["M9", 174.992, 275.000], ["M9", 174.992, 281.000], ["M9", 174.992, 319.000], ["M9", 174.992, 325.000], ["M9", 174.992, 331.000], ["M9", 174.992, 369.000], ["M9", 174.992, 375.000], ["M9", 174.992, 381.000], ["M9", 224.144, 19.000], ["M9", 224.144, 25.000], ["M9", 224.144, 31.000], ["M9", 232.336, 19.000], ["M9", 232.336, 25.000], ["M9", 232.336, 31.000], ["M9", 224.144, 69.000], ["M9", 224.144, 75.000], ["M9", 224.144, 81.000], ["M9", 232.336, 69.000], ["M9", 232.336, 75.000], ["M9", 232.336, 81.000], ["M9", 224.144, 119.000], ["M9", 224.144, 125.000], ["M9", 224.144, 131.000], ["M9", 232.336, 119.000], ["M9", 232.336, 125.000], ["M9", 232.336, 131.000], ["M9", 224.144, 169.000], ["M9", 224.144, 175.000], ["M9", 224.144, 181.000], ["M9", 232.336, 169.000], ["M9", 232.336, 175.000], ["M9", 232.336, 181.000], ["M9", 224.144, 219.000], ["M9", 224.144, 225.000], ["M9", 224.144, 231.000], ["M9", 232.336, 219.000], ["M9", 232.336, 225.000], ["M9", 232.336, 231.000], ["M9", 224.144, 269.000], ["M9", 224.144, 275.000], ["M9", 224.144, 281.000], ["M9", 232.336, 269.000], ["M9", 232.336, 275.000], ["M9", 232.336, 281.000], ["M9", 224.144, 319.000], ["M9", 224.144, 325.000], ["M9", 224.144, 331.000], ["M9", 232.336, 319.000], ["M9", 232.336, 325.000], ["M9", 232.336, 331.000], ["M9", 224.144, 369.000], ["M9", 224.144, 375.000], ["M9", 224.144, 381.000], ["M9", 232.336, 369.000], ["M9", 232.336, 375.000], ["M9", 232.336, 381.000]]
sources.VSS = [["M9", 49.552, 44.000], ["M9", 49.552, 50.000], ["M9", 49.552, 56.000], ["M9", 57.744, 44.000], ["M9", 57.744, 50.000], ["M9", 57.744, 56.000], ["M9", 49.552, 94.000], ["M9", 49.552, 100.000], ["M9", 49.552, 106.000], ["M9", 57.744, 94.000], ["M9", 57.744, 100.000], ["M9", 57.744, 106.000], ["M9", 49.552, 144.000], ["M9", 49.552, 150.000], ["M9", 49.552, 156.000], ["M9", 57.744, 144.000], ["M9", 57.744, 150.000], ["M9", 57.744, 156.000], ["M9", 49.552, 194.000], ["M9", 49.552, 200.000], ["M9", 49.552, 206.000], ["M9", 57.744, 194.000], ["M9", 57.744, 200.000], ["M9", 57.744, 206.000], ["M9", 49.552, 244.000], ["M9", 49.552, 250.000], ["M9", 49.552, 256.000], ["M9", 57.744, 244.000], ["M9", 57.744, 250.000], ["M9", 57.744, 256.000], ["M9", 49.552, 294.000], ["M9", 49.552, 300.000], ["M9", 49.552, 306.000], ["M9", 57.744, 294.000], ["M9", 57.744, 300.000], ["M9", 57.744, 306.000], ["M9", 49.552, 344.000], ["M9", 49.552, 350.000], ["M9", 49.552, 356.000], ["M9", 57.744, 344.000], ["M9", 57.744, 350.000], ["M9", 57.744, 356.000], ["M9", 49.552, 394.000], ["M9", 49.552, 400.000], ["M9", 49.552, 406.000], ["M9", 57.744, 394.000], ["M9", 57.744, 400.000], ["M9", 57.744, 406.000], ["M9", 98.704, 44.000], ["M9", 98.704, 50.000], ["M9", 98.704, 56.000], ["M9", 106.896, 44.000], ["M9", 106.896, 50.000], ["M9", 106.896, 56.000], ["M9", 98.704, 94.000], ["M9", 98.704, 100.000], ["M9", 98.704, 106.000], ["M9", 106.896, 94.000], ["M9", 106.896, 100.000], ["M9", 106.896, 106.000], ["M9", 98.704, 144.000], ["M9", 98.704, 150.000], ["M9", 98.704, 156.000], ["M9", 106.896, 144.000], ["M9", 106.896, 150.000], ["M9", 106.896, 156.000], ["M9", 98.704, 194.000], ["M9", 98.704, 200.000], ["M9", 98.704, 206.000], ["M9", 106.896, 194.000], ["M9", 106.896, 200.000], ["M9", 106.896, 206.000], ["M9", 98.704, 244.000], ["M9", 98.704, 250.000], ["M9", 98.704, 256.000], ["M9", 106.896, 244.000], ["M9", 106.896, 250.000], ["M9", 106.896, 256.000], ["M9", 98.704, 294.000], ["M9", 98.704, 300.000], ["M9", 98.704, 306.000], ["M9", 106.896, 294.000], ["M9", 106.896, 300.000], ["M9", 106.896, 306.000], ["M9", 98.704, 344.000], ["M9", 98.704, 350.000], ["M9", 98.704, 356.000], ["M9", 106.896, 344.000], ["M9", 106.896, 350.000], ["M9", 106.896, 356.000], ["M9", 98.704, 394.000], ["M9", 98.704, 400.000], ["M9", 98.704, 406.000], ["M9", 106.896, 394.000], ["M9", 106.896, 400.000], ["M9", 106.896, 406.000], ["M9", 147.856, 44.000], ["M9", 147.856, 50.000], ["M9", 147.856, 56.000], ["M9", 156.048, 44.000], ["M9", 156.048, 50.000], ["M9", 156.048, 56.000], ["M9", 147.856, 94.000], ["M9", 147.856, 100.000], ["M9", 147.856, 106.000], ["M9", 156.048, 94.000], ["M9", 156.048, 100.000], ["M9", 156.048, 106.000], ["M9", 147.856, 144.000], ["M9", 147.856, 150.000], ["M9", 147.856, 156.000], ["M9", 156.048, 144.000], ["M9", 156.048, 150.000], ["M9", 156.048, 156.000], ["M9", 147.856, 194.000], ["M9", 147.856, 200.000], ["M9", 147.856, 206.000], ["M9", 156.048, 194.000], ["M9", 156.048, 200.000], ["M9", 156.048, 206.000], ["M9", 147.856, 244.000], ["M9", 147.856, 250.000], ["M9", 147.856, 256.000], ["M9", 156.048, 244.000], ["M9", 156.048, 250.000], ["M9", 156.048, 256.000], ["M9", 147.856, 294.000], ["M9", 147.856, 300.000], ["M9", 147.856, 306.000], ["M9", 156.048, 294.000], ["M9", 156.048, 300.000], ["M9", 156.048, 306.000], ["M9", 147.856, 344.000], ["M9", 147.856, 350.000], ["M9", 147.856, 356.000], ["M9", 156.048, 344.000], ["M9", 156.048, 350.000], ["M9", 156.048, 356.000], ["M9", 147.856, 394.000], ["M9", 147.856, 400.000], ["M9", 147.856, 406.000], ["M9", 156.048, 394.000], ["M9", 156.048, 400.000], ["M9", 156.048, 406.000], ["M9", 197.008, 44.000], ["M9", 197.008, 50.000], ["M9", 197.008, 56.000], ["M9", 205.200, 44.000], ["M9", 205.200, 50.000], ["M9", 205.200, 56.000], ["M9", 197.008, 94.000], ["M9", 197.008, 100.000], ["M9", 197.008, 106.000], ["M9", 205.200, 94.000], ["M9", 205.200, 100.000], ["M9", 205.200, 106.000], ["M9", 197.008, 144.000], ["M9", 197.008, 150.000], ["M9", 197.008, 156.000], ["M9", 205.200, 144.000], ["M9", 205.200, 150.000], ["M9", 205.200, 156.000], ["M9", 197.008, 194.000], ["M9", 197.008, 200.000], ["M9", 197.008, 206.000], ["M9", 205.200, 194.000], ["M9", 205.200, 200.000], ["M9", 205.200, 206.000], ["M9", 197.008, 244.000], ["M9", 197.008, 250.000], ["M9", 197.008, 256.000], ["M9", 205.200, 244.000], ["M9", 205.200, 250.000], ["M9", 205.200, 256.000], ["M9", 197.008, 294.000], ["M9", 197.008, 300.000], ["M9", 197.008, 306.000], ["M9", 205.200, 294.000], ["M9", 205.200, 300.000], ["M9", 205.200, 306.000], ["M9", 197.008, 344.000], ["M9", 197.008, 350.000], ["M9", 197.008, 356.000], ["M9", 205.200, 344.000], ["M9", 205.200, 350.000], ["M9", 205.200, 356.000], ["M9", 197.008, 394.000], ["M9", 197.008, 400.000], ["M9", 197.008, 406.000], ["M9", 205.200, 394.000], ["M9", 205.200, 400.000], ["M9", 205.200, 406.000], ["M9", 246.160, 44.000], ["M9", 246.160, 50.000], ["M9", 246.160, 56.000], ["M9", 254.352, 44.000], ["M9", 254.352, 50.000], ["M9", 254.352, 56.000], ["M9", 246.160, 94.000], ["M9", 246.160, 100.000], ["M9", 246.160, 106.000], ["M9", 254.352, 94.000], ["M9", 254.352, 100.000], ["M9", 254.352, 106.000], ["M9", 246.160, 144.000], ["M9", 246.160, 150.000], ["M9", 246.160, 156.000], ["M9", 254.352, 144.000], ["M9", 254.352, 150.000], ["M9", 254.352, 156.000], ["M9", 246.160, 194.000], ["M9", 246.160, 200.000], ["M9", 246.160, 206.000], ["M9", 254.352, 194.000], ["M9", 254.352, 200.000], ["M9", 254.352, 206.000], ["M9", 246.160, 244.000], ["M9", 246.160, 250.000], ["M9", 246.160, 256.000], ["M9", 254.352, 244.000], ["M9", 254.352, 250.000], ["M9", 254.352, 256.000], ["M9", 246.160, 294.000], ["M9", 246.160, 300.000], ["M9", 246.160, 306.000], ["M9", 254.352, 294.000], ["M9", 254.352, 300.000], ["M9", 254.352, 306.000], ["M9", 246.160, 344.000], ["M9", 246.160, 350.000], ["M9", 246.160, 356.000], ["M9", 254.352, 344.000], ["M9", 254.352, 350.000], ["M9", 254.352, 356.000], ["M9", 246.160, 394.000], ["M9", 246.160, 400.000], ["M9", 246.160, 406.000], ["M9", 254.352, 394.000], ["M9", 254.352, 400.000], ["M9", 254.352, 406.000]]
