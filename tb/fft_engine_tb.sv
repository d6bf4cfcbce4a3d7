// Swordfish FFT engine testbench

`timescale 1ns/1ps

module fft_engine_tb;
  import fft_pkg::*;

  // register map
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_COLUMNS_IN = 8'h0C;
  localparam logic [7:0] ADDRESS_COLUMNS_OUT = 8'h10;
  localparam logic [7:0] ADDRESS_ROOT_RE = 8'h14;
  localparam logic [7:0] ADDRESS_ROOT_IM = 8'h18;
  localparam logic [7:0] ADDRESS_LANE_ROOT_RE = 8'h1C;
  localparam logic [7:0] ADDRESS_LANE_ROOT_IM = 8'h20;
  localparam logic [31:0] ID_VALUE = 32'h5346_4654;
  localparam int READY = 0;
  localparam int INIT_BUSY = 1;
  localparam int COLUMN_DONE = 2;
  localparam int RESERVED = 3;
  localparam int BUSY = 4;

  // limits from the specification
  localparam int GENERATION_CYCLES = 6000;
  localparam int HEAD_CYCLES = 3;
  localparam real RESET_NS = 40.0;
  localparam real REG_PERIOD_NS = 4.0;

  // case files
  localparam int RANDOM_COLUMNS = 3;
  localparam int FILE_SPECTRA = 5;
  localparam int SOURCE_CONSTANT = RANDOM_COLUMNS;
  localparam int SOURCE_P = RANDOM_COLUMNS + 1;
  localparam int SPECTRUM_SHORT = 3;
  localparam int SPECTRUM_ROOT9 = 4;
  localparam int SPECTRUM_CONSTANT = FILE_SPECTRA;
  localparam int SPECTRUM_ZERO = FILE_SPECTRA + 1;
  localparam int SPECTRUM_ONE_BEAT = FILE_SPECTRA + 2;
  localparam int NO_TLAST = -1;

  typedef struct {
    int source;
    int last_beat;
  } column_t;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [255:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  fft_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tready(m_axis_tready),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  real reg_phase_ns = 0.0;
  longint watchdog_cycles = 200000;

  // case data
  logic [255:0] input_memory [RANDOM_COLUMNS * BEATS];
  logic [255:0] output_memory [FILE_SPECTRA * BEATS];
  logic [31:0] settings [7];
  logic [61:0] one_beat_points [N + 1];
  logic [255:0] one_beat_beats [BEATS];

  // bench state
  longint cycle = 0;
  int errors = 0;
  bit judging = 1'b0;
  bit tables_invalid = 1'b1;
  int core_reset_edges = 0;
  int core_reset_reg_edges = 0;
  int reg_reset_edges = 0;
  real core_reset_fall_ns = -1.0;
  real port_reset_fall_ns = -1.0;
  int core_resets_on_ack = 0;
  int port_resets_on_ack = 0;
  bit reset_since_ack = 1'b0;
  int ack_rises = 0;

  // stream state
  column_t column_queue [$];
  int expected_queue [$];
  int input_beat = 0;
  int columns_sent = 0;
  int spectra_done = 0;
  int output_beat = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  int stall_per_mille = 0;
  int stall_left = 0;
  bit scramble = 1'b0;
  bit check_continuous = 1'b0;
  longint last_accept_cycle = 0;
  longint column_start_cycle [$];
  longint spectrum_start_cycle [$];
  longint spectrum_end_cycle [$];
  real spectrum_start_ns [$];
  bit expect_idle = 1'b0;
  bit head_armed = 1'b0;
  longint head_valid_edge = -1;
  longint head_accept_edge = -1;
  longint fill_start_cycle = -1;
  int fill_beats = 0;
  int fill_low_cycles = 0;
  int fill_low_expected = 0;
  bit fill_counting = 1'b0;
  bit fill_timed = 1'b1;
  longint early_tlast_cycle [$];

  // random generators
  logic [31:0] stream_state = 32'h1;
  logic [31:0] sink_state = 32'h2;
  logic [31:0] test_state = 32'h3;

  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int below(ref logic [31:0] state, input int limit);
    return int'(next_random(state) % limit);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    end
  endfunction

  // count cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  task automatic start_clocks();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(reg_phase_ns);
        forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
      end
    join_none
  endtask

  task automatic finish_run();
    if (column_queue.size() != 0 || expected_queue.size() != 0) begin
      fail($sformatf("run ended with %0d columns unsent and %0d spectra missing", column_queue.size(), expected_queue.size()));
    end
    $display("tb: rst_n fell %0d times and reg_rst_n %0d times with reg_ack high", core_resets_on_ack, port_resets_on_ack);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Expected beats

  function automatic logic [255:0] expected_beat(int spectrum, int beat);
    logic [255:0] value;
    value = '0;
    if (spectrum < FILE_SPECTRA) begin
      value = output_memory[spectrum * BEATS + beat];
    end else if (spectrum == SPECTRUM_CONSTANT && beat == 0) begin
      value[31:0] = settings[6];
    end else if (spectrum == SPECTRUM_ONE_BEAT) begin
      value = one_beat_beats[beat];
    end
    return value;
  endfunction

  // Direct transform of a one-beat column

  // A CM31 value is held as {imaginary, real}.
  function automatic logic [61:0] cm31_multiply(logic [61:0] a, logic [61:0] b);
    longint unsigned modulus;
    longint unsigned real_part;
    longint unsigned imaginary_part;
    modulus = 64'(P);
    real_part = (64'(a[30:0]) * 64'(b[30:0]) % modulus + modulus - 64'(a[61:31]) * 64'(b[61:31]) % modulus) % modulus;
    imaginary_part = (64'(a[30:0]) * 64'(b[61:31]) % modulus + 64'(a[61:31]) * 64'(b[30:0]) % modulus) % modulus;
    return {imaginary_part[30:0], real_part[30:0]};
  endfunction

  function automatic logic [61:0] cm31_add(logic [61:0] a, logic [61:0] b);
    longint unsigned modulus;
    longint unsigned real_part;
    longint unsigned imaginary_part;
    modulus = 64'(P);
    real_part = (64'(a[30:0]) + 64'(b[30:0])) % modulus;
    imaginary_part = (64'(a[61:31]) + 64'(b[61:31])) % modulus;
    return {imaginary_part[30:0], real_part[30:0]};
  endfunction

  function automatic logic [63:0] point_bits(logic [61:0] value);
    return {1'b0, value[61:31], 1'b0, value[30:0]};
  endfunction

  // Sum the eight rows of the first beat against powers of the root, then lay the points out in pair order.
  function automatic void make_one_beat_spectrum(logic [255:0] beat, logic [61:0] root);
    logic [61:0] power;
    logic [61:0] term;
    logic [61:0] sum;
    logic [30:0] element;
    power = 62'd1;
    for (int k = 0; k <= N; k++) begin
      term = 62'd1;
      sum = '0;
      for (int m = 0; m < 8; m++) begin
        element = beat[32 * m +: 31] == P ? 31'd0 : beat[32 * m +: 31];
        sum = cm31_add(sum, cm31_multiply(term, {31'd0, element}));
        term = cm31_multiply(term, power);
      end
      one_beat_points[k] = sum;
      power = cm31_multiply(power, root);
    end
    one_beat_beats[0] = {point_bits(one_beat_points[N - 1]), point_bits(one_beat_points[1]),
                         point_bits(one_beat_points[N / 2]),
                         point_bits({one_beat_points[N][30:0], one_beat_points[0][30:0]})};
    for (int b = 1; b < BEATS; b++) begin
      one_beat_beats[b] = {point_bits(one_beat_points[N - 2 * b - 1]), point_bits(one_beat_points[2 * b + 1]),
                           point_bits(one_beat_points[N - 2 * b]), point_bits(one_beat_points[2 * b])};
    end
  endfunction

  function automatic logic [255:0] input_data(column_t column, int beat);
    logic [255:0] value;
    if (column.source == SOURCE_CONSTANT) begin
      value = {8{settings[5]}};
    end else if (column.source == SOURCE_P) begin
      value = {8{1'b0, P}};
    end else begin
      value = input_memory[column.source * BEATS + beat];
    end
    if (scramble) begin
      for (int e = 0; e < 8; e++) begin
        value[32 * e + 31] = next_random(stream_state) [7];
      end
    end
    return value;
  endfunction

  function automatic string element_text(logic [255:0] beat);
    string text;
    text = "";
    for (int e = 7; e >= 0; e--) begin
      text = {text, $sformatf(" %08h", beat[32 * e +: 32])};
    end
    return text;
  endfunction

  // Reset output checks

  // Each block samples the outputs just before a rising edge, so a count of n edges with the reset low checks them from the n-th such edge on.
  // An edge at the instant the reset falls is not counted, because the engine may take either order.
  always @(posedge clk) begin
    if (core_reset_edges >= 1 && s_axis_tready !== 1'b0) begin
      fail($sformatf("s_axis_tready is %b after %0d clk edges of rst_n", s_axis_tready, core_reset_edges));
    end
    if (core_reset_edges >= 1 && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b after %0d clk edges of rst_n", m_axis_tvalid, core_reset_edges));
    end
    core_reset_edges <= (rst_n || $realtime == core_reset_fall_ns) ? 0 : core_reset_edges + 1;
  end

  always @(posedge reg_clk) begin
    if (core_reset_reg_edges >= 3 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b after %0d reg_clk edges of rst_n", reg_ack, core_reset_reg_edges));
    end
    if (reg_reset_edges >= 1 && reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is %b after %0d reg_clk edges of reg_rst_n", reg_ack, reg_reset_edges));
    end
    core_reset_reg_edges <= (rst_n || $realtime == core_reset_fall_ns) ? 0 : core_reset_reg_edges + 1;
    reg_reset_edges <= (reg_rst_n || $realtime == port_reset_fall_ns) ? 0 : reg_reset_edges + 1;
  end

  // note resets against the acknowledge
  always @(negedge rst_n) begin
    reset_since_ack = 1'b1;
    if (reg_ack === 1'b1) begin
      core_resets_on_ack++;
    end
  end

  always @(negedge reg_rst_n) begin
    reset_since_ack = 1'b1;
    if (reg_ack === 1'b1) begin
      port_resets_on_ack++;
    end
  end

  // Drop everything in flight when the core reset falls, because the engine loses it.
  always @(negedge rst_n) begin
    column_queue.delete();
    expected_queue.delete();
    input_beat = 0;
    output_beat = 0;
    tables_invalid = 1'b1;
    fill_counting = 1'b0;
  end

  // Input stream source

  always @(posedge clk) begin
    bit accepted;
    int final_beat;
    accepted = s_axis_tvalid && s_axis_tready === 1'b1;
    if (!rst_n) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tlast <= 1'b0;
    end else begin
      if (accepted) begin
        input_accepted(s_axis_tlast);
      end
      if (!s_axis_tvalid || accepted) begin
        if (column_queue.size() > 0 && below(stream_state, 100) >= gap_percent) begin
          final_beat = column_queue[0].last_beat == NO_TLAST ? BEATS - 1 : column_queue[0].last_beat;
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= input_data(column_queue[0], input_beat);
          s_axis_tlast <= column_queue[0].last_beat == input_beat;
        end else begin
          s_axis_tvalid <= 1'b0;
          s_axis_tdata <= {8{next_random(stream_state)}};
          s_axis_tlast <= next_random(stream_state) [3];
        end
      end
    end
  end

  function automatic void input_accepted(logic last);
    int final_beat;
    final_beat = column_queue[0].last_beat == NO_TLAST ? BEATS - 1 : column_queue[0].last_beat;
    if (input_beat == 0) begin
      column_start_cycle.push_back(cycle);
    end else if (check_continuous && cycle != last_accept_cycle + 1) begin
      fail($sformatf("s_axis_tready fell inside a column: beat %0d of column %0d taken %0d cycles after beat %0d",
                     input_beat, columns_sent, cycle - last_accept_cycle, input_beat - 1));
    end
    last_accept_cycle = cycle;
    if (last && input_beat < BEATS - 1) begin
      early_tlast_cycle.push_back(cycle);
      fill_start_cycle = cycle;
      fill_beats = BEATS - 1 - input_beat;
      fill_low_expected = BEATS + 1 - input_beat;
      fill_low_cycles = 0;
      fill_counting = fill_timed;
    end
    if (input_beat == final_beat) begin
      void'(column_queue.pop_front());
      input_beat = 0;
      columns_sent++;
      $display("tb: column %0d taken by cycle %0d", columns_sent - 1, cycle);
    end else begin
      input_beat++;
    end
  endfunction

  // Input stream checks

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (tables_invalid && s_axis_tready === 1'b1) begin
        fail("s_axis_tready high before the tables were generated");
      end
      // time the fill after an early tlast
      if (fill_counting && cycle == fill_start_cycle + 1 && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low in the cycle after an early tlast");
      end
      if (fill_counting && cycle > fill_start_cycle + 1) begin
        if (s_axis_tready !== 1'b1) begin
          fill_low_cycles++;
        end else begin
          fill_counting = 1'b0;
          $display("tb: s_axis_tready low for %0d cycles after the early tlast, fill of %0d beats", fill_low_cycles, fill_beats);
          if (fill_low_cycles != fill_low_expected) begin
            fail($sformatf("s_axis_tready low for %0d cycles after an early tlast, expected %0d",
                           fill_low_cycles, fill_low_expected));
          end
        end
      end
      if (expect_idle && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
        fail("s_axis_tready or m_axis_tvalid high on an idle engine");
      end
      if (head_armed && s_axis_tvalid && head_valid_edge < 0) begin
        head_valid_edge = cycle;
      end
      if (head_armed && s_axis_tvalid && s_axis_tready === 1'b1) begin
        head_accept_edge = cycle;
        head_armed = 1'b0;
      end
    end
  end

  // Output stream sink

  always @(posedge clk) begin
    if (stall_left > 0) begin
      stall_left--;
      m_axis_tready <= 1'b0;
    end else if (stall_per_mille > 0 && below(sink_state, 1000) < stall_per_mille) begin
      stall_left = 30 + below(sink_state, 50);
      m_axis_tready <= 1'b0;
    end else begin
      m_axis_tready <= below(sink_state, 100) < ready_percent;
    end
  end

  // Output stream checks

  logic held_valid = 1'b0;
  logic held_last = 1'b0;
  logic [255:0] held_data = '0;

  always @(posedge clk) begin
    if (judging && rst_n) begin
      if (held_valid && m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid withdrawn before its beat moved");
      end else if (held_valid && (m_axis_tdata !== held_data || m_axis_tlast !== held_last)) begin
        fail("m_axis_tdata or m_axis_tlast changed while the beat waited");
      end
      if (m_axis_tvalid === 1'b1 && expected_queue.size() == 0) begin
        fail("m_axis_tvalid high with no spectrum due");
      end else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        check_output_beat();
      end
      held_valid <= m_axis_tvalid === 1'b1 && !m_axis_tready;
      held_data <= m_axis_tdata;
      held_last <= m_axis_tlast;
    end else begin
      held_valid <= 1'b0;
    end
  end

  function automatic void check_output_beat();
    logic [255:0] expected;
    expected = expected_beat(expected_queue[0], output_beat);
    for (int e = 0; e < 8; e++) begin
      if (m_axis_tdata[32 * e + 31] !== 1'b0 || m_axis_tdata[32 * e +: 31] === P) begin
        fail($sformatf("spectrum %0d beat %0d element %0d not canonical: %08h",
                       spectra_done, output_beat, e, m_axis_tdata[32 * e +: 32]));
      end
    end
    if (m_axis_tdata !== expected) begin
      for (int e = 0; e < 8; e++) begin
        if (m_axis_tdata[32 * e +: 32] !== expected[32 * e +: 32]) begin
          fail($sformatf("spectrum %0d beat %0d element %0d: expected %08h, got %08h (beat expected%s, got%s)",
                         spectra_done, output_beat, e, expected[32 * e +: 32], m_axis_tdata[32 * e +: 32],
                         element_text(expected), element_text(m_axis_tdata)));
          break;
        end
      end
    end
    if (m_axis_tlast !== (output_beat == BEATS - 1)) begin
      fail($sformatf("spectrum %0d beat %0d: m_axis_tlast is %b", spectra_done, output_beat, m_axis_tlast));
    end
    if (output_beat == 0) begin
      spectrum_start_cycle.push_back(cycle);
      spectrum_start_ns.push_back($realtime);
    end
    if (output_beat == BEATS - 1) begin
      spectrum_end_cycle.push_back(cycle);
      void'(expected_queue.pop_front());
      output_beat = 0;
      spectra_done++;
      $display("tb: spectrum %0d out by cycle %0d", spectra_done - 1, cycle);
    end else begin
      output_beat++;
    end
  endfunction

  // Register port checks

  logic ack_before = 1'b0;
  logic req_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit request_dropped = 1'b0;

  always @(posedge reg_clk) begin
    if (judging && reg_ack === 1'b1 && !ack_before) begin
      ack_rises++;
      if (!req_before) begin
        fail("reg_ack rose with no request");
      end
    end
    if (judging && ack_before && reg_ack === 1'b0 && !request_dropped && !reset_since_ack) begin
      fail("reg_ack fell while reg_req was still high");
    end
    if (reg_ack === 1'b1 && !ack_before) begin
      request_dropped = 1'b0;
      reset_since_ack = 1'b0;
    end
    if (reg_ack === 1'b1 && !reg_req) begin
      request_dropped = 1'b1;
    end
    if (judging && reg_ack === 1'b1 && ack_before && reg_rdata !== rdata_before) begin
      fail("reg_rdata changed while reg_ack was high");
    end
    ack_before <= reg_ack === 1'b1;
    req_before <= reg_req;
    rdata_before <= reg_rdata;
  end

  // Register access

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] result, input bit at_edge = 1'b1);
    int waited;
    int rises;
    if (at_edge) begin
      @(negedge reg_clk);
    end
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    rises = ack_rises;

    // wait for the acknowledge
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    result = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the access (write %b) to address %02h", write, address));
    end
    reg_req = 1'b0;

    // wait for it to fall
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack stuck high after the access to %02h", address));
    end
    if (ack_rises != rises + 1) begin
      fail($sformatf("access to %02h acknowledged %0d times", address, ack_rises - rises));
    end
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (%02h) reads %08h, expected %08h", name, address, value, expected));
    end
  endtask

  task automatic check_status(input logic [4:0] expected, input string when);
    logic [31:0] value;
    read_register(ADDRESS_STATUS, value);
    if (value !== {27'b0, expected}) begin
      fail($sformatf("STATUS %s reads %08h, expected %08h", when, value, {27'b0, expected}));
    end
  endtask

  task automatic check_counts(input int columns_in, input int columns_out);
    check_register(ADDRESS_COLUMNS_IN, columns_in, "COLUMNS_IN");
    check_register(ADDRESS_COLUMNS_OUT, columns_out, "COLUMNS_OUT");
  endtask

  task automatic check_default_roots();
    check_register(ADDRESS_ROOT_RE, {1'b0, ROOT_RE}, "ROOT_RE");
    check_register(ADDRESS_ROOT_IM, {1'b0, ROOT_IM}, "ROOT_IM");
    check_register(ADDRESS_LANE_ROOT_RE, {1'b0, LANE_ROOT_RE}, "LANE_ROOT_RE");
    check_register(ADDRESS_LANE_ROOT_IM, {1'b0, LANE_ROOT_IM}, "LANE_ROOT_IM");
  endtask

  task automatic write_roots(input logic [31:0] root_re, input logic [31:0] root_im,
                             input logic [31:0] lane_re, input logic [31:0] lane_im);
    write_register(ADDRESS_ROOT_RE, root_re);
    write_register(ADDRESS_ROOT_IM, root_im);
    write_register(ADDRESS_LANE_ROOT_RE, lane_re);
    write_register(ADDRESS_LANE_ROOT_IM, lane_im);
  endtask

  task automatic write_default_roots();
    write_roots({1'b0, ROOT_RE}, {1'b0, ROOT_IM}, {1'b0, LANE_ROOT_RE}, {1'b0, LANE_ROOT_IM});
  endtask

  // Raise a read of ID and keep reg_req high after reg_ack, until a random point in a later reg_clk cycle.
  task automatic hold_acknowledged_read();
    int waited;
    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 200) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (below(test_state, 3)) @(negedge reg_clk);
    #((below(test_state, 8) + 0.5) * REG_PERIOD_NS / 8.0);
    if (reg_ack !== 1'b1) begin
      fail("reg_ack not high for a read of ID held after its acknowledge");
    end
  endtask

  // Resets and configuration

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pulse_resets(input bit core, input bit port, input real length_ns);
    if (core) core_reset_fall_ns = $realtime;
    if (port) port_reset_fall_ns = $realtime;
    if (core) rst_n = 1'b0;
    if (port) reg_rst_n = 1'b0;
    #(length_ns);
    if (core) rst_n = 1'b1;
    if (port) reg_rst_n = 1'b1;
  endtask

  task automatic power_up(input real length_ns, input bit settle = 1'b1);
    #(0.37 * period_ns);
    pulse_resets(1'b1, 1'b1, length_ns);
    judging = 1'b1;
    $display("tb: resets released at %0.3f ns after %0.1f ns", $realtime, length_ns);
    if (settle) begin
      repeat (8) @(negedge reg_clk);
    end
  endtask

  // Wait for STATUS.ready, failing if a read that began over the limit after the request still saw it busy.
  // A column offered during generation may start loading before the last read, so STATUS.busy is free then.
  task automatic wait_ready(input longint request_cycle);
    logic [31:0] value;
    longint read_start;
    longint busy_read = request_cycle;
    bit offered;
    offered = column_queue.size() > 0;
    do begin
      read_start = cycle;
      read_register(ADDRESS_STATUS, value);
      if (!value[READY]) begin
        busy_read = read_start;
      end
    end while (!value[READY] && cycle - request_cycle < 2 * GENERATION_CYCLES);
    if (value[4:0] !== {offered && value[BUSY], 4'b0001}) begin
      fail($sformatf("STATUS reads %08h when generation should have ended", value));
    end else if (busy_read - request_cycle > GENERATION_CYCLES) begin
      fail($sformatf("generation still running %0d cycles after the request", busy_read - request_cycle));
    end

    // no column starts during generation
    foreach (column_start_cycle[j]) begin
      if (column_start_cycle[j] > request_cycle && column_start_cycle[j] <= busy_read) begin
        fail($sformatf("a column started at cycle %0d while STATUS.ready was 0", column_start_cycle[j]));
      end
    end
    $display("tb: tables ready between %0d and %0d cycles after the init write", busy_read - request_cycle, cycle - request_cycle);
  endtask

  task automatic configure(input bit check_busy = 1'b1);
    logic [31:0] value;
    longint request_cycle;
    write_register(ADDRESS_CONTROL, 32'h1);
    request_cycle = cycle;
    tables_invalid = 1'b0;
    if (check_busy) begin
      read_register(ADDRESS_STATUS, value);
      if (!value[INIT_BUSY] || value[READY]) begin
        fail($sformatf("STATUS reads %08h just after CONTROL.init", value));
      end
    end
    wait_ready(request_cycle);
  endtask

  // Stream helpers

  task automatic send_column(input int source, input int last_beat, input int spectrum);
    column_t column;
    column.source = source;
    column.last_beat = last_beat;
    column_queue.push_back(column);
    expected_queue.push_back(spectrum);
  endtask

  task automatic wait_spectra(input int count, input int limit_cycles);
    longint start;
    start = cycle;
    while (spectra_done < count && cycle - start < limit_cycles) begin
      @(posedge clk);
    end
    if (spectra_done < count) begin
      fail($sformatf("only %0d of %0d spectra out after %0d cycles, beat %0d of the next",
                     spectra_done, count, limit_cycles, output_beat));
      finish_run();
    end
  endtask

  task automatic check_head(input string which);
    if (head_valid_edge < 0 || head_accept_edge < 0) begin
      fail($sformatf("%s: head not measured", which));
    end else begin
      $display("FIGURE head_cycles %0d", head_accept_edge - head_valid_edge);
      if (head_accept_edge - head_valid_edge != HEAD_CYCLES) begin
        fail($sformatf("%s: first beat taken %0d cycles after tvalid was first sampled, expected %0d",
                       which, head_accept_edge - head_valid_edge, HEAD_CYCLES));
      end
    end
  endtask

  task automatic arm_head();
    head_valid_edge = -1;
    head_accept_edge = -1;
    head_armed = 1'b1;
  endtask

  // Tests

  task automatic test_workload();
    longint interval;
    power_up(60.0);
    configure();
    check_counts(0, 0);
    wait_cycles(100);

    // send four columns back to back
    check_continuous = 1'b1;
    arm_head();
    send_column(0, BEATS - 1, 0);
    send_column(1, BEATS - 1, 1);
    send_column(2, BEATS - 1, 2);
    send_column(0, BEATS - 1, 0);
    wait_cycles(2 * BEATS);
    check_status(5'b10001, "while columns run");
    wait_spectra(4, 6 * COLUMN_CYCLES);
    check_head("workload");

    // Hold the interval to the compute time only at 1,024 points per lane, because at 256 the unload and load of a half take longer than a compute.
    for (int k = 1; k < 4; k++) begin
      interval = spectrum_start_cycle[k] - spectrum_start_cycle[k - 1];
      $display("tb: spectra %0d and %0d start %0d cycles apart", k - 1, k, interval);
      if (POINTS_PER_LANE == 1024 && interval != COLUMN_CYCLES) begin
        fail($sformatf("spectra %0d and %0d start %0d cycles apart, expected %0d", k - 1, k, interval, COLUMN_CYCLES));
      end
    end
    $display("FIGURE column_cycles %0d", spectrum_start_cycle[2] - spectrum_start_cycle[1]);
    $display("FIGURE busy_start_ns %0.1f", spectrum_start_ns[1]);
    $display("FIGURE busy_end_ns %0.1f", spectrum_start_ns[2]);

    // hold an idle stretch
    wait_cycles(200);
    check_status(5'b00101, "after the last spectrum");
    check_counts(4, 4);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    expect_idle = 1'b1;
    wait_cycles(2000);
    expect_idle = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    write_register(ADDRESS_STATUS, 32'h4);
    check_status(5'b00001, "after clearing column_done");
  endtask

  task automatic test_backpressure();
    power_up(50.0);
    configure();
    gap_percent = 30;
    ready_percent = 70;
    stall_per_mille = 4;
    scramble = 1'b1;
    send_column(2, BEATS - 1, 2);
    send_column(0, BEATS - 1, 0);
    send_column(1, BEATS - 1, 1);

    // Hold the output long enough that the unload stops and the input stream fills both halves.
    wait (spectra_done == 0 && output_beat >= BEATS / 4);
    $display("tb: output held for %0d cycles", COLUMN_CYCLES / 2);
    stall_left = COLUMN_CYCLES / 2;
    wait_spectra(3, 10 * COLUMN_CYCLES);
    stall_per_mille = 0;
    ready_percent = 100;
    wait_cycles(100);
    check_counts(3, 3);
  endtask

  task automatic test_tlast();
    power_up(50.0);
    configure();
    scramble = 1'b1;

    // send short, unended and normal columns
    send_column(0, int'(settings[0]), SPECTRUM_SHORT);
    send_column(1, NO_TLAST, 1);
    send_column(2, BEATS - 1, 2);
    wait (fill_counting);
    check_status(5'b10001, "during the fill");
    wait_spectra(3, 6 * COLUMN_CYCLES);
    wait_cycles(100);
    check_counts(3, 3);
    check_status(5'b00101, "after the three columns");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [7:0] unmapped [6] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC, 8'h94};
    logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h2AAA_AAAA, 32'h5555_5555};
    logic [7:0] roots [4] = '{ADDRESS_ROOT_RE, ADDRESS_ROOT_IM, ADDRESS_LANE_ROOT_RE, ADDRESS_LANE_ROOT_IM};
    longint request_cycle;
    power_up(50.0);

    // check reset values
    $display("tb: reset values");
    check_register(ADDRESS_ID, ID_VALUE, "ID");
    check_register(ADDRESS_CONTROL, 32'h0, "CONTROL");
    check_status(5'b00000, "after reset");
    check_counts(0, 0);
    check_default_roots();

    // read unmapped and aliased addresses
    $display("tb: unmapped and aliased addresses");
    foreach (unmapped[j]) begin
      check_register(unmapped[j], 32'h0, "unmapped address");
    end
    check_register(8'h03, ID_VALUE, "ID at 03");
    check_register(8'h16, {1'b0, ROOT_RE}, "ROOT_RE at 16");

    // write read-only and unmapped addresses
    $display("tb: read-only and unmapped writes");
    write_register(ADDRESS_ID, 32'h0);
    write_register(ADDRESS_COLUMNS_IN, 32'hFFFF_FFFF);
    write_register(ADDRESS_COLUMNS_OUT, 32'hFFFF_FFFF);
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFB);
    foreach (unmapped[j]) begin
      write_register(unmapped[j], 32'h1234_5678);
    end
    check_register(ADDRESS_ID, ID_VALUE, "ID");
    check_status(5'b00000, "after read-only writes");
    check_counts(0, 0);
    check_default_roots();
    foreach (unmapped[j]) begin
      check_register(unmapped[j], 32'h0, "unmapped address after a write");
    end

    // walk the root registers
    $display("tb: root registers");
    foreach (roots[r]) begin
      foreach (patterns[j]) begin
        write_register(roots[r], patterns[j]);
        check_register(roots[r], {1'b0, patterns[j][30:0]}, "root register");
      end
    end
    check_register(ADDRESS_ID, ID_VALUE, "ID after root writes");
    write_register(ADDRESS_ROOT_RE | 8'h3, {1'b0, ROOT_RE});
    write_register(ADDRESS_ROOT_IM | 8'h1, {1'b0, ROOT_IM});
    write_register(ADDRESS_LANE_ROOT_RE | 8'h2, {1'b0, LANE_ROOT_RE});
    write_register(ADDRESS_LANE_ROOT_IM, {1'b0, LANE_ROOT_IM});
    check_default_roots();

    // generate, requesting twice
    $display("tb: generation");
    write_register(ADDRESS_CONTROL, 32'h1);
    request_cycle = cycle;
    tables_invalid = 1'b0;
    check_status(5'b00010, "while generating");
    check_register(ADDRESS_CONTROL, 32'h0, "CONTROL while generating");
    write_register(ADDRESS_CONTROL, 32'h1);
    wait_ready(request_cycle);

    // request init during a column
    $display("tb: CONTROL.init during a column");
    send_column(0, BEATS - 1, 0);
    send_column(1, BEATS - 1, SPECTRUM_ROOT9);
    wait (column_start_cycle.size() == 1);
    wait_cycles(16);
    write_register(ADDRESS_CONTROL, 32'h1);
    if (columns_sent != 0) begin
      fail("column 0 loaded before CONTROL.init reached the engine");
    end
    write_roots(settings[1], settings[2], settings[3], settings[4]);
    check_register(ADDRESS_ROOT_RE, settings[1], "ROOT_RE during a column");
    read_register(ADDRESS_STATUS, value);
    if (!value[INIT_BUSY] || !value[BUSY]) begin
      fail($sformatf("STATUS reads %08h after CONTROL.init during a column", value));
    end
    wait_spectra(1, 3 * COLUMN_CYCLES);
    if (column_start_cycle.size() != 1) begin
      fail("a second column was taken before the pending generation");
    end
    check_counts(1, 1);

    // Rewrite the roots once generation has surely sampled them, and confirm it is still running.
    wait_cycles(300);
    write_default_roots();
    read_register(ADDRESS_STATUS, value);
    if (!value[INIT_BUSY] || value[READY]) begin
      fail($sformatf("STATUS reads %08h during the second generation", value));
    end
    if (column_start_cycle.size() != 1) begin
      fail("a column was taken while STATUS.ready was 0");
    end
    wait_spectra(2, 3 * COLUMN_CYCLES + GENERATION_CYCLES);
    if (column_start_cycle[1] <= spectrum_end_cycle[0]) begin
      fail("the second column was taken before the first spectrum left");
    end
    wait_cycles(100);
    check_counts(2, 2);
    check_default_roots();

    // clear column_done
    $display("tb: column_done");
    check_status(5'b00101, "after two columns");
    write_register(ADDRESS_STATUS, 32'hFFFF_FFFB);
    check_status(5'b00101, "after writing 0 to column_done");
    write_register(ADDRESS_STATUS, 32'h4);
    check_status(5'b00001, "after clearing column_done");
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    int resets;
    int rises;
    int waited;
    int starts;
    power_up(50.0);
    configure();
    write_register(ADDRESS_ROOT_IM, 32'h0123_4567);

    // reset the core in mid traffic
    send_column(0, BEATS - 1, 0);
    send_column(1, BEATS - 1, 1);
    wait (spectra_done == 0 && output_beat >= BEATS / 5);
    #(0.29 * period_ns);
    $display("tb: rst_n at %0.3f ns with spectrum 0 at beat %0d", $realtime, output_beat);
    fork
      pulse_resets(1'b1, 1'b0, 70.0 + below(test_state, 20));
      begin
        #(9.0);
        register_access(1'b1, ADDRESS_ROOT_RE, 32'h0765_4321, value, 1'b0);
        if (!rst_n) begin
          fail("write acknowledged while rst_n was low");
        end
      end
    join
    check_register(ADDRESS_ROOT_RE, 32'h0765_4321, "ROOT_RE written through rst_n");
    check_register(ADDRESS_ROOT_IM, {1'b0, ROOT_IM}, "ROOT_IM after rst_n");
    check_status(5'b00000, "after rst_n");
    check_counts(0, 0);
    wait_cycles(200);

    // access right after rst_n
    pulse_resets(1'b1, 1'b0, RESET_NS);
    register_access(1'b0, ADDRESS_ID, 32'h0, value, 1'b0);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %08h right after rst_n", value));
    end
    check_register(ADDRESS_ROOT_RE, {1'b0, ROOT_RE}, "ROOT_RE after the second rst_n");

    // reset the core on a raised acknowledge
    $display("tb: rst_n with reg_ack high");
    hold_acknowledged_read();
    resets = core_resets_on_ack;
    pulse_resets(1'b1, 1'b0, RESET_NS);
    if (core_resets_on_ack != resets + 1) begin
      fail("reg_ack was not high when rst_n fell");
    end

    // The request is still high when rst_n ends, so it runs once more.
    rises = ack_rises;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail("read held through rst_n not run again afterwards");
    end else if (reg_rdata !== ID_VALUE) begin
      fail($sformatf("read held through rst_n returns %08h", reg_rdata));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 100) begin
      @(negedge reg_clk);
      waited++;
    end
    repeat (4) @(negedge reg_clk);
    if (ack_rises != rises + 1) begin
      fail($sformatf("read held through rst_n acknowledged %0d times afterwards", ack_rises - rises));
    end
    check_status(5'b00000, "after rst_n on a raised acknowledge");

    // offer a column while the tables are generated
    starts = column_start_cycle.size();
    send_column(2, BEATS - 1, 2);
    configure();
    wait (column_start_cycle.size() == starts + 1);
    check_status(5'b10001, "while a column offered during generation loads");
    wait_spectra(1, 3 * COLUMN_CYCLES);
    wait_cycles(100);
    check_counts(1, 1);
  endtask

  task automatic test_reset_reg();
    logic [31:0] value;
    int waited;
    int resets;
    int rises;
    power_up(50.0);
    configure();
    write_register(ADDRESS_ROOT_IM, 32'h0123_4567);

    // reset the port mid-column
    send_column(1, BEATS - 1, 1);
    wait (spectra_done == 0 && output_beat >= BEATS / 3);
    stall_left = 300;
    wait_cycles(40);
    if (m_axis_tvalid !== 1'b1) begin
      fail("no output beat waiting before reg_rst_n");
    end
    $display("tb: reg_rst_n at %0.3f ns with spectrum 0 at beat %0d", $realtime, output_beat);
    pulse_resets(1'b0, 1'b1, 50.0);
    register_access(1'b0, ADDRESS_ROOT_IM, 32'h0, value, 1'b0);
    if (value !== 32'h0123_4567) begin
      fail($sformatf("ROOT_IM reads %08h right after reg_rst_n", value));
    end
    check_status(5'b10001, "after reg_rst_n");

    // reset the port on a raised acknowledge
    $display("tb: reg_rst_n with reg_ack high");
    hold_acknowledged_read();
    resets = port_resets_on_ack;
    pulse_resets(1'b0, 1'b1, RESET_NS);
    if (port_resets_on_ack != resets + 1) begin
      fail("reg_ack was not high when reg_rst_n fell");
    end
    rises = ack_rises;
    repeat (24) @(negedge reg_clk);
    if (ack_rises != rises) begin
      fail("reg_ack rose again for a read held through reg_rst_n");
    end
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    check_register(ADDRESS_ID, ID_VALUE, "ID after reg_rst_n on a raised acknowledge");

    // hold a request through reg_rst_n
    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDRESS_ROOT_IM;
    reg_wdata = 32'h0246_8ACE;
    reg_req = 1'b1;
    repeat (2) @(negedge reg_clk);
    #(1.1);
    pulse_resets(1'b0, 1'b1, RESET_NS);
    waited = 0;
    repeat (24) begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1) begin
        waited++;
      end
    end
    if (waited > 0) begin
      fail("reg_ack rose for a request held through reg_rst_n");
    end
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    read_register(ADDRESS_ROOT_IM, value);
    if (value !== 32'h0123_4567 && value !== 32'h0246_8ACE) begin
      fail($sformatf("ROOT_IM reads %08h after a cancelled write", value));
    end
    write_register(ADDRESS_ROOT_IM, {1'b0, ROOT_IM});

    wait_spectra(1, 3 * COLUMN_CYCLES);
    wait_cycles(100);
    check_counts(1, 1);
    check_status(5'b00101, "after the column");
  endtask

  // Step a reset across one register write and check that the write lands as the specification says.
  task automatic reset_during_write(input bit core, input bit port, input real delay_ns, input bit hold, input int step);
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] previous;
    bit acknowledged;
    bit done;
    real reset_start;
    real reset_end;
    real ack_ns;
    real limit_ns;
    written = {1'b0, 7'h2A, step[23:0]};
    read_register(ADDRESS_ROOT_RE, previous);
    reset_start = 1.0e12;
    reset_end = 1.0e12;
    ack_ns = 0.0;
    limit_ns = (port ? 12 : 40) * REG_PERIOD_NS;
    acknowledged = 1'b0;
    done = 1'b0;

    @(negedge reg_clk);
    reg_write = 1'b1;
    reg_addr = ADDRESS_ROOT_RE;
    reg_wdata = written;
    reg_req = 1'b1;
    fork
      begin
        #(delay_ns);
        reset_start = $realtime;
        pulse_resets(core, port, RESET_NS);
        reset_end = $realtime;
      end
      begin
        // finish or cancel the access
        while (!done) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1 && !acknowledged) begin
            acknowledged = 1'b1;
            ack_ns = $realtime;
            reg_req = 1'b0;
            if (port && $realtime > reset_end) begin
              fail($sformatf("step %0d: reg_ack for a request held through reg_rst_n", step));
            end
          end
          if (port && !reg_rst_n && !hold) begin
            reg_req = 1'b0;
          end
          if (acknowledged && reg_ack === 1'b0) begin
            done = 1'b1;
          end
          if (!acknowledged && $realtime > reset_end + limit_ns) begin
            if (!port) begin
              fail($sformatf("step %0d: write held through rst_n never acknowledged", step));
            end
            reg_req = 1'b0;
            done = 1'b1;
          end
        end
      end
    join
    repeat (4) @(negedge reg_clk);

    // check the outcome
    read_register(ADDRESS_ROOT_RE, value);
    if (core && !port && acknowledged && ack_ns > reset_end) begin
      if (value !== written) begin
        fail($sformatf("step %0d: write pending through rst_n reads back %08h, expected %08h", step, value, written));
      end
    end else if (core) begin
      if (value !== {1'b0, ROOT_RE}) begin
        fail($sformatf("step %0d: ROOT_RE reads %08h after rst_n, expected the reset value", step, value));
      end
    end else if (acknowledged) begin
      if (value !== written) begin
        fail($sformatf("step %0d: acknowledged write reads back %08h, expected %08h", step, value, written));
      end
    end else if (value !== written && value !== previous) begin
      fail($sformatf("step %0d: cancelled write reads back %08h", step, value));
    end
  endtask

  task automatic test_reset_length();
    logic [31:0] value;
    int step;
    real delay;

    // apply both minimum resets
    power_up(RESET_NS, 1'b0);
    register_access(1'b0, ADDRESS_ID, 32'h0, value, 1'b0);
    if (value !== ID_VALUE) fail($sformatf("ID reads %08h after the first reset", value));
    check_status(5'b00000, "after the first reset");

    // apply each reset alone
    $display("tb: rst_n alone");
    pulse_resets(1'b1, 1'b0, RESET_NS);
    register_access(1'b1, ADDRESS_ROOT_RE, 32'h0111_1111, value, 1'b0);
    check_register(ADDRESS_ROOT_RE, 32'h0111_1111, "ROOT_RE after rst_n");
    $display("tb: reg_rst_n alone");
    pulse_resets(1'b0, 1'b1, RESET_NS);
    register_access(1'b1, ADDRESS_ROOT_IM, 32'h0222_2222, value, 1'b0);
    check_register(ADDRESS_ROOT_RE, 32'h0111_1111, "ROOT_RE after reg_rst_n");
    check_register(ADDRESS_ROOT_IM, 32'h0222_2222, "ROOT_IM after reg_rst_n");
    $display("tb: both resets");
    pulse_resets(1'b1, 1'b1, RESET_NS);
    register_access(1'b0, ADDRESS_ROOT_IM, 32'h0, value, 1'b0);
    if (value !== {1'b0, ROOT_IM}) fail($sformatf("ROOT_IM reads %08h after both resets", value));
    check_register(ADDRESS_ROOT_RE, {1'b0, ROOT_RE}, "ROOT_RE after both resets");

    // step resets across a write
    step = 0;
    for (int kind = 0; kind < 3; kind++) begin
      $display("tb: stepping %s across a write", kind == 0 ? "rst_n" : kind == 1 ? "reg_rst_n" : "both resets");
      delay = 0.0;
      while (delay < 12 * REG_PERIOD_NS) begin
        reset_during_write(kind != 1, kind != 0, delay, step[0], step);
        delay = delay + 1.5 * period_ns;
        step++;
      end
    end
    $display("tb: %0d reset steps", step);

    // run one column
    configure();
    send_column(0, BEATS - 1, 0);
    wait_spectra(1, 3 * COLUMN_CYCLES);
  endtask

  task automatic test_head();
    power_up(50.0);
    configure();
    for (int k = 0; k < 2; k++) begin
      wait_cycles(100);
      expect_idle = 1'b1;
      check_status({2'b00, k > 0, 2'b01}, "on an idle engine");
      wait_cycles(50 + below(test_state, 50));
      expect_idle = 1'b0;
      arm_head();
      send_column(k, BEATS - 1, k);
      wait (column_start_cycle.size() == k + 1);
      check_status({2'b10, k > 0, 2'b01}, "while a column loads");
      wait_spectra(k + 1, 3 * COLUMN_CYCLES);
      check_head($sformatf("column %0d", k));
    end
    wait_cycles(100);
    check_counts(2, 2);
  endtask

  task automatic test_constant();
    power_up(50.0);
    configure();
    scramble = 1'b1;
    check_continuous = 1'b1;
    send_column(SOURCE_CONSTANT, BEATS - 1, SPECTRUM_CONSTANT);
    send_column(SOURCE_P, BEATS - 1, SPECTRUM_ZERO);
    wait_spectra(2, 4 * COLUMN_CYCLES);
    wait_cycles(100);
    check_counts(2, 2);
  endtask

  // window of open gates
  localparam int OPEN_HEAD_CYCLES = 2;
  localparam int GATE_HOLD_CYCLES = 63;

  // The half of a spectrum is released, which ends the lanes' work on it, 13 cycles before the spectrum's
  // last beat leaves an engine whose output never stalls.
  localparam int RELEASE_TO_LAST_BEAT = 13;

  // Offer a column at a set distance after the previous spectrum and check whether the gates were still open.
  task automatic offer_after_spectrum(input int source, input int lanes_idle, input int expected);
    longint offer_cycle;
    offer_cycle = spectrum_end_cycle[spectra_done - 1] - RELEASE_TO_LAST_BEAT + lanes_idle;
    while (cycle < offer_cycle - 1) begin
      @(posedge clk);
    end
    arm_head();
    send_column(source, BEATS - 1, source);
    wait (column_start_cycle.size() == columns_sent + 1);
    $display("tb: column offered %0d cycles after the lanes' last work, first beat taken after %0d cycles",
             head_valid_edge - offer_cycle + lanes_idle, head_accept_edge - head_valid_edge);
    if (head_valid_edge != offer_cycle) begin
      fail($sformatf("tvalid first sampled at cycle %0d, %0d cycles off the probe",
                     head_valid_edge, head_valid_edge - offer_cycle));
    end else if (head_accept_edge - head_valid_edge != expected) begin
      fail($sformatf("column %0d, %0d cycles after the lanes' last work: first beat taken %0d cycles after tvalid was first sampled, expected %0d",
                     columns_sent, lanes_idle, head_accept_edge - head_valid_edge, expected));
    end
  endtask

  task automatic test_head_window();
    power_up(50.0);
    configure();
    send_column(0, BEATS - 1, 0);
    wait_spectra(1, 3 * COLUMN_CYCLES);

    // probe inside and then past the window of open gates
    offer_after_spectrum(1, GATE_HOLD_CYCLES - 5, OPEN_HEAD_CYCLES);
    wait_spectra(2, 3 * COLUMN_CYCLES);
    offer_after_spectrum(2, GATE_HOLD_CYCLES + 10, HEAD_CYCLES);
    wait_spectra(3, 3 * COLUMN_CYCLES);
    wait_cycles(100);
    check_counts(3, 3);
  endtask

  // Clear column_done, and column_short where the stepping has it, then generate the tables with W again.
  task automatic restore_tables();
    write_default_roots();
    write_register(ADDRESS_STATUS, 32'hC);
    configure();
  endtask

  // Offer a full column A, a column B that ends early and a column C back to back, with W^9 in the root
  // registers. C's first beat moves in the cycle after B's tlast while A computes and B's half fills, so
  // the engine holds it. CONTROL.init then comes either while B loads or while C's beat is held, and a
  // column D is offered once the write is acknowledged.
  task automatic init_after_early_tlast(input string which, input bit during_load, input bit one_beat);
    logic [31:0] value;
    int first;
    int done;
    int tlasts;
    int reads;
    int misses;
    longint ack_cycle;
    int errors_before;
    first = column_start_cycle.size();
    done = spectra_done;
    tlasts = early_tlast_cycle.size();
    errors_before = errors;
    $display("tb: %s", which);
    write_roots(settings[1], settings[2], settings[3], settings[4]);

    // queue A, B and C
    send_column(0, BEATS - 1, 0);
    send_column(0, int'(settings[0]), SPECTRUM_SHORT);
    if (one_beat) begin
      send_column(2, 0, SPECTRUM_ONE_BEAT);
    end else begin
      send_column(2, BEATS - 1, 2);
    end

    // request generation
    wait (column_start_cycle.size() == first + (during_load ? 2 : 3));
    wait_cycles(during_load ? 8 : 50);
    write_register(ADDRESS_CONTROL, 32'h1);
    ack_cycle = cycle;
    $display("tb: CONTROL.init acknowledged at cycle %0d, %0d columns started", ack_cycle, column_start_cycle.size() - first);
    if (during_load && early_tlast_cycle.size() != tlasts) begin
      fail("B's early tlast was taken before CONTROL.init was acknowledged, so the case was not set up");
    end
    if (spectrum_start_cycle.size() != done) begin
      fail("A's spectrum began before CONTROL.init was acknowledged, so a half may have been free");
    end

    // queue D behind C
    send_column(1, BEATS - 1, SPECTRUM_ROOT9);

    // A STATUS read that ends before C's spectrum begins must see C busy and the old tables still ready.
    reads = 0;
    misses = 0;
    while (spectrum_start_cycle.size() < done + 3 && cycle - ack_cycle < 4 * COLUMN_CYCLES + 2 * GENERATION_CYCLES) begin
      read_register(ADDRESS_STATUS, value);
      if (spectrum_start_cycle.size() < done + 3) begin
        reads++;
        if (value[BUSY] !== 1'b1 || value[INIT_BUSY] !== 1'b1 || value[READY] !== 1'b1) begin
          misses++;
          if (misses == 1) begin
            fail($sformatf("STATUS reads %08h before C's spectrum began, expected busy, init_busy and ready", value));
          end
        end
      end
    end
    $display("tb: %0d STATUS reads before C's spectrum began, %0d of them without busy, init_busy and ready", reads, misses);
    if (misses > 1) begin
      fail($sformatf("%0d STATUS reads in all missed busy, init_busy or ready before C's spectrum began", misses));
    end

    // check that C started in the cycle after B's tlast
    if (column_start_cycle.size() < first + 3 || early_tlast_cycle.size() <= tlasts) begin
      fail("C or B's early tlast was never taken");
    end else begin
      $display("tb: B's tlast at cycle %0d, C's first beat at cycle %0d", early_tlast_cycle[tlasts], column_start_cycle[first + 2]);
      if (column_start_cycle[first + 2] != early_tlast_cycle[tlasts] + 1) begin
        fail("C's first beat did not move in the cycle after B's early tlast");
      end
    end

    // finish C with W and D with W^9
    wait_spectra(done + 4, 6 * COLUMN_CYCLES + 2 * GENERATION_CYCLES);
    if (column_start_cycle[first + 3] <= spectrum_start_cycle[done + 2]) begin
      fail("D started before C's spectrum began");
    end
    wait_cycles(100);
    $display("tb: %s: %0d errors", which, errors - errors_before);
    restore_tables();
  endtask

  task automatic test_init_held_beat();
    column_t column;
    power_up(50.0);
    configure();

    // Let tready stay low past the fill, because no half is free after B.
    fill_timed = 1'b0;
    column.source = 2;
    column.last_beat = 0;
    make_one_beat_spectrum(input_data(column, 0), {ROOT_IM, ROOT_RE});

    init_after_early_tlast("CONTROL.init while C's first beat is held", 1'b0, 1'b0);
    init_after_early_tlast("CONTROL.init while B loads", 1'b1, 1'b0);
    init_after_early_tlast("CONTROL.init while C, a one-beat column, is held", 1'b0, 1'b1);
    check_counts(12, 12);
  endtask

  // Pulse reg_rst_n twice, the second pulse starting a set time after a read of ID is raised. The held
  // read is lowered drop_edges reg_clk edges after the pulse, and a read of COLUMNS_IN follows once
  // low_edges edges have seen reg_req low. With raised_during set, the read of ID is raised instead
  // after the second pulse's first edge, and single leaves out the first pulse.
  task automatic reset_port_twice(input real delay_ns, input bit raised_during, input bit single, input real raise_ns,
                                  input int drop_edges, input int low_edges, input int step);
    logic [31:0] value;
    int rises;
    int waited;
    real second_end;
    real ack_ns;
    string pulses;

    // release the first pulse just after an edge, so that the pulses are at least a reg_clk period apart
    @(posedge reg_clk);
    #(0.001);
    if (!single) begin
      pulse_resets(1'b0, 1'b1, RESET_NS);
    end
    @(posedge reg_clk);
    #(0.001);
    reg_write = 1'b0;
    reg_addr = ADDRESS_ID;
    reg_wdata = 32'h0;
    reg_req = !raised_during;
    rises = ack_rises;

    // start the second pulse
    #(delay_ns);
    fork
      pulse_resets(1'b0, 1'b1, RESET_NS);
      if (raised_during) begin
        @(posedge reg_clk);
        #(raise_ns);
        reg_req = 1'b1;
      end
    join
    second_end = $realtime;

    if (!raised_during) begin
      // drop the held read
      repeat (drop_edges) @(posedge reg_clk);
      @(negedge reg_clk);
      if (ack_rises != rises) begin
        fail($sformatf("step %0d: reg_ack rose for a read held through reg_rst_n %0.3f ns after it was raised", step, delay_ns));
      end
      reg_req = 1'b0;
      repeat (low_edges) @(posedge reg_clk);
      @(negedge reg_clk);
    end else begin
      // The read raised during the pulse runs once it ends.
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 40) begin
        @(negedge reg_clk);
        waited++;
      end
      ack_ns = $realtime;
      value = reg_rdata;
      reg_req = 1'b0;
      if (reg_ack !== 1'b1) begin
        fail($sformatf("step %0d: read raised %0.3f ns after reg_rst_n's first edge never acknowledged", step, raise_ns));
      end else if (value !== ID_VALUE) begin
        fail($sformatf("step %0d: read raised during reg_rst_n returns %08h", step, value));
      end
      while (reg_ack !== 1'b0 && waited < 80) begin
        @(negedge reg_clk);
        waited++;
      end
      if (ack_rises != rises + 1) begin
        fail($sformatf("step %0d: read raised during reg_rst_n acknowledged %0d times", step, ack_rises - rises));
      end
      rises = ack_rises;
    end

    // A read of COLUMNS_IN must get its own acknowledge and value.
    register_access(1'b0, ADDRESS_COLUMNS_IN, 32'h0, value, 1'b0);
    if (value !== 32'h0) begin
      fail($sformatf("step %0d: COLUMNS_IN read after reg_rst_n returns %08h, expected 00000000", step, value));
    end
    repeat (12) @(negedge reg_clk);
    if (ack_rises != rises + 1) begin
      fail($sformatf("step %0d: %0d acknowledges after reg_rst_n for one read", step, ack_rises - rises));
    end
    if (raised_during) begin
      pulses = single ? "one pulse" : "two pulses";
      $display("tb: step %0d, %s, read raised %0.3f ns after the pulse's first edge, acknowledged %0.3f ns after it ended, COLUMNS_IN %08h",
               step, pulses, raise_ns, ack_ns - second_end, value);
    end else begin
      $display("tb: step %0d, second reg_rst_n %0.3f ns after reg_req, held read lowered at edge %0d, COLUMNS_IN raised %0d edges later reads %08h",
               step, delay_ns, drop_edges + 1, low_edges, value);
    end
  endtask

  task automatic test_reg_reset_twice();
    int step;
    int failed;
    int errors_before;
    real delay;
    power_up(50.0);
    step = 0;
    failed = 0;

    // hold a read through the second pulse
    $display("tb: read of ID held through a second reg_rst_n");
    for (int drop_edges = 1; drop_edges <= 3; drop_edges++) begin
      for (int low_edges = 1; low_edges <= 2; low_edges++) begin
        for (int k = 0; k <= 30; k++) begin
          delay = k == 0 ? 0.001 : 0.25 * k;
          errors_before = errors;
          reset_port_twice(delay, 1'b0, 1'b0, 0.0, drop_edges, low_edges, step);
          if (errors != errors_before) begin
            failed++;
          end
          step++;
        end
        $display("tb: held read lowered at edge %0d, COLUMNS_IN raised %0d edges later, %0d steps failed so far",
                 drop_edges + 1, low_edges, failed);
      end
    end

    // raise the read during the second pulse or a single pulse
    $display("tb: read of ID raised during reg_rst_n");
    for (int k = 0; k <= 30; k++) begin
      delay = k == 0 ? 0.001 : 0.25 * k;
      errors_before = errors;
      reset_port_twice(delay, 1'b1, 1'b0, 0.25 + 1.125 * k, 0, 0, step);
      if (errors != errors_before) begin
        failed++;
      end
      step++;
    end
    for (int k = 0; k < 10; k++) begin
      errors_before = errors;
      reset_port_twice(0.0, 1'b1, 1'b1, 0.25 + 3.75 * k, 0, 0, step);
      if (errors != errors_before) begin
        failed++;
      end
      step++;
    end
    $display("tb: %0d of %0d reg_rst_n steps failed", failed, step);
    check_register(ADDRESS_ID, ID_VALUE, "ID after the reg_rst_n steps");
  endtask

  // Raise a read, pull rst_n low a set time later, and check the value that every acknowledge carries.
  task automatic read_across_core_reset(input logic [7:0] address, input logic [31:0] old_value,
                                        input logic [31:0] new_value, input real delay_ns, input int step);
    logic [31:0] value;
    logic [31:0] expected;
    int rises;
    bit acknowledged;
    bit done;
    real request_ns;
    real reset_start;
    real reset_end;
    real ack_ns;
    string when;
    reset_start = 1.0e12;
    reset_end = 1.0e12;
    ack_ns = 0.0;
    acknowledged = 1'b0;
    done = 1'b0;

    @(negedge reg_clk);
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = 32'h0;
    reg_req = 1'b1;
    request_ns = $realtime;
    rises = ack_rises;
    fork
      begin
        #(delay_ns);
        reset_start = $realtime;
        pulse_resets(1'b1, 1'b0, RESET_NS);
        reset_end = $realtime;
      end
      begin
        // drop the request at its acknowledge
        while (!done) begin
          @(negedge reg_clk);
          if (reg_ack === 1'b1 && !acknowledged) begin
            acknowledged = 1'b1;
            ack_ns = $realtime;
            value = reg_rdata;
            reg_req = 1'b0;
          end
          if (acknowledged && reg_ack !== 1'b1) begin
            done = 1'b1;
          end
          if (!acknowledged && $realtime > request_ns + delay_ns + RESET_NS + 40 * REG_PERIOD_NS) begin
            fail($sformatf("step %0d: read of %02h held through rst_n never acknowledged", step, address));
            reg_req = 1'b0;
            done = 1'b1;
          end
        end
      end
    join
    repeat (12) @(negedge reg_clk);

    // check the value against the side of the reset that the acknowledge falls on
    if (!acknowledged) begin
      return;
    end
    if (ack_ns < reset_start) begin
      when = "before rst_n";
      expected = old_value;
    end else if (ack_ns < reset_end) begin
      when = "while rst_n was low";
      expected = old_value;
    end else begin
      when = "after rst_n";
      expected = new_value;
    end
    $display("tb: step %0d, read of %02h, rst_n %0.3f ns after reg_req, acknowledged %s with %08h",
             step, address, delay_ns, when, value);
    if (value !== expected) begin
      fail($sformatf("step %0d: read of %02h acknowledged %s, %0.3f ns after rst_n fell, returns %08h, expected %08h",
                     step, address, when, ack_ns - reset_start, value, expected));
    end
    if (ack_rises != rises + 1) begin
      fail($sformatf("step %0d: read of %02h acknowledged %0d times", step, address, ack_rises - rises));
    end
  endtask

  task automatic test_read_across_reset();
    logic [31:0] written;
    int step;
    int failed;
    int errors_before;
    real delay;
    power_up(50.0);
    step = 0;
    failed = 0;

    $display("tb: reads of ID across rst_n");
    for (delay = 8.0; delay <= 32.0; delay = delay + 0.25) begin
      errors_before = errors;
      read_across_core_reset(ADDRESS_ID, ID_VALUE, ID_VALUE, delay, step);
      if (errors != errors_before) begin
        failed++;
      end
      step++;
    end

    $display("tb: reads of ROOT_RE across rst_n");
    for (delay = 8.0; delay <= 32.0; delay = delay + 0.25) begin
      written = {1'b0, 7'h35, step[23:0]};
      write_register(ADDRESS_ROOT_RE, written);
      errors_before = errors;
      read_across_core_reset(ADDRESS_ROOT_RE, written, {1'b0, ROOT_RE}, delay, step);
      if (errors != errors_before) begin
        failed++;
      end
      step++;
    end
    $display("tb: %0d of %0d reads across rst_n failed", failed, step);
    check_register(ADDRESS_ROOT_RE, {1'b0, ROOT_RE}, "ROOT_RE after the rst_n steps");
  endtask

  // Main

  initial begin
    string cases;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    stream_state = 32'h9E37_79B9 ^ seed;
    sink_state = 32'h85EB_CA6B ^ (seed << 8);
    test_state = 32'hC2B2_AE35 ^ (seed << 16);
    reg_phase_ns = 0.25 + below(test_state, 1000) * 3.5 / 1000.0;
    $display("tb: test %s, seed %0d, clk %0.3f ns, reg_clk phase %0.3f ns, N %0d", test_name, seed, period_ns, reg_phase_ns, N);

    // read case files
    cases = $sformatf("tests/cases/columns_%0d", N);
    $readmemh({cases, ".in.hex"}, input_memory);
    $readmemh({cases, ".out.hex"}, output_memory);
    $readmemh($sformatf("tests/cases/settings_%0d.hex", N), settings);

    start_clocks();

    // Run the selected test
    // The sign-off bench takes at most 12 runs, so the runs registers,
    // reset_core and reset_reg also take the init and reset tests that
    // belong with them. Each test can still be run alone by its own name.
    case (test_name)
      "workload": begin
        watchdog_cycles = 60000;
        test_workload();
      end
      "backpressure": begin
        watchdog_cycles = 60000;
        test_backpressure();
      end
      "tlast": begin
        watchdog_cycles = 50000;
        test_tlast();
      end
      "registers": begin
        watchdog_cycles = 210000;
        test_registers();
        test_init_held_beat();
      end
      "reset_core": begin
        watchdog_cycles = 170000;
        test_reset_core();
        test_read_across_reset();
      end
      "reset_reg": begin
        watchdog_cycles = 120000;
        test_reset_reg();
        test_reg_reset_twice();
      end
      "reset_length": begin
        watchdog_cycles = 70000;
        test_reset_length();
      end
      "head": begin
        watchdog_cycles = 50000;
        test_head();
      end
      "constant": begin
        watchdog_cycles = 40000;
        test_constant();
      end
      "head_window": begin
        watchdog_cycles = 40000;
        test_head_window();
      end
      "init_held_beat": begin
        watchdog_cycles = 150000;
        test_init_held_beat();
      end
      "reg_reset_twice": begin
        watchdog_cycles = 80000;
        test_reg_reset_twice();
      end
      "read_across_reset": begin
        watchdog_cycles = 120000;
        test_read_across_reset();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
