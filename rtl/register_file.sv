// Core register file

module register_file
  import fft_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic register_rst_n_async,

  // handshake with the register port
  input  logic request,
  input  logic write,
  input  logic [7:2] address,
  input  logic [30:0] write_data,
  output logic acknowledge,
  output logic [31:0] read_data,

  // engine state
  input  logic tables_valid,
  input  logic init_busy,
  input  logic column_busy,
  input  logic column_loaded,
  input  logic spectrum_sent,
  // verilator lint_off UNUSEDSIGNAL
  input  logic column_short_event,
  // verilator lint_on UNUSEDSIGNAL
  output logic init_write,

  // roots
  output logic [30:0] root_re,
  output logic [30:0] root_im,
  output logic [30:0] lane_root_re,
  output logic [30:0] lane_root_im
);

  localparam logic [31:0] ID_VALUE = 32'h5346_4654;

  localparam logic [5:0] INDEX_ID = 6'h00;
  localparam logic [5:0] INDEX_CONTROL = 6'h01;
  localparam logic [5:0] INDEX_STATUS = 6'h02;
  localparam logic [5:0] INDEX_COLUMNS_IN = 6'h03;
  localparam logic [5:0] INDEX_COLUMNS_OUT = 6'h04;
  localparam logic [5:0] INDEX_ROOT_RE = 6'h05;
  localparam logic [5:0] INDEX_ROOT_IM = 6'h06;
  localparam logic [5:0] INDEX_LANE_ROOT_RE = 6'h07;
  localparam logic [5:0] INDEX_LANE_ROOT_IM = 6'h08;

  logic register_running;
  logic request_synced;
  logic request_seen;
  logic access_fire;
  logic access_pending;
  logic access_write;
  logic [5:0] access_index;
  logic [30:0] access_data;
  logic write_enable;

  logic column_done;
  logic [31:0] columns_in;
  logic [31:0] columns_out;
  logic [31:0] status;
  logic [31:0] read_value;

  // Synchronize the request and the register-port reset
  sync_2ff u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_synced)
  );

  sync_2ff u_register_reset_sync (
    .clk(clk),
    .d(register_rst_n_async),
    .q(register_running)
  );

  // Act once on the rising edge of the request
  // Address, data and direction are stable while the request is high, so
  // they are sampled here without a synchronizer.
  assign access_fire = request_synced & register_running & !request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      access_pending <= 1'b0;
    end else begin
      request_seen <= request_synced & register_running;
      access_pending <= access_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (access_fire) begin
      access_write <= write;
      access_index <= address[7:2];
      access_data <= write_data;
    end
  end

  assign write_enable = access_pending & access_write;
  assign init_write = write_enable && access_index == INDEX_CONTROL && access_data[0];

  // Count columns and spectra
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      columns_in <= '0;
      columns_out <= '0;
    end else begin
      if (column_loaded) begin
        columns_in <= columns_in + 1'b1;
      end
      if (spectrum_sent) begin
        columns_out <= columns_out + 1'b1;
      end
    end
  end

  // Set or clear column_done
  // A spectrum that ends in the cycle of the clearing write leaves the bit set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_done <= 1'b0;
    end else if (spectrum_sent) begin
      column_done <= 1'b1;
    end else if (write_enable && access_index == INDEX_STATUS && access_data[2]) begin
      column_done <= 1'b0;
    end
  end

  // Write the roots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_re <= ROOT_RE;
      root_im <= ROOT_IM;
      lane_root_re <= LANE_ROOT_RE;
      lane_root_im <= LANE_ROOT_IM;
    end else if (write_enable) begin
      case (access_index)
        INDEX_ROOT_RE: root_re <= access_data[30:0];
        INDEX_ROOT_IM: root_im <= access_data[30:0];
        INDEX_LANE_ROOT_RE: lane_root_re <= access_data[30:0];
        INDEX_LANE_ROOT_IM: lane_root_im <= access_data[30:0];
        default: ;
      endcase
    end
  end

  // Read a register
  // Bit 3 of STATUS reads 0 here, while the same read-data bit carries the
  // column counters.
  assign status = {27'd0, column_busy, 1'b0, column_done, init_busy, tables_valid};

  always_comb begin
    case (access_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_STATUS: read_value = status;
      INDEX_COLUMNS_IN: read_value = columns_in;
      INDEX_COLUMNS_OUT: read_value = columns_out;
      INDEX_ROOT_RE: read_value = {1'b0, root_re};
      INDEX_ROOT_IM: read_value = {1'b0, root_im};
      INDEX_LANE_ROOT_RE: read_value = {1'b0, lane_root_re};
      INDEX_LANE_ROOT_IM: read_value = {1'b0, lane_root_im};
      default: read_value = '0;
    endcase
  end

  // Hold the read data under the acknowledge
  // The read data keeps its value through rst_n, because an acknowledge
  // that is already crossing to reg_clk still raises reg_ack.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (access_pending) begin
        read_data <= read_value;
      end
      acknowledge <= request_seen & (access_pending | acknowledge);
    end
  end

endmodule
