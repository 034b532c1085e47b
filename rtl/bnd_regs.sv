// Top register file, event counters and the rg_ bus to the partitions.
// An access from the bridge is decoded on the first edge, written on the second and
// answered on the fourth with acc_done, for every address, so that a partition's read data,
// valid two edges after its rg_sel, is taken with one edge to spare. acc_rdata has no reset
// and changes only at the end of an access, so the bridge's hclk half reads it directly.
module bnd_regs
  import bnd_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // access from the bridge, held from acc_valid until the next access
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [11:2]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [31:0]  acc_rdata,

  // configuration
  output logic [31:0]  cfg_hash_seed,
  output logic         cfg_seed_write,
  output logic [23:0]  cfg_class_map,
  output logic [19:0]  cfg_epoch_timeout,

  // status
  input  logic [3:0]   st_state,
  input  logic         st_zero_weights,
  output logic         st_zero_clear,
  input  logic         st_weights_pending,
  input  logic         st_seed_pending,
  input  logic         st_park_active,
  input  logic [63:0]  st_weights,
  input  logic [31:0]  st_rebuild_cycles,
  input  logic [47:0]  st_bucket_counts,

  // counter events
  input  logic         ev_rx_packet,
  input  logic         ev_rx_malformed,
  input  logic         ev_parked,
  input  logic         ev_park_drop,
  input  logic         ev_drain_drop,
  input  logic         ev_rebuild,
  input  logic         ev_weight_zero,

  // partition register bus, partition N in bits 32N+31:32N of rg_rdata
  output logic [3:0]   rg_sel,
  output logic         rg_write,
  output logic [7:0]   rg_addr,
  output logic [31:0]  rg_wdata,
  input  logic [127:0] rg_rdata
);

  localparam int COUNTERS = 7;

  // word offsets (byte offset / 4)
  localparam logic [5:0] WORD_ID             = 6'h00;
  localparam logic [5:0] WORD_STATUS         = 6'h01;
  localparam logic [5:0] WORD_HASH_SEED      = 6'h02;
  localparam logic [5:0] WORD_CLASS_MAP      = 6'h03;
  localparam logic [5:0] WORD_EPOCH_TIMEOUT  = 6'h04;
  localparam logic [5:0] WORD_WEIGHT01       = 6'h05;
  localparam logic [5:0] WORD_WEIGHT23       = 6'h06;
  localparam logic [5:0] WORD_REBUILD_CYCLES = 6'h07;
  localparam logic [5:0] WORD_BUCKETS01      = 6'h08;
  localparam logic [5:0] WORD_BUCKETS23      = 6'h09;
  localparam logic [5:0] WORD_COUNTER        = 6'h10;

  localparam logic [7:0]  CARRIER_EPOCH_TIMEOUT = 8'h04;
  localparam logic [19:0] EPOCH_TIMEOUT_RESET = 20'd6000;

  // entry i = floor(i * CLASSES / 8)
  function automatic logic [23:0] class_map_reset();
    logic [23:0] value;
    for (int i = 0; i < 8; i++) begin
      value[3*i +: 3] = 3'((i * CLASSES) / 8);
    end
    return value;
  endfunction

  localparam logic [23:0] CLASS_MAP_RESET = class_map_reset();

  logic                top_hit;
  logic                window_hit;
  logic                top_write;
  logic                epoch_write;
  logic [2:0]          stage;

  logic                status_select;
  logic                drain_dropped;
  logic                seed_select;
  logic                class_map_select;
  logic                epoch_select;
  logic [COUNTERS-1:0] counter_select;
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0] event_in;
  logic [31:0]         counter [COUNTERS];

  logic [5:0]          word;
  logic [31:0]         status_word;
  logic [31:0]         weight01_word;
  logic [31:0]         weight23_word;
  logic [31:0]         buckets01_word;
  logic [31:0]         buckets23_word;
  logic [31:0]         counter_word;
  logic [31:0]         top_rdata;
  logic [31:0]         window_rdata;

  // decode
  assign top_hit = (acc_addr[11:8] == 4'h0);
  assign window_hit = (acc_addr[11:10] == 2'b01);
  assign top_write = acc_valid & acc_write & top_hit;
  assign epoch_write = top_write & (word == WORD_EPOCH_TIMEOUT);

  always_ff @(posedge clk) begin
    status_select <= top_write & (word == WORD_STATUS);
    seed_select <= top_write & (word == WORD_HASH_SEED);
    class_map_select <= top_write & (word == WORD_CLASS_MAP);
    epoch_select <= epoch_write;
    for (int k = 0; k < COUNTERS; k++) begin
      counter_select[k] <= top_write & (word == WORD_COUNTER + 6'(k));
    end
    stage <= {stage[1:0], acc_valid};
  end

  // partition bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rg_sel <= 4'b0000;
    end else begin
      for (int n = 0; n < CARRIERS; n++) begin
        rg_sel[n] <= (acc_valid & window_hit & (acc_addr[9:8] == 2'(n))) | epoch_write;
      end
    end
  end

  // An EPOCH_TIMEOUT write goes to the same register of all four partitions.
  always_ff @(posedge clk) begin
    rg_write <= acc_write;
    rg_addr <= epoch_write ? CARRIER_EPOCH_TIMEOUT : {word, 2'b00};
    rg_wdata <= acc_wdata;
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hash_seed <= 32'hFFFF_FFFF;
      cfg_class_map <= CLASS_MAP_RESET;
      cfg_epoch_timeout <= EPOCH_TIMEOUT_RESET;
      cfg_seed_write <= 1'b0;
      st_zero_clear <= 1'b0;
    end else begin
      if (seed_select) begin
        cfg_hash_seed <= acc_wdata;
      end
      if (class_map_select) begin
        cfg_class_map <= acc_wdata[23:0];
      end
      if (epoch_select) begin
        cfg_epoch_timeout <= acc_wdata[19:0];
      end
      cfg_seed_write <= seed_select;
      st_zero_clear <= status_select & acc_wdata[4];
    end
  end

  // STATUS.DRAIN_DROPPED: set on the edge on which DRAIN_DROPS takes a drain
  // drop event, cleared by writing 1 to STATUS bit 8. A drop in the cycle of
  // a clearing write leaves it set, so that no drop goes unseen. It is set
  // by the event even when a write to DRAIN_DROPS in the same cycle makes
  // the counter lose it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_dropped <= 1'b0;
    end else begin
      drain_dropped <= event_pulse[4] | (drain_dropped & ~(status_select & acc_wdata[8]));
    end
  end

  // counters
  assign event_in = {ev_weight_zero, ev_rebuild, ev_drain_drop, ev_park_drop, ev_parked, ev_rx_malformed, ev_rx_packet};

  // Events are registered once because they come from across the data path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= event_in;
    end
  end

  // A write wins over an event in the same cycle, and the event is lost.
  always_ff @(posedge clk) begin
    for (int k = 0; k < COUNTERS; k++) begin
      if (!rst_n) begin
        counter[k] <= 32'd0;
      end else if (counter_select[k]) begin
        counter[k] <= acc_wdata;
      end else if (event_pulse[k]) begin
        counter[k] <= counter[k] + 32'd1;
      end
    end
  end

  // read data
  assign word = acc_addr[7:2];
  assign status_word = {23'd0, drain_dropped, st_park_active, st_seed_pending, st_weights_pending, st_zero_weights, st_state};
  assign weight01_word = st_weights[31:0];
  assign weight23_word = st_weights[63:32];
  assign buckets01_word = {4'd0, st_bucket_counts[23:12], 4'd0, st_bucket_counts[11:0]};
  assign buckets23_word = {4'd0, st_bucket_counts[47:36], 4'd0, st_bucket_counts[35:24]};

  always_comb begin
    counter_word = 32'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (word == WORD_COUNTER + 6'(k)) begin
        counter_word = counter[k];
      end
    end
  end

  always_comb begin
    case (word)
      WORD_ID:             top_rdata = BLOCK_ID;
      WORD_STATUS:         top_rdata = status_word;
      WORD_HASH_SEED:      top_rdata = cfg_hash_seed;
      WORD_CLASS_MAP:      top_rdata = {8'd0, cfg_class_map};
      WORD_EPOCH_TIMEOUT:  top_rdata = {12'd0, cfg_epoch_timeout};
      WORD_WEIGHT01:       top_rdata = weight01_word;
      WORD_WEIGHT23:       top_rdata = weight23_word;
      WORD_REBUILD_CYCLES: top_rdata = st_rebuild_cycles;
      WORD_BUCKETS01:      top_rdata = buckets01_word;
      WORD_BUCKETS23:      top_rdata = buckets23_word;
      default:             top_rdata = counter_word;
    endcase
  end

  assign window_rdata = rg_rdata[32*acc_addr[9:8] +: 32];

  // answer
  always_ff @(posedge clk) begin
    acc_done <= stage[2];
    if (stage[2]) begin
      if (window_hit) begin
        acc_rdata <= window_rdata;
      end else if (top_hit) begin
        acc_rdata <= top_rdata;
      end else begin
        acc_rdata <= 32'd0;
      end
    end
  end

endmodule
