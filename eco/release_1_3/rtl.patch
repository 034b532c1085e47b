diff -Naur a/rtl/bnd_regs.sv b/rtl/bnd_regs.sv
--- a/rtl/bnd_regs.sv
+++ b/rtl/bnd_regs.sv
@@ -69,6 +69,11 @@
   localparam logic [7:0]  CARRIER_EPOCH_TIMEOUT = 8'h04;
   localparam logic [19:0] EPOCH_TIMEOUT_RESET = 20'd6000;
 
+  // Release 1.3 reads version 2 in ID's low byte. The package's BLOCK_ID,
+  // which the partitions also read, keeps release 1.2's value, because the
+  // partitions are not changed by release 1.3's metal-only change of the top.
+  localparam logic [31:0] ID_VALUE = {BLOCK_ID[31:8], 8'h02};
+
   // entry i = floor(i * CLASSES / 8)
   function automatic logic [23:0] class_map_reset();
     logic [23:0] value;
@@ -87,6 +92,7 @@
   logic [2:0]          stage;
 
   logic                status_select;
+  logic                drain_dropped;
   logic                seed_select;
   logic                class_map_select;
   logic                epoch_select;
@@ -163,6 +169,19 @@
     end
   end
 
+  // STATUS.DRAIN_DROPPED: set on the edge on which DRAIN_DROPS takes a drain
+  // drop event, cleared by writing 1 to STATUS bit 8. A drop in the cycle of
+  // a clearing write leaves it set, so that no drop goes unseen. It is set
+  // by the event even when a write to DRAIN_DROPS in the same cycle makes
+  // the counter lose it.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      drain_dropped <= 1'b0;
+    end else begin
+      drain_dropped <= event_pulse[4] | (drain_dropped & ~(status_select & acc_wdata[8]));
+    end
+  end
+
   // counters
   assign event_in = {ev_weight_zero, ev_rebuild, ev_drain_drop, ev_park_drop, ev_parked, ev_rx_malformed, ev_rx_packet};
 
@@ -190,7 +209,7 @@
 
   // read data
   assign word = acc_addr[7:2];
-  assign status_word = {24'd0, st_park_active, st_seed_pending, st_weights_pending, st_zero_weights, st_state};
+  assign status_word = {23'd0, drain_dropped, st_park_active, st_seed_pending, st_weights_pending, st_zero_weights, st_state};
   assign weight01_word = st_weights[31:0];
   assign weight23_word = st_weights[63:32];
   assign buckets01_word = {4'd0, st_bucket_counts[23:12], 4'd0, st_bucket_counts[11:0]};
@@ -207,7 +226,7 @@
 
   always_comb begin
     case (word)
-      WORD_ID:             top_rdata = BLOCK_ID;
+      WORD_ID:             top_rdata = ID_VALUE;
       WORD_STATUS:         top_rdata = status_word;
       WORD_HASH_SEED:      top_rdata = cfg_hash_seed;
       WORD_CLASS_MAP:      top_rdata = {8'd0, cfg_class_map};
diff -Naur a/tb/bnd_tb.sv b/tb/bnd_tb.sv
--- a/tb/bnd_tb.sv
+++ b/tb/bnd_tb.sv
@@ -1402,6 +1402,8 @@
           default: if (unit == 64) begin
             if (write) table_write(int'(list[i].addr), list[i].data[63:0]);
             else table_read(int'(list[i].addr));
+          end else if (unit > 64 && !write) begin
+            park_read_cycle = cycle;
           end
         endcase
       end
@@ -1677,6 +1679,12 @@
     wt_ready_last = wt_ready;
   endfunction
 
+  realtime hclk_rise_time = 0.0;
+  always @(posedge hclk) hclk_rise_time = $realtime;
+
+  // last park buffer read, as the clk edge number of the cycle that follows it
+  longint park_read_cycle = 0;
+
   // One clk cycle of the bench, at the falling edge
 
   function automatic void tick();
@@ -2820,7 +2828,7 @@
     cycles(300);
     if (walk_total != walks) fail("an all-zero weight set started a rebuild");
     reg_expect(STATUS, 32'h10, 32'h10, "STATUS.ZERO_WEIGHTS after an all-zero set");
-    reg_write(STATUS, 32'hFFFF_FFEF);
+    reg_write(STATUS, 32'hFFFF_FEEF);
     reg_expect(STATUS, 32'h10, 32'h10, "STATUS.ZERO_WEIGHTS after writing 0 to it");
     reg_write(STATUS, 32'h10);
     reg_expect(STATUS, 32'h10, 32'h00, "STATUS.ZERO_WEIGHTS after writing 1 to it");
@@ -2930,6 +2938,7 @@
     wait_run();
     reg_expect(PARK_DROPS, '1, 0, "PARK_DROPS after the upshift");
     reg_expect(DRAIN_DROPS, '1, 0, "DRAIN_DROPS after the upshift");
+    reg_expect(STATUS, 32'h100, 0, "STATUS.DRAIN_DROPPED after a drain without a drop");
     reg_expect(carrier_reg(1, TAIL_DROPS), '1, 0, "carrier 1 TAIL_DROPS after the upshift");
     reg_read(PARKED, value);
     note($sformatf("%0d packets parked in the upshift", value));
@@ -3056,6 +3065,9 @@
     wait_run();
     reg_write(EPOCH_TIMEOUT, 6000);
     reg_expect(DRAIN_DROPS, '1, value + 1, "DRAIN_DROPS for a packet behind an open reservation");
+    reg_expect(STATUS, 32'h100, 32'h100, "STATUS.DRAIN_DROPPED after a drain drop");
+    reg_write(STATUS, 32'h100);
+    reg_expect(STATUS, 32'h100, 0, "STATUS.DRAIN_DROPPED after writing 1 to it");
     if (preload[0].carrier != 0) fail("the first drained packet was not written to carrier 0 with 35 free blocks");
     if (preload[1].carrier >= 0) fail("a drained packet was written to carrier 0 while 23 unreserved blocks were free");
     set_credit_limit(0, 16);
@@ -3375,7 +3387,7 @@
     start_up();
 
     // reset values
-    reg_expect(ID, '1, 32'h424E_4401, "ID");
+    reg_expect(ID, '1, 32'h424E_4402, "ID");
     reg_expect(STATUS, '1, 32'h0000_0001, "STATUS");
     reg_expect(HASH_SEED, '1, 32'hFFFF_FFFF, "HASH_SEED");
     reg_expect(CLASS_MAP, 32'h00FF_FFFF, 32'(class_map_reset()), "CLASS_MAP");
@@ -3455,8 +3467,8 @@
         reg_expect(read_only[i], '1, previous_value, $sformatf("read-only %03h after a write", read_only[i]));
       end
       reg_read(STATUS, previous_value);
-      reg_write(STATUS, 32'hFFFF_FFEF);
-      reg_expect(STATUS, '1, previous_value, "STATUS after writing all but bit 4");
+      reg_write(STATUS, 32'hFFFF_FEEF);
+      reg_expect(STATUS, '1, previous_value, "STATUS after writing all but bits 4 and 8");
     end
 
     // counters wrap
@@ -3763,6 +3775,176 @@
     print_latency_figures();
   endtask
 
+  // STATUS.DRAIN_DROPPED
+
+  // A register write takes effect on the fifth clk edge after the bridge raises
+  // its request, which it does on the second hclk edge after the address phase
+  // (two synchronizer edges, the capture of the held access, the decode and the
+  // write). A drain drop reaches DRAIN_DROPS on the fourth edge after its
+  // timeout ends, counted from the edge that reads the packet's header. The
+  // margin keeps the request edge clear of a clk edge despite hclk's drift.
+  localparam int WRITE_EDGES = 5;
+  localparam int DROP_EDGES = 4;
+  localparam real HCLK_PERIOD_NS = 2.5;
+  localparam real EDGE_MARGIN_NS = 0.03;
+
+  // We pick the write's start first and then move the drop onto the wanted
+  // edge by rewriting EPOCH_TIMEOUT, which applies to the running count.
+  task automatic write_at_drop(bit [11:0] address, bit [31:0] data, longint header, int offset);
+    longint launch;
+    longint landing;
+    longint timeout;
+    real position;
+    int status;
+    bit [31:0] unused;
+    @(hticked);
+    launch = hcycle + 24;
+
+    // request edge clear of every clk edge
+    forever begin
+      realtime request_time = hclk_rise_time + HCLK_PERIOD_NS * real'(launch - hcycle + 2);
+      position = request_time / period_ns + 0.5;
+      if (position - $floor(position) > EDGE_MARGIN_NS / period_ns &&
+          $ceil(position) - position > EDGE_MARGIN_NS / period_ns) break;
+      launch++;
+    end
+    landing = longint'($floor(position)) + WRITE_EDGES;
+    timeout = landing - offset - header - DROP_EDGES;
+    reg_write(EPOCH_TIMEOUT, 32'(timeout));
+    if (cycle - header >= timeout - 4 || hcycle > launch - 6) begin
+      fail($sformatf("write to %03h could not be placed %0d edges from a drop", address, offset));
+      return;
+    end
+    while (hcycle < launch - 1) @(hticked);
+    ahb_access(1'b1, address, data, status, unused);
+    if (status != 1) fail($sformatf("write of %03h answered %s", address, status == 2 ? "ERROR" : "nothing"));
+    if (trace) $display("TRACE write to %03h planned on edge %0d, header %0d, timeout %0d", address, landing, header, timeout);
+  endtask
+
+  // One rebuild that gives carrier 1 more buckets and parks one packet for it.
+  // Carrier 1 has no room, so that packet is dropped when its timeout ends.
+  task automatic drain_drop_with_write(int weight, bit [11:0] address, bit [31:0] data, int offset);
+    table_version predicted = new;
+    int unsigned weights[4] = '{1, weight, 1, 1};
+    int moved[$];
+    int walks;
+    longint header;
+    longint start;
+    rebuild(current_table(), weights, predicted);
+    moved_flows(predicted, 4'b1101, 1, 1, 2, moved);
+
+    // carrier 0 holds its marker with a frame stopped by its credits
+    chains[0].stop = 1'b1;
+    send(make_packet(pick_flow(2, 2, 0, predicted, -2), 256));
+    wait_sent();
+    walks = walk_total;
+    wt_q.push_back({16'd1, 16'd1, 16'(weight), 16'd1});
+    while (walk_total == walks) @(ticked);
+    send(make_packet(flows[moved[0]], 64));
+    wait_sent();
+    cycles(20);
+
+    header = park_read_cycle;
+    chains[0].stop = 1'b0;
+    start = cycle;
+    while (park_read_cycle == header && cycle - start < 2000) @(ticked);
+    if (park_read_cycle == header) begin
+      fail("the drain read no parked packet");
+      return;
+    end
+    write_at_drop(address, data, park_read_cycle, offset);
+    wait_run();
+    reg_write(EPOCH_TIMEOUT, 2000);
+  endtask
+
+  task automatic test_drop_flag();
+    bit [11:0] unmapped[$] = '{12'h028, 12'h05C, 12'h100, 12'h104, 12'h200, 12'h204, 12'h300, 12'h304,
+                               12'h800, 12'h804, 12'hC00, 12'hC04};
+    bit [11:0] aliases[$] = '{ID, 12'h104, 12'h404, 12'h804, 12'hF04};
+    int drops = 0;
+    watchdog_us = 15.0;
+    start_up();
+    wait_run();
+    reg_write(EPOCH_TIMEOUT, 2000);
+
+    // carrier 1 held by a zero credit limit: 105 one-block packets leave 23
+    // free blocks, one short of what wr_room needs
+    set_credit_limit(1, 0);
+    begin
+      flow_desc held = pick_flow(2, 3, 1);
+      for (int i = 0; i < 105; i++) send(make_packet(held, 64));
+    end
+    wait_sent();
+    cycles(20);
+    reg_expect(carrier_reg(1, FREE_BLOCKS), '1, 23, "carrier 1 FREE_BLOCKS before the drops");
+
+    // DRAIN_DROPS written one edge before the drop counts it, written on
+    // the drop's edge loses it, and DRAIN_DROPPED is set either way
+    drain_drop_with_write(2, DRAIN_DROPS, 32'h100, -1);
+    drops++;
+    reg_expect(DRAIN_DROPS, '1, 32'h101, "DRAIN_DROPS written one edge before a drop");
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after a drop behind a DRAIN_DROPS write");
+    reg_write(STATUS, 32'h100);
+    reg_expect(STATUS, '1, STATE_RUN, "STATUS after writing 1 to DRAIN_DROPPED");
+    drain_drop_with_write(3, DRAIN_DROPS, 32'h200, 0);
+    drops++;
+    reg_expect(DRAIN_DROPS, '1, 32'h200, "DRAIN_DROPS written on the edge of a drop");
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after a drop lost by DRAIN_DROPS");
+
+    // a clearing write on the drop's edge leaves the bit set, one edge later it clears it
+    drain_drop_with_write(4, STATUS, 32'h100, 0);
+    drops++;
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after clearing DRAIN_DROPPED on the edge of a drop");
+    drain_drop_with_write(5, STATUS, 32'h100, 1);
+    drops++;
+    reg_expect(STATUS, '1, STATE_RUN, "STATUS after clearing DRAIN_DROPPED one edge after a drop");
+    drain_drop_with_write(6, STATUS, 32'h100, -1);
+    drops++;
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after clearing DRAIN_DROPPED one edge before a drop");
+    reg_expect(DRAIN_DROPS, '1, 32'h203, "DRAIN_DROPS after the clearing writes");
+    reg_write(DRAIN_DROPS, 32'(drops));
+
+    // registers that share the low address bits read as before
+    set_credit_limit(1, 16);
+    for (int c = 0; c < carriers_n; c++) begin
+      set_credit_limit(c, 16 + 5 * c);
+      reg_write(carrier_reg(c, CARRIER_TIMEOUT), 32'h2A5 + 32'(16 * c));
+    end
+    for (int c = 0; c < carriers_n; c++) begin
+      reg_expect(carrier_reg(c, CREDIT_LIMIT), '1, 16 + 5 * c, $sformatf("carrier %0d CREDIT_LIMIT with DRAIN_DROPPED set", c));
+      reg_expect(carrier_reg(c, CARRIER_TIMEOUT), '1, 32'h2A5 + 32'(16 * c),
+                 $sformatf("carrier %0d EPOCH_TIMEOUT with DRAIN_DROPPED set", c));
+    end
+    foreach (unmapped[i]) reg_expect(unmapped[i], '1, 0, $sformatf("unmapped %03h with DRAIN_DROPPED set", unmapped[i]));
+    reg_expect(ID, '1, 32'h424E_4402, "ID with DRAIN_DROPPED set");
+
+    // only a 1 written to STATUS bit 8 clears it
+    reg_write(STATUS, 32'hFFFF_FEEF);
+    reg_write(STATUS, 32'h10);
+    foreach (aliases[i]) reg_write(aliases[i], 32'hFFFF_FFFF);
+    reg_write(EPOCH_TIMEOUT, 32'h0000_0F00);
+    reg_write(DRAIN_DROPS, 32'hFFFF_FFFF);
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after writes that leave DRAIN_DROPPED");
+    reg_write(DRAIN_DROPS, 32'(drops));
+    for (int c = 0; c < carriers_n; c++) begin
+      reg_expect(carrier_reg(c, CREDIT_LIMIT), '1, 16 + 5 * c, $sformatf("carrier %0d CREDIT_LIMIT", c));
+      reg_expect(carrier_reg(c, CARRIER_TIMEOUT), '1, 32'h0F00, $sformatf("carrier %0d EPOCH_TIMEOUT", c));
+      set_credit_limit(c, 16);
+    end
+    quiesce();
+
+    // an AHB reset alone keeps the bit, a core reset clears it
+    ahb_reset_pulse(40.0);
+    hcycles(4);
+    reg_expect(STATUS, '1, 32'h100 | STATE_RUN, "STATUS after an AHB reset");
+    reg_write(EPOCH_TIMEOUT, 6000);
+    check_accounts();
+    core_reset_pulse(40.0);
+    wait_live();
+    reg_expect(STATUS, 32'h100, 0, "STATUS.DRAIN_DROPPED after a core reset");
+    print_latency_figures();
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload": test_workload();
@@ -3776,6 +3958,7 @@
       "ahb": test_ahb();
       "resets": test_resets();
       "reset_sweep": test_reset_sweep();
+      "drop_flag": test_drop_flag();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
