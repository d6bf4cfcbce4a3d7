// Swordfish FFT engine

module fft_engine
  import fft_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  input  logic [255:0] s_axis_tdata,
  input  logic s_axis_tvalid,
  input  logic s_axis_tlast,
  output logic s_axis_tready,

  output logic [255:0] m_axis_tdata,
  output logic m_axis_tvalid,
  output logic m_axis_tlast,
  input  logic m_axis_tready,

  input  logic reg_req,
  input  logic reg_write,
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0] scan_out
);

  logic core_async_rst_n;
  logic register_async_rst_n;
  logic core_rst_n;
  logic register_rst_n;
  logic [LANES:0] partition_rst_n;

  logic lane_clock_enable;
  logic split_clock_enable;
  logic [LANES-1:0] lane_clk;
  logic split_clk;

  logic beat_pending;
  logic beat_held;
  logic column_loaded;
  logic column_short_event;
  logic load_grant;
  logic load_half;
  logic beat_valid;
  logic beat_half;
  logic [BEAT_BITS-1:0] beat_number;
  logic [BUS_BITS-1:0] beat_data;
  logic beat_popped;
  logic spectrum_sent;

  logic init_write;
  logic init_busy;
  logic tables_valid;
  logic column_busy;
  logic [30:0] root_re;
  logic [30:0] root_im;
  logic [30:0] lane_root_re;
  logic [30:0] lane_root_im;

  logic request;
  logic write;
  logic [7:2] address;
  logic [30:0] write_data;
  logic acknowledge;
  logic [31:0] read_data;

  logic seq_compute_valid;
  logic seq_compute_half;
  logic [2:0] seq_stage;
  logic [COUNTER_BITS-1:0] seq_butterfly;
  logic [LANES-1:0] seq_unload_valid;
  logic [LANES-1:0] seq_unload_mirror;
  logic seq_unload_half;
  logic [LANES-1:0][INDEX_BITS-1:0] seq_unload_index;
  logic seq_init;
  logic [LANES-1:0] lane_init_busy;
  logic split_init_busy;

  logic [LANES-1:0] xbar_out_valid;
  logic [LANES-1:0][1:0] xbar_out_tag;
  logic [LANES-1:0][INDEX_BITS-1:0] xbar_out_index;
  logic [LANES-1:0][BUS_BITS-1:0] xbar_out_data;
  logic [LANES-1:0] xbar_in_valid;
  logic [LANES-1:0] xbar_in_load;
  logic [LANES-1:0] xbar_in_half;
  logic [LANES-1:0][WORD_BITS-1:0] xbar_in_address;
  logic [LANES-1:0][BUS_BITS-1:0] xbar_in_data;

  logic pair_in_valid;
  logic [INDEX_BITS-1:0] pair_in_index;
  logic pair_in_mirror_valid;
  logic [BUS_BITS-1:0] pair_in_data;
  logic spec_out_valid;
  logic spec_out_last;
  logic [BUS_BITS-1:0] spec_out_data;

  // Synchronize the resets
  // Both resets are held inactive in shift mode so that shifting never
  // resets a flop.
  assign core_async_rst_n = rst_n | scan_en;
  assign register_async_rst_n = reg_rst_n | scan_en;

  reset_sync u_core_reset (
    .clk(clk),
    .async_rst_n(core_async_rst_n),
    .rst_n_sync(core_rst_n)
  );

  reset_sync u_register_reset (
    .clk(reg_clk),
    .async_rst_n(register_async_rst_n),
    .rst_n_sync(register_rst_n)
  );

  // Gate the partition clocks
  clock_gate u_lane_gate0 (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk[0])
  );

  clock_gate u_lane_gate1 (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk[1])
  );

  clock_gate u_lane_gate2 (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk[2])
  );

  clock_gate u_lane_gate3 (
    .clk(clk),
    .enable(lane_clock_enable),
    .test_enable(scan_en),
    .gated_clk(lane_clk[3])
  );

  clock_gate u_split_gate (
    .clk(clk),
    .enable(split_clock_enable),
    .test_enable(scan_en),
    .gated_clk(split_clk)
  );

  // Register port
  register_port u_register_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .register_rst_n_async(reg_rst_n),
    .core_rst_n_async(rst_n),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data)
  );

  register_file u_register_file (
    .clk(clk),
    .rst_n(core_rst_n),
    .register_rst_n_async(reg_rst_n),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .acknowledge(acknowledge),
    .read_data(read_data),
    .tables_valid(tables_valid),
    .init_busy(init_busy),
    .column_busy(column_busy),
    .column_loaded(column_loaded),
    .spectrum_sent(spectrum_sent),
    .column_short_event(column_short_event),
    .init_write(init_write),
    .root_re(root_re),
    .root_im(root_im),
    .lane_root_re(lane_root_re),
    .lane_root_im(lane_root_im)
  );

  // Sequencer
  sequencer u_sequencer (
    .clk(clk),
    .rst_n(core_rst_n),
    .beat_pending(beat_pending),
    .beat_held(beat_held),
    .column_loaded(column_loaded),
    .load_grant(load_grant),
    .load_half(load_half),
    .beat_popped(beat_popped),
    .init_write(init_write),
    .init_busy(init_busy),
    .tables_valid(tables_valid),
    .column_busy(column_busy),
    .lane_init_busy(lane_init_busy),
    .split_init_busy(split_init_busy),
    .lane_clock_enable(lane_clock_enable),
    .split_clock_enable(split_clock_enable),
    .seq_compute_valid(seq_compute_valid),
    .seq_compute_half(seq_compute_half),
    .seq_stage(seq_stage),
    .seq_butterfly(seq_butterfly),
    .seq_unload_valid(seq_unload_valid),
    .seq_unload_mirror(seq_unload_mirror),
    .seq_unload_half(seq_unload_half),
    .seq_unload_index(seq_unload_index),
    .seq_init(seq_init)
  );

  // Streams
  input_port u_input_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .load_grant(load_grant),
    .load_half(load_half),
    .gate_enable(lane_clock_enable),
    .beat_pending(beat_pending),
    .beat_held(beat_held),
    .column_loaded(column_loaded),
    .column_short_event(column_short_event),
    .beat_valid(beat_valid),
    .beat_half(beat_half),
    .beat_number(beat_number),
    .beat_data(beat_data)
  );

  output_port u_output_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .split_clock_enable(split_clock_enable),
    .spec_out_valid(spec_out_valid),
    .spec_out_last(spec_out_last),
    .spec_out_data(spec_out_data),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .beat_popped(beat_popped),
    .spectrum_sent(spectrum_sent)
  );

  // Crossbar
  crossbar u_crossbar (
    .clk(clk),
    .rst_n(core_rst_n),
    .lane_clock_enable(lane_clock_enable),
    .xbar_out_valid(xbar_out_valid),
    .xbar_out_tag(xbar_out_tag),
    .xbar_out_index(xbar_out_index),
    .xbar_out_data(xbar_out_data),
    .beat_valid(beat_valid),
    .beat_half(beat_half),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .xbar_in_valid(xbar_in_valid),
    .xbar_in_load(xbar_in_load),
    .xbar_in_half(xbar_in_half),
    .xbar_in_address(xbar_in_address),
    .xbar_in_data(xbar_in_data),
    .pair_in_valid(pair_in_valid),
    .pair_in_index(pair_in_index),
    .pair_in_mirror_valid(pair_in_mirror_valid),
    .pair_in_data(pair_in_data)
  );

  // Register the core reset beside each partition
  // The reset crosses the die to five partitions, and a copy next to each
  // keeps the long wire inside one cycle of its own.
  for (genvar part = 0; part <= LANES; part++) begin : g_partition_reset
    partition_reset u_reset (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .partition_rst_n(partition_rst_n[part])
    );
  end

  // Lanes
  fft_lane u_lane0 (
    .clk(lane_clk[0]),
    .rst_n(partition_rst_n[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0]),
    .seq_lane_id(2'd0),
    .seq_compute_valid(seq_compute_valid),
    .seq_compute_half(seq_compute_half),
    .seq_stage(seq_stage),
    .seq_butterfly(seq_butterfly),
    .seq_unload_valid(seq_unload_valid[0]),
    .seq_unload_mirror(seq_unload_mirror[0]),
    .seq_unload_half(seq_unload_half),
    .seq_unload_index(seq_unload_index[0]),
    .seq_init(seq_init),
    .seq_root_re(lane_root_re),
    .seq_root_im(lane_root_im),
    .seq_init_busy(lane_init_busy[0]),
    .xbar_out_valid(xbar_out_valid[0]),
    .xbar_out_tag(xbar_out_tag[0]),
    .xbar_out_index(xbar_out_index[0]),
    .xbar_out_data(xbar_out_data[0]),
    .xbar_in_valid(xbar_in_valid[0]),
    .xbar_in_load(xbar_in_load[0]),
    .xbar_in_half(xbar_in_half[0]),
    .xbar_in_address(xbar_in_address[0]),
    .xbar_in_data(xbar_in_data[0])
  );

  fft_lane u_lane1 (
    .clk(lane_clk[1]),
    .rst_n(partition_rst_n[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4]),
    .seq_lane_id(2'd1),
    .seq_compute_valid(seq_compute_valid),
    .seq_compute_half(seq_compute_half),
    .seq_stage(seq_stage),
    .seq_butterfly(seq_butterfly),
    .seq_unload_valid(seq_unload_valid[1]),
    .seq_unload_mirror(seq_unload_mirror[1]),
    .seq_unload_half(seq_unload_half),
    .seq_unload_index(seq_unload_index[1]),
    .seq_init(seq_init),
    .seq_root_re(lane_root_re),
    .seq_root_im(lane_root_im),
    .seq_init_busy(lane_init_busy[1]),
    .xbar_out_valid(xbar_out_valid[1]),
    .xbar_out_tag(xbar_out_tag[1]),
    .xbar_out_index(xbar_out_index[1]),
    .xbar_out_data(xbar_out_data[1]),
    .xbar_in_valid(xbar_in_valid[1]),
    .xbar_in_load(xbar_in_load[1]),
    .xbar_in_half(xbar_in_half[1]),
    .xbar_in_address(xbar_in_address[1]),
    .xbar_in_data(xbar_in_data[1])
  );

  fft_lane u_lane2 (
    .clk(lane_clk[2]),
    .rst_n(partition_rst_n[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8]),
    .seq_lane_id(2'd2),
    .seq_compute_valid(seq_compute_valid),
    .seq_compute_half(seq_compute_half),
    .seq_stage(seq_stage),
    .seq_butterfly(seq_butterfly),
    .seq_unload_valid(seq_unload_valid[2]),
    .seq_unload_mirror(seq_unload_mirror[2]),
    .seq_unload_half(seq_unload_half),
    .seq_unload_index(seq_unload_index[2]),
    .seq_init(seq_init),
    .seq_root_re(lane_root_re),
    .seq_root_im(lane_root_im),
    .seq_init_busy(lane_init_busy[2]),
    .xbar_out_valid(xbar_out_valid[2]),
    .xbar_out_tag(xbar_out_tag[2]),
    .xbar_out_index(xbar_out_index[2]),
    .xbar_out_data(xbar_out_data[2]),
    .xbar_in_valid(xbar_in_valid[2]),
    .xbar_in_load(xbar_in_load[2]),
    .xbar_in_half(xbar_in_half[2]),
    .xbar_in_address(xbar_in_address[2]),
    .xbar_in_data(xbar_in_data[2])
  );

  fft_lane u_lane3 (
    .clk(lane_clk[3]),
    .rst_n(partition_rst_n[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12]),
    .seq_lane_id(2'd3),
    .seq_compute_valid(seq_compute_valid),
    .seq_compute_half(seq_compute_half),
    .seq_stage(seq_stage),
    .seq_butterfly(seq_butterfly),
    .seq_unload_valid(seq_unload_valid[3]),
    .seq_unload_mirror(seq_unload_mirror[3]),
    .seq_unload_half(seq_unload_half),
    .seq_unload_index(seq_unload_index[3]),
    .seq_init(seq_init),
    .seq_root_re(lane_root_re),
    .seq_root_im(lane_root_im),
    .seq_init_busy(lane_init_busy[3]),
    .xbar_out_valid(xbar_out_valid[3]),
    .xbar_out_tag(xbar_out_tag[3]),
    .xbar_out_index(xbar_out_index[3]),
    .xbar_out_data(xbar_out_data[3]),
    .xbar_in_valid(xbar_in_valid[3]),
    .xbar_in_load(xbar_in_load[3]),
    .xbar_in_half(xbar_in_half[3]),
    .xbar_in_address(xbar_in_address[3]),
    .xbar_in_data(xbar_in_data[3])
  );

  // Split
  fft_split u_split (
    .clk(split_clk),
    .rst_n(partition_rst_n[LANES]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(scan_out[19:16]),
    .seq_init(seq_init),
    .seq_root_re(root_re),
    .seq_root_im(root_im),
    .seq_init_busy(split_init_busy),
    .pair_in_valid(pair_in_valid),
    .pair_in_index(pair_in_index),
    .pair_in_mirror_valid(pair_in_mirror_valid),
    .pair_in_data(pair_in_data),
    .spec_out_valid(spec_out_valid),
    .spec_out_last(spec_out_last),
    .spec_out_data(spec_out_data)
  );

  // The top chains are stitched by the flow.
  assign scan_out[23:20] = 4'd0;

endmodule
