// Column sequencer

module sequencer
  import fft_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // input port
  input  logic beat_pending,
  input  logic beat_held,
  input  logic column_loaded,
  output logic load_grant,
  output logic load_half,

  // output port
  input  logic beat_popped,

  // register file
  input  logic init_write,
  output logic init_busy,
  output logic tables_valid,
  output logic column_busy,

  // partition status, straight from the partition pins
  input  logic [LANES-1:0] lane_init_busy,
  input  logic split_init_busy,

  // root clock gate enables
  output logic lane_clock_enable,
  output logic split_clock_enable,

  // butterfly command, shared by the lanes
  output logic seq_compute_valid,
  output logic seq_compute_half,
  output logic [2:0] seq_stage,
  output logic [COUNTER_BITS-1:0] seq_butterfly,

  // unload commands, one per lane
  output logic [LANES-1:0] seq_unload_valid,
  output logic [LANES-1:0] seq_unload_mirror,
  output logic seq_unload_half,
  output logic [LANES-1:0][INDEX_BITS-1:0] seq_unload_index,

  // table generation
  output logic seq_init
);

  // Wait after the last beat of a column before its half may compute, and
  // after the last butterfly before its half may unload. The lanes give no
  // done signal, so these cover the boundary, crossbar and bank pipelines.
  localparam int LOAD_SETTLE_CYCLES = 8;
  localparam int DRAIN_CYCLES = MAX_READ_TO_WRITE + 8;
  localparam int RELEASE_CYCLES = 8;
  localparam int IDLE_CYCLES = 63;
  localparam int INIT_SETTLE_CYCLES = 7;
  localparam int TIMER_BITS = 6;
  localparam int LAST_POSITION = PAIRS - 1;

  typedef enum logic [3:0] {
    HALF_FREE,
    HALF_LOADING,
    HALF_SETTLING,
    HALF_FULL,
    HALF_COMPUTING,
    HALF_DRAINING,
    HALF_HOLDING,
    HALF_UNLOADING,
    HALF_RELEASING
  } half_state_t;

  half_state_t half_state [2];
  logic [TIMER_BITS-1:0] half_timer [2];

  logic [1:0] is_free;
  logic [1:0] is_loading;
  logic [1:0] is_full;
  logic [1:0] is_computing;
  logic [1:0] is_holding;
  logic [1:0] is_unloading;
  logic [1:0] needs_split;

  logic [1:0] phase;

  logic compute_half;
  logic [2:0] compute_stage;
  logic [COUNTER_BITS-1:0] compute_butterfly;
  logic compute_start;
  logic compute_start_half;
  logic issue_compute;
  logic last_butterfly;
  logic last_stage;

  logic unload_half;
  logic [INDEX_BITS-1:0] position;
  logic unload_start;
  logic unload_start_half;
  logic issue_unload;
  logic beat_start;
  logic credit_ok;
  logic [3:0] reserved_beats;
  logic [INDEX_BITS-1:0] direct_index;
  logic [INDEX_BITS-1:0] mirror_index;
  logic mirror_needed;

  logic init_request;
  logic init_running;
  logic init_issue;
  logic init_done;
  logic [2:0] init_settle;
  logic [LANES-1:0] lane_init_busy_q;
  logic split_init_busy_q;

  logic lane_work;
  logic split_work;
  logic [TIMER_BITS-1:0] lane_idle_timer;
  logic [TIMER_BITS-1:0] split_idle_timer;
  logic [TIMER_BITS-1:0] quiet_timer;

  // Decode half states
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      is_free[h] = half_state[h] == HALF_FREE;
      is_loading[h] = half_state[h] == HALF_LOADING;
      is_full[h] = half_state[h] == HALF_FULL;
      is_computing[h] = half_state[h] == HALF_COMPUTING;
      is_holding[h] = half_state[h] == HALF_HOLDING;
      is_unloading[h] = half_state[h] == HALF_UNLOADING;
      needs_split[h] = half_state[h] == HALF_DRAINING || half_state[h] == HALF_HOLDING
                       || half_state[h] == HALF_UNLOADING || half_state[h] == HALF_RELEASING;
    end
  end

  assign column_busy = !(&is_free) | beat_held;
  assign init_busy = init_request | init_running;

  // Run the slot phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
    end else if (phase == 2'd2) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Grant a free half to the next column
  // A held beat has already started its column, so it loads even while a
  // generation waits.
  assign load_grant = (beat_held | (beat_pending & !init_busy)) & tables_valid & (|is_free) & !(|is_loading);
  assign load_half = !is_free[0];

  // Start and step the butterflies
  assign compute_start = (|is_full) & !(|is_computing);
  assign compute_start_half = !is_full[0];
  assign issue_compute = (|is_computing) & (phase == 2'd2);
  assign last_butterfly = compute_butterfly == COUNTER_BITS'(BUTTERFLIES - 1);
  assign last_stage = compute_stage == 3'(STAGES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compute_half <= 1'b0;
      compute_stage <= 3'd0;
      compute_butterfly <= '0;
    end else if (compute_start) begin
      compute_half <= compute_start_half;
      compute_stage <= 3'd0;
      compute_butterfly <= '0;
    end else if (issue_compute) begin
      compute_butterfly <= compute_butterfly + 1'b1;
      if (last_butterfly) begin
        compute_stage <= compute_stage + 3'd1;
      end
    end
  end

  // Drive the butterfly command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_compute_valid <= 1'b0;
      seq_compute_half <= 1'b0;
      seq_stage <= 3'd0;
      seq_butterfly <= '0;
    end else begin
      seq_compute_valid <= issue_compute;
      if (issue_compute) begin
        seq_compute_half <= compute_half;
        seq_stage <= compute_stage;
        seq_butterfly <= compute_butterfly;
      end
    end
  end

  // Pick the unload position
  assign unload_start = (|is_holding) & !(|is_unloading);
  assign unload_start_half = !is_holding[0];

  // Position 0 is k = 0, position 1 is k = N/2, then k = position - 1. The
  // mirror read at a position belongs to the next one, at index N - position.
  always_comb begin
    if (position == '0) begin
      direct_index = '0;
    end else if (position == INDEX_BITS'(1)) begin
      direct_index = INDEX_BITS'(N / 2);
    end else begin
      direct_index = position - 1'b1;
    end
    mirror_index = -position;
    mirror_needed = position != '0 && position != INDEX_BITS'(LAST_POSITION);
    beat_start = position == '0 || (position >= INDEX_BITS'(3) && position[0]);
  end

  assign credit_ok = !beat_start || reserved_beats < 4'(OUTPUT_BUFFER_BEATS);
  assign issue_unload = (|is_unloading) & (phase != 2'd2) & credit_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_half <= 1'b0;
      position <= '0;
    end else if (unload_start) begin
      unload_half <= unload_start_half;
      position <= '0;
    end else if (issue_unload) begin
      position <= position + 1'b1;
    end
  end

  // Count output buffer credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_beats <= 4'd0;
    end else begin
      reserved_beats <= reserved_beats + 4'(issue_unload & beat_start) - 4'(beat_popped);
    end
  end

  // Drive the unload commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_unload_valid <= '0;
      seq_unload_mirror <= '0;
      seq_unload_half <= 1'b0;
      seq_unload_index <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        seq_unload_valid[j] <= issue_unload
                               && (direct_index[1:0] == 2'(j) || (mirror_needed && mirror_index[1:0] == 2'(j)));
        seq_unload_mirror[j] <= mirror_needed && mirror_index[1:0] == 2'(j);
        if (issue_unload) begin
          seq_unload_index[j] <= (mirror_needed && mirror_index[1:0] == 2'(j)) ? mirror_index : direct_index;
        end
      end
      if (issue_unload) begin
        seq_unload_half <= unload_half;
      end
    end
  end

  // Step the half states
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int h = 0; h < 2; h++) begin
        half_state[h] <= HALF_FREE;
        half_timer[h] <= '0;
      end
    end else begin
      for (int h = 0; h < 2; h++) begin
        case (half_state[h])
          HALF_FREE: begin
            if (load_grant && load_half == 1'(h)) begin
              half_state[h] <= HALF_LOADING;
            end
          end
          HALF_LOADING: begin
            if (column_loaded) begin
              half_state[h] <= HALF_SETTLING;
              half_timer[h] <= TIMER_BITS'(LOAD_SETTLE_CYCLES);
            end
          end
          HALF_SETTLING: begin
            if (half_timer[h] == '0) begin
              half_state[h] <= HALF_FULL;
            end else begin
              half_timer[h] <= half_timer[h] - 1'b1;
            end
          end
          HALF_FULL: begin
            if (compute_start && compute_start_half == 1'(h)) begin
              half_state[h] <= HALF_COMPUTING;
            end
          end
          HALF_COMPUTING: begin
            if (issue_compute && last_stage && last_butterfly) begin
              half_state[h] <= HALF_DRAINING;
              half_timer[h] <= TIMER_BITS'(DRAIN_CYCLES);
            end
          end
          HALF_DRAINING: begin
            if (half_timer[h] == '0) begin
              half_state[h] <= HALF_HOLDING;
            end else begin
              half_timer[h] <= half_timer[h] - 1'b1;
            end
          end
          HALF_HOLDING: begin
            if (unload_start && unload_start_half == 1'(h)) begin
              half_state[h] <= HALF_UNLOADING;
            end
          end
          HALF_UNLOADING: begin
            if (issue_unload && position == INDEX_BITS'(LAST_POSITION)) begin
              half_state[h] <= HALF_RELEASING;
              half_timer[h] <= TIMER_BITS'(RELEASE_CYCLES);
            end
          end
          HALF_RELEASING: begin
            if (half_timer[h] == '0) begin
              half_state[h] <= HALF_FREE;
            end else begin
              half_timer[h] <= half_timer[h] - 1'b1;
            end
          end
          default: begin
            half_state[h] <= HALF_FREE;
          end
        endcase
      end
    end
  end

  // Capture the partition busy flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_init_busy_q <= '0;
      split_init_busy_q <= 1'b0;
    end else begin
      lane_init_busy_q <= lane_init_busy;
      split_init_busy_q <= split_init_busy;
    end
  end

  // Generate the tables once no column is in flight
  assign init_issue = init_request & (&is_free) & (quiet_timer == '0) & lane_clock_enable & split_clock_enable;
  assign init_done = init_running & (init_settle == '0) & !(|lane_init_busy_q) & !split_init_busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_request <= 1'b0;
      init_running <= 1'b0;
      init_settle <= '0;
      tables_valid <= 1'b0;
      seq_init <= 1'b0;
    end else begin
      seq_init <= init_issue;
      if (init_write && !init_busy) begin
        init_request <= 1'b1;
      end else if (init_issue) begin
        init_request <= 1'b0;
      end
      if (init_issue) begin
        init_running <= 1'b1;
        init_settle <= 3'(INIT_SETTLE_CYCLES);
        tables_valid <= 1'b0;
      end else if (init_done) begin
        init_running <= 1'b0;
        tables_valid <= 1'b1;
      end else if (init_settle != '0) begin
        init_settle <= init_settle - 1'b1;
      end
    end
  end

  // Count quiet cycles since the last column left the halves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_timer <= TIMER_BITS'(IDLE_CYCLES);
    end else if (column_busy) begin
      quiet_timer <= TIMER_BITS'(IDLE_CYCLES);
    end else if (quiet_timer != '0) begin
      quiet_timer <= quiet_timer - 1'b1;
    end
  end

  // Open and close the root clock gates
  assign lane_work = column_busy | load_grant | init_busy;
  assign split_work = (|needs_split) | init_busy;

  // The enables reset to 1 so that the partitions see their reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_idle_timer <= TIMER_BITS'(IDLE_CYCLES);
      split_idle_timer <= TIMER_BITS'(IDLE_CYCLES);
      lane_clock_enable <= 1'b1;
      split_clock_enable <= 1'b1;
    end else begin
      if (lane_work) begin
        lane_idle_timer <= TIMER_BITS'(IDLE_CYCLES);
      end else if (lane_idle_timer != '0) begin
        lane_idle_timer <= lane_idle_timer - 1'b1;
      end
      if (split_work) begin
        split_idle_timer <= TIMER_BITS'(IDLE_CYCLES);
      end else if (split_idle_timer != '0) begin
        split_idle_timer <= split_idle_timer - 1'b1;
      end
      lane_clock_enable <= lane_work || lane_idle_timer != '0;
      split_clock_enable <= split_work || split_idle_timer != '0;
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

  // Check the schedule
  for (genvar j = 0; j < LANES; j++) begin : g_lane_check
    assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
      !(seq_compute_valid && seq_unload_valid[j]));
  end

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(issue_unload && mirror_needed && direct_index[1:0] == mirror_index[1:0]));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    reserved_beats <= 4'(OUTPUT_BUFFER_BEATS));

  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    !(column_loaded && !(|is_loading)));

endmodule
