`timescale 1ns/1ps

// Four-state reset check of bnd_top, in which no control output may be X or Z after reset
module xreset_top_tb;

  localparam real CLK_HALF = 0.5555;
  localparam real HCLK_HALF = 1.25;
  localparam real RESET_NS = 40.0;
  localparam int TAIL_CYCLES = 400;
  localparam int PACKETS = 24;
  localparam int CREDIT_DELAY = 8;
  localparam int REPORT_LIMIT = 20;
  localparam real TIMEOUT_NS = 10000.0;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hrst_n = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // hclk starts off the clk grid, since the domains are asynchronous
  initial begin
    #0.3;
    forever #(HCLK_HALF) hclk = ~hclk;
  end

  // stimulus, idle from time zero
  logic         in_tvalid = 1'b0;
  logic [127:0] in_tdata = '0;
  logic [15:0]  in_tkeep = '0;
  logic         in_tlast = 1'b0;
  logic         wt_valid = 1'b0;
  logic [63:0]  wt_weight = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic [3:0]   eg_credit = '0;

  // outputs
  wire          in_tready;
  wire          wt_ready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire [31:0]   ahb_hrdata;
  wire [19:0]   scan_out;
  wire [3:0]    eg_tvalid;
  wire [3:0]    eg_tlast;
  wire [3:0]    eg_tuser;
  wire [31:0]   eg_tdata [4];
  wire [3:0]    eg_tkeep [4];

  // The only slave on the bus, so hready is its own hreadyout.
  bnd_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hrst_n        (hrst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (20'd0),
    .scan_out      (scan_out),
    .in_tvalid     (in_tvalid),
    .in_tready     (in_tready),
    .in_tdata      (in_tdata),
    .in_tkeep      (in_tkeep),
    .in_tlast      (in_tlast),
    .eg0_tvalid    (eg_tvalid[0]),
    .eg0_tdata     (eg_tdata[0]),
    .eg0_tkeep     (eg_tkeep[0]),
    .eg0_tlast     (eg_tlast[0]),
    .eg0_tuser     (eg_tuser[0]),
    .eg0_credit    (eg_credit[0]),
    .eg1_tvalid    (eg_tvalid[1]),
    .eg1_tdata     (eg_tdata[1]),
    .eg1_tkeep     (eg_tkeep[1]),
    .eg1_tlast     (eg_tlast[1]),
    .eg1_tuser     (eg_tuser[1]),
    .eg1_credit    (eg_credit[1]),
    .eg2_tvalid    (eg_tvalid[2]),
    .eg2_tdata     (eg_tdata[2]),
    .eg2_tkeep     (eg_tkeep[2]),
    .eg2_tlast     (eg_tlast[2]),
    .eg2_tuser     (eg_tuser[2]),
    .eg2_credit    (eg_credit[2]),
    .eg3_tvalid    (eg_tvalid[3]),
    .eg3_tdata     (eg_tdata[3]),
    .eg3_tkeep     (eg_tkeep[3]),
    .eg3_tlast     (eg_tlast[3]),
    .eg3_tuser     (eg_tuser[3]),
    .eg3_credit    (eg_credit[3]),
    .wt_valid      (wt_valid),
    .wt_ready      (wt_ready),
    .wt_weight     (wt_weight),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata)
  );

  // Unknown-value check. The run stops at the report limit, because traffic
  // behind an unknown control output stalls and would only run into the
  // timeout.
  int unknowns = 0;
  int clk_edges = 0;
  int hclk_edges = 0;
  int data_samples = 0;

  task automatic check(input string name, input logic [127:0] value);
    if ($isunknown(value)) begin
      unknowns++;
      $display("XRESET FAIL: %s is %0b at %0.3f ns", name, value, $realtime);
      if (unknowns == REPORT_LIMIT) begin
        $fatal(1, "xreset bnd_top: %0d unknown samples, stopped", unknowns);
      end
    end
  endtask

  // clk outputs, sampled on every edge after rst_n is released
  int frames = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      clk_edges++;
      check("in_tready", in_tready);
      check("wt_ready", wt_ready);
      for (int n = 0; n < 4; n++) begin
        check($sformatf("eg%0d_tvalid", n), eg_tvalid[n]);
        check($sformatf("eg%0d_tlast", n), eg_tlast[n]);
        check($sformatf("eg%0d_tuser", n), eg_tuser[n]);
        if (eg_tvalid[n] === 1'b1) begin
          data_samples++;
          check($sformatf("eg%0d_tdata", n), eg_tdata[n]);
          check($sformatf("eg%0d_tkeep", n), eg_tkeep[n]);
          if (eg_tlast[n] === 1'b1) begin
            frames++;
          end
        end
      end
    end
  end

`ifdef XRESET_SPARE_FLOPS
  // Spare flops used by an ECO
  // They have no reset pin, so the core reset enters their D, and they are
  // judged like a logic register. Each must be known when rst_n is released
  // and at every clk edge after that. Unused spares are not judged.
  `include "xreset_spare_flops.svh"

  real spare_known_ns [SPARE_FLOPS > 0 ? SPARE_FLOPS : 1];

  initial begin
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      spare_known_ns[i] = -1.0;
    end
    #(CLK_HALF / 2);
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      $display("xreset spare flop %s: QN %b before the first clk edge", spare_flop_name(i), spare_flop_qn[i]);
    end
  end

  always @(posedge clk) begin
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      if (rst_n) begin
        check({spare_flop_name(i), " QN"}, spare_flop_qn[i]);
      end else if (spare_known_ns[i] < 0.0 && !$isunknown(spare_flop_qn[i])) begin
        spare_known_ns[i] = $realtime;
      end
    end
  end

  always @(posedge rst_n) begin
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      if (spare_known_ns[i] < 0.0) begin
        $display("xreset spare flop %s: QN %b at the rst_n release (%0.3f ns), never known during reset",
                 spare_flop_name(i), spare_flop_qn[i], $realtime);
      end else begin
        $display("xreset spare flop %s: QN %b at the rst_n release (%0.3f ns), known from the clk edge at %0.3f ns",
                 spare_flop_name(i), spare_flop_qn[i], $realtime, spare_known_ns[i]);
      end
      check({spare_flop_name(i), " QN at the rst_n release"}, spare_flop_qn[i]);
    end
  end
`endif

  // hclk outputs; read data counts only at the end of an OKAY read data phase
  logic read_phase = 1'b0;
  int   transfers = 0;

  always @(posedge hclk) begin
    if (hrst_n) begin
      hclk_edges++;
      check("ahb_hreadyout", ahb_hreadyout);
      check("ahb_hresp", ahb_hresp);
      if (ahb_hreadyout === 1'b1) begin
        if (read_phase && ahb_hresp === 1'b0) begin
          data_samples++;
          check("ahb_hrdata", ahb_hrdata);
        end
        read_phase = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
        if (ahb_hsel && ahb_htrans[1]) begin
          transfers++;
        end
      end
    end
  end

  // transmit chains: one credit per beat taken, a fixed delay later
  logic [CREDIT_DELAY-1:0] credit_line [4];

  initial begin
    for (int n = 0; n < 4; n++) begin
      credit_line[n] = '0;
    end
  end

  always @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      credit_line[n] <= {credit_line[n][CREDIT_DELAY-2:0], eg_tvalid[n] === 1'b1};
      eg_credit[n] <= credit_line[n][CREDIT_DELAY-1];
    end
  end

  // ingress packets
  logic [7:0] packet_bytes [0:1535];

  task automatic put_field(input int offset, input int width, input logic [63:0] value);
    for (int i = 0; i < width; i++) begin
      packet_bytes[offset + i] = value[8*(width-1-i) +: 8];
    end
  endtask

  task automatic build_packet(input int flow, input int length, input int priority_value);
    for (int i = 0; i < length; i++) begin
      packet_bytes[i] = 8'((i * 7 + flow) & 255);
    end

    // MAC addresses and EtherType
    put_field(0, 6, {40'h02_0000_0000, 8'(flow)});
    put_field(6, 6, {40'h02_0000_0001, 8'(flow)});
    put_field(12, 2, 16'h0800);

    // IPv4 header without options, UDP ports
    put_field(14, 2, {8'h45, 3'(priority_value), 5'd0});
    put_field(16, 2, 16'(length - 14));
    put_field(20, 2, 16'h0000);
    put_field(23, 1, 8'd17);
    put_field(26, 4, {24'h0A_0000, 8'(flow)});
    put_field(30, 4, {24'h0A_0001, 8'(flow + 3)});
    put_field(34, 4, {8'h10, 8'(flow), 8'h20, 8'(flow * 5)});
  endtask

  task automatic send_packet(input int flow, input int length, input int priority_value);
    int beats;
    build_packet(flow, length, priority_value);
    beats = (length + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 16; i++) begin
        in_tdata[8*i +: 8] <= (16 * b + i < length) ? packet_bytes[16 * b + i] : 8'h00;
        in_tkeep[i] <= (16 * b + i < length);
      end
      in_tlast <= (b == beats - 1);
      in_tvalid <= 1'b1;
      @(posedge clk);
      while (in_tready !== 1'b1) begin
        @(posedge clk);
      end
    end
    in_tvalid <= 1'b0;
    in_tlast <= 1'b0;
  endtask

  // weight sets
  task automatic send_weights(input int w0, input int w1, input int w2, input int w3);
    wt_weight <= {16'(w3), 16'(w2), 16'(w1), 16'(w0)};
    wt_valid <= 1'b1;
    @(posedge clk);
    while (wt_ready !== 1'b1) begin
      @(posedge clk);
    end
    wt_valid <= 1'b0;
  endtask

  // AHB-Lite single transfers, started just after an hclk edge
  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= address;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= data;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1) begin
      @(posedge hclk);
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic hclk_cycles(input int count);
    repeat (count) @(posedge hclk);
  endtask

  // traffic
  task automatic ingress_traffic();
    int lengths [7] = '{60, 64, 130, 256, 1514, 77, 600};
    for (int p = 0; p < PACKETS; p++) begin
      send_packet(p, lengths[p % 7], p % 8);
      clk_cycles(p % 4);
    end
  endtask

  task automatic weight_traffic();
    send_weights(1, 2, 3, 4);
    clk_cycles(400);
    send_weights(4, 3, 2, 1);
  endtask

  task automatic register_traffic();
    ahb_access(1'b0, 12'h000, 32'h0);
    ahb_access(1'b0, 12'h004, 32'h0);
    ahb_access(1'b1, 12'h500, 32'd20);
    ahb_access(1'b0, 12'h500, 32'h0);
    ahb_access(1'b0, 12'h60C, 32'h0);
    ahb_access(1'b1, 12'h008, 32'h1234_5678);
    ahb_access(1'b0, 12'h002, 32'h0);
    ahb_access(1'b0, 12'h0F0, 32'h0);
    hclk_cycles(200);
    ahb_access(1'b0, 12'h040, 32'h0);
    ahb_access(1'b0, 12'h748, 32'h0);
  endtask

  // Sequence. Each interface starts an access in the first cycle after the
  // resets are released and holds it until the block takes it.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    hrst_n = 1'b1;

    fork
      ingress_traffic();
      weight_traffic();
      register_traffic();
    join
    wait (frames == PACKETS);
    clk_cycles(TAIL_CYCLES);

`ifdef XRESET_SPARE_FLOPS
    for (int i = 0; i < SPARE_FLOPS; i++) begin
      $display("xreset spare flop %s: QN %b at the end of the run", spare_flop_name(i), spare_flop_qn[i]);
    end
`endif

    $display("xreset bnd_top %s: 16 control and 9 data outputs, %0d clk and %0d hclk edges, %0d data samples, %0d frames, %0d AHB transfers, %0d unknown samples",
             (unknowns == 0) ? "PASS" : "FAIL", clk_edges, hclk_edges, data_samples, frames,
             transfers, unknowns);
    if (unknowns != 0) begin
      $fatal(1, "xreset bnd_top: unknown values after reset");
    end
    $finish;
  end

  initial begin
    #(TIMEOUT_NS);
    $display("XRESET FAIL: traffic incomplete at %0.1f ns (%0d of %0d frames out)",
             $realtime, frames, PACKETS);
    $fatal(1, "xreset bnd_top: timeout");
  end

endmodule
