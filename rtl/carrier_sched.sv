// Class queues and deficit round-robin scheduler
//
// Each class is a linked list of packet numbers whose head sits in a register,
// so we read the descriptor store only at a grant: at the granted packet's
// successor, or at the granted packet itself when it was the last of its class.
// A pointer visits one class a cycle, adds the class's quantum once a visit and
// grants while the head fits the deficit and the egress can take it. While a
// marker is pending only classes with packets ahead of it are served, and after
// a marker timeout those packets are granted for discard. A class that the
// pointer passes in the middle of a visit keeps it open: on the pointer's
// return it grants while the head fits the kept deficit, and a head that does
// not fit starts the next visit at once with the quantum.
module carrier_sched
  import bnd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     commit_valid,
  input  logic [6:0]               commit_number,
  input  logic [10:0]              commit_length,
  input  logic [2:0]               commit_class,

  input  logic [CLASSES-1:0][11:0] quantum,

  input  logic [CLASSES-1:0]       noted,
  input  logic                     noted_any,
  input  logic                     flush,

  input  logic                     send_ready,
  input  logic                     discard_ready,

  output logic                     store_read,
  output logic [6:0]               store_raddr,
  input  logic [10:0]              store_length,
  output logic                     store_write,
  output logic [6:0]               store_waddr,
  output logic [63:0]              store_wdata,

  output logic                     packet_link_write,
  output logic [6:0]               packet_link_addr,
  output logic [6:0]               packet_link_data,
  output logic [6:0]               packet_link_raddr,
  input  logic [6:0]               packet_link_rdata,

  output logic                     grant,
  output logic [6:0]               grant_number,
  output logic [10:0]              grant_length,
  output logic [2:0]               grant_class,
  output logic                     grant_discard,
  output logic                     grant_ahead
);

  // class state
  logic [CLASSES-1:0]       empty;
  logic [CLASSES-1:0]       single;
  logic [CLASSES-1:0]       head_ready;
  logic [CLASSES-1:0][6:0]  head_number;
  logic [CLASSES-1:0][10:0] head_length;
  logic [CLASSES-1:0][6:0]  tail;
  logic [CLASSES-1:0][12:0] deficit;
  logic [CLASSES-1:0]       credited;
  logic [CLASSES-1:0]       passed;
  logic [CLASSES-1:0]       fits;
  logic [CLASSES-1:0]       stale;

  // pointer, binary and one-hot
  logic [2:0]               pointer;
  logic [CLASSES-1:0]       at;
  logic                     loading;
  logic [2:0]               load_class;

  // per-class decision terms, picked by the one-hot pointer
  logic [CLASSES-1:0]       eligible;
  logic [CLASSES-1:0]       serving;
  logic [CLASSES-1:0]       settled;
  logic [CLASSES-1:0]       normal_grant;
  logic [CLASSES-1:0]       flush_grant;
  logic [CLASSES-1:0]       leave;
  logic [CLASSES-1:0]       add_quantum;
  logic [CLASSES-1:0]       clear_deficit;
  logic [CLASSES-1:0]       give_up;
  logic [CLASSES-1:0]       grant_here;
  logic [CLASSES-1:0]       commit_here;
  logic [CLASSES-1:0]       load_here;
  logic [CLASSES-1:0]       refill;
  logic [CLASSES-1:0]       fits_now;
  logic [CLASSES-1:0]       stale_next;

  logic                     move;
  logic                     last_packet;
  logic                     commit_refill;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      if (flush) begin
        eligible[c] = noted[c];
      end else begin
        eligible[c] = !empty[c] && (!noted_any || noted[c]);
      end
      serving[c]       = eligible[c] && !flush && credited[c];
      settled[c]       = head_ready[c] && !stale[c];
      normal_grant[c]  = serving[c] && settled[c] && fits[c] && send_ready;
      flush_grant[c]   = flush && noted[c] && head_ready[c] && discard_ready;
      give_up[c]       = serving[c] && settled[c] && !fits[c] && !passed[c];
      leave[c]         = !eligible[c] || give_up[c];
      add_quantum[c]   = eligible[c] && !flush && (!credited[c] || (passed[c] && settled[c] && !fits[c]));
      clear_deficit[c] = !eligible[c] && empty[c];
      grant_here[c]    = at[c] && (normal_grant[c] || flush_grant[c]);
      commit_here[c]   = commit_valid && commit_class == 3'(c);
      load_here[c]     = loading && load_class == 3'(c);
    end
  end

  assign grant = |grant_here;
  assign move  = |(at & leave);

  // class under the pointer
  assign last_packet     = single[pointer];

  assign grant_number  = head_number[pointer];
  assign grant_length  = head_length[pointer];
  assign grant_class   = pointer;
  assign grant_discard = flush;
  assign grant_ahead   = noted[pointer];

  // descriptor store, one read for each grant
  assign packet_link_raddr = head_number[pointer];
  assign store_read        = grant;
  assign store_raddr       = last_packet ? head_number[pointer] : packet_link_rdata;

  assign store_write = commit_valid;
  assign store_waddr = commit_number;
  assign store_wdata = {50'd0, commit_class, commit_length};

  // A packet committed to an empty class, or to a class whose last packet is
  // granted in the same cycle, goes straight into the head register. The link
  // from a packet granted in that cycle is written anyway and never read, which
  // keeps the grant off the link write enable.
  assign commit_refill = empty[commit_class] || (grant && last_packet && pointer == commit_class);

  assign packet_link_write = commit_valid && !empty[commit_class];
  assign packet_link_addr  = tail[commit_class];
  assign packet_link_data  = commit_number;

  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      refill[c] = commit_here[c] && commit_refill;
    end
  end

  // head and tail registers; single marks a class holding one packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      empty      <= '1;
      single     <= '0;
      head_ready <= '0;
      loading    <= 1'b0;
      load_class <= 3'd0;
    end else begin
      loading    <= grant && !last_packet;
      load_class <= pointer;
      for (int c = 0; c < CLASSES; c++) begin
        if (refill[c]) begin
          empty[c] <= 1'b0;
        end else if (grant_here[c] && last_packet) begin
          empty[c] <= 1'b1;
        end

        if (refill[c]) begin
          single[c] <= 1'b1;
        end else if (commit_here[c]) begin
          single[c] <= 1'b0;
        end else if (grant_here[c]) begin
          single[c] <= !last_packet && packet_link_rdata == tail[c];
        end

        if (refill[c]) begin
          head_ready[c] <= 1'b1;
        end else if (grant_here[c]) begin
          head_ready[c] <= 1'b0;
        end else if (load_here[c]) begin
          head_ready[c] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CLASSES; c++) begin
      if (commit_here[c]) begin
        tail[c] <= commit_number;
      end
      if (refill[c]) begin
        head_number[c] <= commit_number;
      end else if (grant_here[c]) begin
        head_number[c] <= packet_link_rdata;
      end
      if (refill[c]) begin
        head_length[c] <= commit_length;
      end else if (load_here[c]) begin
        head_length[c] <= store_length;
      end
    end
  end

  // deficit round-robin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer  <= 3'd0;
      at       <= CLASSES'(1);
      credited <= '0;
      passed   <= '0;
      deficit  <= '0;
    end else begin
      if (move) begin
        pointer <= (pointer == 3'(CLASSES - 1)) ? 3'd0 : pointer + 3'd1;
        at      <= {at[CLASSES-2:0], at[CLASSES-1]};
      end
      for (int c = 0; c < CLASSES; c++) begin
        // A credited class that the pointer leaves without giving up, which
        // happens only under a marker or during a flush, is marked passed.
        if (at[c] && clear_deficit[c]) begin
          deficit[c]  <= 13'd0;
          credited[c] <= 1'b0;
          passed[c]   <= 1'b0;
        end else if (at[c] && add_quantum[c]) begin
          deficit[c]  <= deficit[c] + {1'b0, quantum[c]};
          credited[c] <= 1'b1;
          passed[c]   <= 1'b0;
        end else if (at[c] && give_up[c]) begin
          credited[c] <= 1'b0;
        end else if (at[c] && !eligible[c] && credited[c]) begin
          passed[c]   <= 1'b1;
        end else if (grant_here[c] && !flush) begin
          deficit[c] <= deficit[c] - {2'd0, head_length[c]};
        end
      end
    end
  end

  // The fit of each head is registered to keep the compare off the grant path,
  // so a class waits one cycle after its deficit or head length changes.
  always_comb begin
    for (int c = 0; c < CLASSES; c++) begin
      fits_now[c]   = {2'd0, head_length[c]} <= deficit[c];
      stale_next[c] = refill[c] || load_here[c] || (at[c] && add_quantum[c]) || (grant_here[c] && !flush);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fits  <= '0;
      stale <= '1;
    end else begin
      fits  <= fits_now;
      stale <= stale_next;
    end
  end

endmodule
