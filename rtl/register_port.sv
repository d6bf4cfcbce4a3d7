// Register port on reg_clk

module register_port (
  input  logic reg_clk,
  input  logic rst_n,
  input  logic register_rst_n_async,
  input  logic core_rst_n_async,

  // pins
  input  logic reg_req,
  input  logic reg_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0] reg_addr,
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic reg_ack,
  output logic [31:0] reg_rdata,

  // handshake with the core
  output logic request,
  output logic write,
  output logic [7:2] address,
  output logic [30:0] write_data,
  input  logic acknowledge,
  input  logic [31:0] read_data
);

  logic request_pin;
  logic request_delayed;
  logic armed;
  logic register_running;
  logic was_running;
  logic reset_start;
  logic core_running;
  logic acknowledge_synced;
  logic acknowledge_valid;

  // Capture the pins
  always_ff @(posedge reg_clk) begin
    request_pin <= reg_req;
  end

  // Freeze address, data and direction while the request crosses
  // Address bits 1:0 and data bit 31 are never used, so they have no flop.
  always_ff @(posedge reg_clk) begin
    if (!request) begin
      write <= reg_write;
      address <= reg_addr[7:2];
      write_data <= reg_wdata[30:0];
    end
  end

  // Find the first edge of each reset pulse
  // The pin is sampled through its own synchronizer, because the released
  // reset stays low through a gap of one or two edges between two pulses.
  // The sampled level shows that first edge two edges late, so the request
  // sampled there is kept one edge longer.
  sync_2ff u_register_reset_sync (
    .clk(reg_clk),
    .d(register_rst_n_async),
    .q(register_running)
  );

  always_ff @(posedge reg_clk) begin
    was_running <= register_running;
    request_delayed <= request_pin;
  end

  assign reset_start = was_running & !register_running;

  // Accept requests once reg_req has been seen low
  // A reset pulse cancels a request that is high at its first edge. The
  // sample runs during the reset too, so that a request raised after that
  // edge is taken when the reset ends.
  always_ff @(posedge reg_clk) begin
    if (reset_start) begin
      armed <= !request_delayed | !request_pin;
    end else begin
      armed <= armed | !request_pin;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= armed & request_pin;
    end
  end

  // Synchronize the acknowledge and the core reset
  sync_2ff u_acknowledge_sync (
    .clk(reg_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sync_2ff u_core_reset_sync (
    .clk(reg_clk),
    .d(core_rst_n_async),
    .q(core_running)
  );

  // Raise reg_ack only for a request of this side, and hold it low while the
  // core is in reset.
  assign acknowledge_valid = core_running & acknowledge_synced;

  always_ff @(posedge reg_clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ack <= acknowledge_valid & (request | reg_ack);
      if (acknowledge_valid && request && !reg_ack) begin
        reg_rdata <= read_data;
      end
    end
  end

endmodule
