// Input stream port

module input_port
  import fft_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // stream
  input  logic [255:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  // sequencer
  input  logic load_grant,
  input  logic load_half,
  input  logic gate_enable,
  output logic beat_pending,
  output logic beat_held,
  output logic column_loaded,
  output logic column_short_event,

  // beats for the lanes
  output logic beat_valid,
  output logic beat_half,
  output logic [BEAT_BITS-1:0] beat_number,
  output logic [BUS_BITS-1:0] beat_data
);

  logic [BUS_BITS-1:0] data_q;
  logic valid_q;
  logic last_q;
  logic ready_seen;
  logic accepted;

  logic held_valid;
  logic held_last;
  logic [BUS_BITS-1:0] held_data;
  logic held_valid_next;

  logic column_active;
  logic column_half;
  logic fill_active;
  logic [BEAT_BITS-1:0] beat_count;
  logic [BEAT_BITS-1:0] beat_count_next;

  logic head_valid;
  logic head_last;
  logic [BUS_BITS-1:0] head_data;
  logic take;
  logic emit;
  logic final_beat;
  logic column_end;
  logic column_continues;
  logic room;

  // Capture the pins
  // Bit 31 of every element is ignored, so it has no flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      valid_q <= s_axis_tvalid;
      ready_seen <= s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axis_tready) begin
      last_q <= s_axis_tlast;
      for (int d = 0; d < 4; d++) begin
        data_q[62 * d +: 31] <= s_axis_tdata[64 * d +: 31];
        data_q[62 * d + 31 +: 31] <= s_axis_tdata[64 * d + 32 +: 31];
      end
    end
  end

  assign accepted = valid_q & ready_seen;

  // Pick the oldest beat
  assign head_valid = held_valid | accepted;
  assign head_last = held_valid ? held_last : last_q;
  assign head_data = held_valid ? held_data : data_q;

  // Write beats or fill zeros
  assign take = head_valid & column_active & !fill_active;
  assign emit = take | (column_active & fill_active);
  assign final_beat = beat_count == BEAT_BITS'(BEATS - 1);
  assign column_end = emit & final_beat;
  assign column_short_event = take & head_last & !final_beat;
  assign column_loaded = column_end;
  assign beat_count_next = emit ? beat_count + 1'b1 : beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_active <= 1'b0;
      column_half <= 1'b0;
      fill_active <= 1'b0;
      beat_count <= '0;
    end else if (load_grant) begin
      column_active <= 1'b1;
      column_half <= load_half;
      fill_active <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_count <= beat_count_next;
      if (column_end) begin
        column_active <= 1'b0;
        fill_active <= 1'b0;
      end else if (column_short_event) begin
        fill_active <= 1'b1;
      end
    end
  end

  // Hold a beat that arrives past the end of a column
  // The ready flop decides a cycle before the tlast beat is seen, so one beat
  // of the next column can still be taken after an early tlast.
  always_comb begin
    if (held_valid) begin
      held_valid_next = !take | accepted;
    end else begin
      held_valid_next = accepted & !take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= held_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted && (held_valid ? take : !take)) begin
      held_last <= last_q;
      held_data <= data_q;
    end
  end

  assign beat_pending = held_valid | (valid_q & !ready_seen);
  assign beat_held = held_valid;

  // Register the beat for the crossbar
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= emit;
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      beat_half <= column_half;
      beat_number <= beat_count;
      beat_data <= take ? head_data : '0;
    end
  end

  // Offer the next cycle
  // A beat taken at the coming edge must still belong to this column and
  // find the hold register empty. A granted column is offered once the lane
  // gates' enable is high, so that stepping B's earlier enable moves tready too.
  assign column_continues = column_active & !column_end & !fill_active & !column_short_event;
  assign room = s_axis_tready ? beat_count_next <= BEAT_BITS'(BEATS - 2) : 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (column_continues | load_grant) & gate_enable & !held_valid_next & room;
    end
  end

  // Arm the checks at the first reset
  // Gate-level runs start from random state, which is arbitrary until the
  // first reset, so the checks wait for it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  // Check the hold register
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(held_valid && accepted && !take));

endmodule
