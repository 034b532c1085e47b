// Scan shift through every chain of a netlist at once

`timescale 1ns / 1ps

module scan_tb;

  // Chain count, cycle count, clock of each chain and the flop probes
  `include "scan_config.svh"

  // The two clocks have different periods, so a chain whose flops are not all
  // on its reported clock loses bits.
  localparam time CLK_PERIOD = 10ns;
  localparam time HCLK_PERIOD = 14ns;
  localparam time SAMPLE_AHEAD = 1ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] response [CHAINS];
  logic [31:0] random_state;
  logic ready = 1'b0;
  logic [1:0] done = 2'b00;
  int result_file;

  // Design in shift mode
`ifdef SCAN_TOP
  bnd_top dut (
    .clk       (clk),
    .hclk      (hclk),
    .rst_n     (1'b1),
    .hrst_n    (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  bnd_carrier dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Drive each chain's bit while its clock is low and sample scan_out just
  // before the rising edge, so response[c] is pattern[c - length], inverted
  // for an odd length.
  task automatic shift(input bit on_hclk);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_HCLK[chain] == on_hclk) scan_in[chain] = pattern[chain][cycle];
      end
      if (on_hclk) #(HCLK_PERIOD / 2 - SAMPLE_AHEAD);
      else #(CLK_PERIOD / 2 - SAMPLE_AHEAD);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_ON_HCLK[chain] == on_hclk) response[chain][cycle] = scan_out[chain];
      end
      #(SAMPLE_AHEAD);
      if (on_hclk) begin
        hclk = 1'b1;
        #(HCLK_PERIOD / 2);
        hclk = 1'b0;
      end else begin
        clk = 1'b1;
        #(CLK_PERIOD / 2);
        clk = 1'b0;
      end
      if (cycle >= CYCLES - SNAPSHOTS) write_flop_states(result_file, on_hclk, cycle);
    end
  endtask

  // Patterns from one xorshift sequence, so that every run and every
  // simulator shifts the same bits
  initial begin
    random_state = SEED;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        pattern[chain][cycle] = random_state[0];
      end
    end

    result_file = $fopen(RESULT_FILE, "w");
    if (result_file == 0) $fatal(1, "cannot open %s", RESULT_FILE);
    ready = 1'b1;
    wait (done == 2'b11);

    // Patterns and responses, cycle 0 first
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(result_file, "pattern %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(result_file, "%b", pattern[chain][cycle]);
      $fwrite(result_file, "\nresponse %0d ", chain);
      for (int cycle = 0; cycle < CYCLES; cycle++) $fwrite(result_file, "%b", response[chain][cycle]);
      $fwrite(result_file, "\n");
    end
    $fwrite(result_file, "end\n");
    $fclose(result_file);
    $finish;
  end

  // One process for each clock. We avoid a fork of the two calls because the
  // C++ that Verilator 5.046 writes for it does not compile once the flop
  // probes are large.
  initial begin
    wait (ready);
    shift(1'b0);
    done[0] = 1'b1;
  end

  initial begin
    wait (ready);
    shift(1'b1);
    done[1] = 1'b1;
  end

endmodule
