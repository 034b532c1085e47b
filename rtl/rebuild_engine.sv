// Rebuild engine: initial table walk, apportion and the rebuild walk
//
// After reset the engine writes every row with bucket b on carrier b mod 4.
// For a weight set it divides 2048 w by the weight sum one quotient bit every
// two cycles, hands the leftover buckets out by largest remainder, and derives each
// carrier's surplus and deficit from the bucket counts that it keeps. The walk
// then reads one row per cycle and writes it back four edges later through
// three stages: same-carrier counts within the row, move decisions against the
// remaining surplus, and destinations from the number of moves made so far.
module rebuild_engine
  import bnd_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [63:0] start_weights,
  input  logic        walk_start,

  output logic        initialised,
  output logic        targets_ready,
  output logic [3:0]  losing,
  output logic        walk_ending,
  output logic        walk_last,

  output logic        walk_read,
  output logic [6:0]  walk_row,
  input  logic [63:0] read_word,
  output logic        table_write,
  output logic [6:0]  write_row,
  output logic [63:0] write_word,

  output logic [63:0] weights,
  output logic [47:0] bucket_counts,
  output logic [7:0]  rebuild_cycles
);

  // bucket b of row r sits on carrier b mod 4, so every row is the same word
  localparam logic [63:0] INITIAL_ROW = 64'h3210_3210_3210_3210;
  localparam logic [11:0] INITIAL_COUNT = 12'(BUCKETS / CARRIERS);

  // Balanced adder tree, so that a count of 16 bits takes four small adds
  function automatic logic [4:0] ones(logic [15:0] bits);
    logic [7:0][1:0] pair;
    logic [3:0][2:0] quad;
    logic [1:0][3:0] octet;
    for (int k = 0; k < 8; k++) begin
      pair[k] = {1'b0, bits[2*k]} + {1'b0, bits[2*k+1]};
    end
    for (int k = 0; k < 4; k++) begin
      quad[k] = {1'b0, pair[2*k]} + {1'b0, pair[2*k+1]};
    end
    for (int k = 0; k < 2; k++) begin
      octet[k] = {1'b0, quad[2*k]} + {1'b0, quad[2*k+1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    TOTAL,
    DIVIDE,
    LEFTOVER,
    RANK,
    TARGET,
    BALANCE,
    BOUNDS,
    READY,
    WALK
  } phase_t;

  phase_t      phase;
  logic [6:0]  init_row;

  // apportion
  logic [15:0] weight [CARRIERS];
  logic [17:0] total;
  logic [1:0]  carrier;
  logic [3:0]  step;
  logic        upper_half;
  logic [18:0] dividend;
  logic [10:0] lower_difference;
  logic [9:0]  lower_result;
  logic        lower_borrow;
  logic [9:0]  upper_difference;
  logic        fits;
  logic [17:0] difference;
  logic [17:0] partial;
  logic [11:0] quotient [CARRIERS];
  logic [11:0] target [CARRIERS];
  logic [17:0] remainder [CARRIERS];
  logic [13:0] quotient_sum;
  logic [1:0]  leftover;
  logic [3:0]  extra;
  logic        ahead [CARRIERS][CARRIERS];
  logic [2:0]  beaten [CARRIERS];
  logic [11:0] count [CARRIERS];
  logic [11:0] deficit [CARRIERS];
  logic [11:0] remaining [CARRIERS];
  logic [11:0] bound [3];

  // walk
  logic        reading;
  logic [7:0]  span;
  logic        read_valid;
  logic [6:0]  read_row;

  logic [1:0]  row_carrier [ROW_ENTRIES];
  logic [15:0] same_ahead [ROW_ENTRIES];
  logic [15:0] on_carrier [CARRIERS];
  logic [3:0]  row_prefix [ROW_ENTRIES];
  logic [4:0]  row_total [CARRIERS];
  logic        counted_valid;
  logic [6:0]  counted_row;
  logic [1:0]  counted_carrier [ROW_ENTRIES];
  logic [3:0]  counted_prefix [ROW_ENTRIES];
  logic [4:0]  counted_total [CARRIERS];

  logic [3:0]  plenty;
  logic [3:0]  few [CARRIERS];
  logic [15:0] move;
  logic [3:0]  moves_ahead [ROW_ENTRIES];
  logic [4:0]  decided_moves;
  logic [12:0] bound_left [3];
  logic [12:0] bound_now [3];
  logic [4:0]  threshold [3];
  logic [15:0][1:0] target_of_move;
  logic        decided_valid;
  logic [6:0]  decided_row;
  logic [1:0]  decided_carrier [ROW_ENTRIES];
  logic [15:0] decided_move;
  logic [3:0]  decided_ahead [ROW_ENTRIES];
  logic [15:0][1:0] decided_target;

  logic [1:0]  destination [ROW_ENTRIES];
  logic [63:0] new_row;

  logic        write_load;
  logic [6:0]  write_row_next;
  logic [63:0] write_word_next;
  logic        write_clk;

  // phase sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= INIT;
      init_row   <= 7'd0;
      carrier    <= 2'd0;
      step       <= 4'd0;
      upper_half <= 1'b0;
      reading    <= 1'b0;
      walk_row   <= 7'd0;
    end else begin
      case (phase)
        INIT: begin
          init_row <= init_row + 7'd1;
          if (init_row == 7'(TABLE_ROWS - 1)) begin
            phase <= IDLE;
          end
        end
        IDLE: begin
          if (start) begin
            phase <= TOTAL;
          end
        end
        TOTAL: begin
          carrier    <= 2'd0;
          step       <= 4'd0;
          upper_half <= 1'b0;
          phase      <= DIVIDE;
        end
        DIVIDE: begin
          upper_half <= !upper_half;
          if (upper_half && step == 4'd11) begin
            step    <= 4'd0;
            carrier <= carrier + 2'd1;
            if (carrier == 2'(CARRIERS - 1)) begin
              phase <= LEFTOVER;
            end
          end else if (upper_half) begin
            step <= step + 4'd1;
          end
        end
        LEFTOVER: begin
          phase <= RANK;
        end
        RANK: begin
          phase <= TARGET;
        end
        TARGET: begin
          phase <= BALANCE;
        end
        BALANCE: begin
          phase <= BOUNDS;
        end
        BOUNDS: begin
          phase <= READY;
        end
        READY: begin
          if (walk_start) begin
            phase    <= WALK;
            reading  <= 1'b1;
            walk_row <= 7'd0;
          end
        end
        WALK: begin
          if (reading) begin
            walk_row <= walk_row + 7'd1;
            if (walk_row == 7'(TABLE_ROWS - 1)) begin
              reading <= 1'b0;
            end
          end
          if (walk_last) begin
            phase <= IDLE;
          end
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initialised <= 1'b0;
    end else if (table_write && write_row == 7'(TABLE_ROWS - 1)) begin
      initialised <= 1'b1;
    end
  end

  assign targets_ready = phase == READY;

  // weights in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        weight[c] <= 16'd1;
      end
    end else if (phase == IDLE && start) begin
      for (int c = 0; c < CARRIERS; c++) begin
        weight[c] <= start_weights[16*c +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == TOTAL) begin
      total <= 18'(weight[0]) + 18'(weight[1]) + 18'(weight[2]) + 18'(weight[3]);
    end
  end

  // Restoring division of 2048 w by the total, one quotient bit every two
  // cycles: the lower ten bits of the trial subtraction first, then the upper
  // bits with the borrow. Step 0 takes the weight itself and can only set the
  // top bit when one carrier holds the whole weight.
  assign dividend         = step == 4'd0 ? {3'd0, weight[carrier]} : {partial, 1'b0};
  assign lower_difference = {1'b0, dividend[9:0]} - {1'b0, total[9:0]};
  assign upper_difference = {1'b0, dividend[18:10]} - {2'b0, total[17:10]} - {9'd0, lower_borrow};
  assign fits             = !upper_difference[9];
  assign difference       = {upper_difference[7:0], lower_result};

  always_ff @(posedge clk) begin
    if (phase == DIVIDE && !upper_half) begin
      lower_result <= lower_difference[9:0];
      lower_borrow <= lower_difference[10];
    end
  end

  always_ff @(posedge clk) begin
    if (phase == DIVIDE && upper_half) begin
      partial           <= fits ? difference : dividend[17:0];
      quotient[carrier] <= {quotient[carrier][10:0], fits};
      if (step == 4'd11) begin
        remainder[carrier] <= fits ? difference : dividend[17:0];
      end
    end
  end

  // largest remainder, ties to the lower carrier
  assign quotient_sum = 14'(quotient[0]) + 14'(quotient[1]) + 14'(quotient[2]) + 14'(quotient[3]);

  always_ff @(posedge clk) begin
    if (phase == LEFTOVER) begin
      leftover <= 2'(14'(BUCKETS) - quotient_sum);
    end
  end

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      for (int d = 0; d < CARRIERS; d++) begin
        if (d < c) begin
          ahead[d][c] = remainder[d] >= remainder[c];
        end else if (d > c) begin
          ahead[d][c] = remainder[d] > remainder[c];
        end else begin
          ahead[d][c] = 1'b0;
        end
      end
    end
    for (int c = 0; c < CARRIERS; c++) begin
      beaten[c] = 3'd0;
      for (int d = 0; d < CARRIERS; d++) begin
        beaten[c] = beaten[c] + 3'(ahead[d][c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == RANK) begin
      for (int c = 0; c < CARRIERS; c++) begin
        extra[c] <= beaten[c] < {1'b0, leftover};
      end
    end
  end

  // The targets have a register of their own so that no quotient bit feeds an
  // adder back into itself. Synthesis merges such a loop with the shift, and a
  // four-state simulation of the netlist then never clears the unknown start
  // value, not even through a reset.
  always_ff @(posedge clk) begin
    if (phase == TARGET) begin
      for (int c = 0; c < CARRIERS; c++) begin
        target[c] <= quotient[c] + 12'(extra[c]);
      end
    end
  end

  // Surplus and deficit from the bucket counts, then the deficit bounds. The
  // surplus gets a reset although BALANCE loads it before any use, because
  // synthesis merges that load with the countdown, and a four-state netlist
  // simulation then carries the unknown old value into the loaded count. Its
  // next value is a kept net, so that the reset is the last gate before each
  // register: merged into the countdown, where the old value meets its own
  // inverse, the reset left two bits unknown in a four-state netlist
  // simulation.
  (* keep *) logic [CARRIERS-1:0][11:0] remaining_next;

  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      if (phase == BALANCE) begin
        remaining_next[c] = count[c] > target[c] ? count[c] - target[c] : 12'd0;
      end else if (counted_valid) begin
        remaining_next[c] = 12'(counted_total[c]) >= remaining[c] ? 12'd0 : remaining[c] - 12'(counted_total[c]);
      end else begin
        remaining_next[c] = remaining[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        remaining[c] <= 12'd0;
      end
    end else begin
      for (int c = 0; c < CARRIERS; c++) begin
        remaining[c] <= remaining_next[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && phase == BALANCE) begin
      for (int c = 0; c < CARRIERS; c++) begin
        deficit[c] <= target[c] > count[c] ? target[c] - count[c] : 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (phase == BOUNDS) begin
      bound[0] <= deficit[0];
      bound[1] <= deficit[0] + deficit[1];
      bound[2] <= deficit[0] + deficit[1] + deficit[2];
      for (int c = 0; c < CARRIERS; c++) begin
        losing[c] <= remaining[c] != 12'd0;
      end
    end
  end

  // bucket counts follow the table at the end of each walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CARRIERS; c++) begin
        count[c] <= INITIAL_COUNT;
      end
    end else if (walk_last) begin
      for (int c = 0; c < CARRIERS; c++) begin
        count[c] <= target[c];
      end
    end
  end

  // walk span
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild_cycles <= 8'd0;
    end else if (reading && walk_row == 7'(TABLE_ROWS - 1)) begin
      rebuild_cycles <= span + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (phase == READY) begin
      span <= 8'd0;
    end else if (reading) begin
      span <= span + 8'd1;
    end
  end

  assign walk_read = reading;

  // read data arrives one cycle after the read edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= reading;
    end
  end

  always_ff @(posedge clk) begin
    read_row <= walk_row;
  end

  // stage 1: entries of the same carrier ahead in the row, and row totals
  always_comb begin
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      row_carrier[e] = read_word[4*e +: 2];
    end
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      for (int f = 0; f < ROW_ENTRIES; f++) begin
        same_ahead[e][f] = f < e && row_carrier[f] == row_carrier[e];
      end
      row_prefix[e] = 4'(ones(same_ahead[e]));
    end
    for (int c = 0; c < CARRIERS; c++) begin
      for (int e = 0; e < ROW_ENTRIES; e++) begin
        on_carrier[c][e] = row_carrier[e] == 2'(c);
      end
      row_total[c] = ones(on_carrier[c]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    counted_row     <= read_row;
    counted_carrier <= row_carrier;
    counted_prefix  <= row_prefix;
    counted_total   <= row_total;
  end

  // stage 2: an entry moves while its carrier has surplus left
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      plenty[c] = |remaining[c][11:4];
      few[c]    = remaining[c][3:0];
    end
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      move[e] = plenty[counted_carrier[e]] || few[counted_carrier[e]] > counted_prefix[e];
    end
  end

  always_comb begin
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      moves_ahead[e] = 4'(ones(move & 16'((17'd1 << e) - 17'd1)));
    end
  end

  // Move k goes to the carrier whose cumulative deficit first exceeds k. For
  // each bound we keep the bound less the moves of the rows before the one in
  // stage 3, whose own moves are counted there, and clamp it to 0..16. From
  // these the destination of the row's q-th move is tabled for q = 0..15, so
  // stage 3 only selects.
  assign decided_moves = decided_valid ? 5'(decided_ahead[ROW_ENTRIES-1]) + 5'(decided_move[ROW_ENTRIES-1]) : 5'd0;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      bound_now[d] = bound_left[d] - 13'(decided_moves);
      if (bound_now[d][12]) begin
        threshold[d] = 5'd0;
      end else if (bound_now[d] > 13'd16) begin
        threshold[d] = 5'd16;
      end else begin
        threshold[d] = bound_now[d][4:0];
      end
    end
    for (int q = 0; q < ROW_ENTRIES; q++) begin
      target_of_move[q] = 2'(5'(q) >= threshold[0]) + 2'(5'(q) >= threshold[1]) + 2'(5'(q) >= threshold[2]);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == READY) begin
      for (int d = 0; d < 3; d++) begin
        bound_left[d] <= {1'b0, bound[d]};
      end
    end else if (counted_valid) begin
      for (int d = 0; d < 3; d++) begin
        bound_left[d] <= bound_now[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided_valid <= 1'b0;
    end else begin
      decided_valid <= counted_valid;
    end
  end

  always_ff @(posedge clk) begin
    decided_row     <= counted_row;
    decided_carrier <= counted_carrier;
    decided_move    <= move;
    decided_ahead   <= moves_ahead;
    decided_target  <= target_of_move;
  end

  // stage 3: destinations and the new row
  always_comb begin
    for (int e = 0; e < ROW_ENTRIES; e++) begin
      destination[e] = decided_target[decided_ahead[e]];
      if (decided_move[e]) begin
        new_row[4*e +: 4] = {2'b10, destination[e]};
      end else begin
        new_row[4*e +: 4] = {2'b00, decided_carrier[e]};
      end
    end
  end

  // The walk ends while the write register holds the last row. Ingress may
  // take a first beat from the cycle the last row is in stage 2, so the
  // earliest lookup reads on the edge that writes the last row.
  assign walk_last   = phase == WALK && table_write && write_row == 7'(TABLE_ROWS - 1);
  assign walk_ending = walk_last || (decided_valid && decided_row == 7'(TABLE_ROWS - 1)) ||
                       (counted_valid && counted_row == 7'(TABLE_ROWS - 1));

  // write register
  assign write_load      = phase == INIT || decided_valid;
  assign write_row_next  = phase == INIT ? init_row : decided_row;
  assign write_word_next = phase == INIT ? INITIAL_ROW : new_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_write <= 1'b0;
    end else begin
      table_write <= write_load;
    end
  end

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write_load),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row  <= write_row_next;
    write_word <= write_word_next;
  end

  // status
  always_comb begin
    for (int c = 0; c < CARRIERS; c++) begin
      weights[16*c +: 16]       = weight[c];
      bucket_counts[12*c +: 12] = count[c];
    end
  end

endmodule
