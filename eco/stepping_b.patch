diff -ruN a/rtl/fft_engine.sv b/rtl/fft_engine.sv
--- a/rtl/fft_engine.sv
+++ b/rtl/fft_engine.sv
@@ -39,6 +39,7 @@
   logic [LANES:0] partition_rst_n;
 
   logic lane_clock_enable;
+  logic lane_gate_enable;
   logic split_clock_enable;
   logic [LANES-1:0] lane_clk;
   logic split_clk;
@@ -46,6 +47,7 @@
   logic beat_pending;
   logic column_loaded;
   logic column_short_event;
+  logic stream_valid;
   logic load_grant;
   logic load_half;
   logic beat_valid;
@@ -120,30 +122,34 @@
   );
 
   // Gate the partition clocks
+  // The lane gates also open on the registered tvalid, a cycle ahead of
+  // lane_clock_enable.
+  assign lane_gate_enable = lane_clock_enable | stream_valid;
+
   clock_gate u_lane_gate0 (
     .clk(clk),
-    .enable(lane_clock_enable),
+    .enable(lane_gate_enable),
     .test_enable(scan_en),
     .gated_clk(lane_clk[0])
   );
 
   clock_gate u_lane_gate1 (
     .clk(clk),
-    .enable(lane_clock_enable),
+    .enable(lane_gate_enable),
     .test_enable(scan_en),
     .gated_clk(lane_clk[1])
   );
 
   clock_gate u_lane_gate2 (
     .clk(clk),
-    .enable(lane_clock_enable),
+    .enable(lane_gate_enable),
     .test_enable(scan_en),
     .gated_clk(lane_clk[2])
   );
 
   clock_gate u_lane_gate3 (
     .clk(clk),
-    .enable(lane_clock_enable),
+    .enable(lane_gate_enable),
     .test_enable(scan_en),
     .gated_clk(lane_clk[3])
   );
@@ -235,10 +241,11 @@
     .s_axis_tready(s_axis_tready),
     .load_grant(load_grant),
     .load_half(load_half),
-    .gate_enable(lane_clock_enable),
+    .gate_enable(lane_gate_enable),
     .beat_pending(beat_pending),
     .column_loaded(column_loaded),
     .column_short_event(column_short_event),
+    .stream_valid(stream_valid),
     .beat_valid(beat_valid),
     .beat_half(beat_half),
     .beat_number(beat_number),
diff -ruN a/rtl/input_port.sv b/rtl/input_port.sv
--- a/rtl/input_port.sv
+++ b/rtl/input_port.sv
@@ -20,6 +20,9 @@
   output logic column_loaded,
   output logic column_short_event,
 
+  // lane clock gates
+  output logic stream_valid,
+
   // beats for the lanes
   output logic beat_valid,
   output logic beat_half,
@@ -77,6 +80,7 @@
   end
 
   assign accepted = valid_q & ready_seen;
+  assign stream_valid = valid_q;
 
   // Pick the oldest beat
   assign head_valid = held_valid | accepted;
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -21,9 +21,7 @@
   input  logic column_busy,
   input  logic column_loaded,
   input  logic spectrum_sent,
-  // verilator lint_off UNUSEDSIGNAL
   input  logic column_short_event,
-  // verilator lint_on UNUSEDSIGNAL
   output logic init_write,
 
   // roots
@@ -56,6 +54,7 @@
   logic write_enable;
 
   logic column_done;
+  logic column_short;
   logic [31:0] columns_in;
   logic [31:0] columns_out;
   logic [31:0] status;
@@ -127,6 +126,18 @@
     end
   end
 
+  // Set or clear column_short
+  // An early tlast in the cycle of the clearing write leaves the bit set.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      column_short <= 1'b0;
+    end else if (column_short_event) begin
+      column_short <= 1'b1;
+    end else if (write_enable && access_index == INDEX_STATUS && access_data[3]) begin
+      column_short <= 1'b0;
+    end
+  end
+
   // Write the roots
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -146,9 +157,7 @@
   end
 
   // Read a register
-  // Bit 3 of STATUS reads 0 here, while the same read-data bit carries the
-  // column counters.
-  assign status = {27'd0, column_busy, 1'b0, column_done, init_busy, tables_valid};
+  assign status = {27'd0, column_busy, column_short, column_done, init_busy, tables_valid};
 
   always_comb begin
     case (access_index)
diff -ruN a/tb/fft_engine_tb.sv b/tb/fft_engine_tb.sv
--- a/tb/fft_engine_tb.sv
+++ b/tb/fft_engine_tb.sv
@@ -19,12 +19,12 @@
   localparam int READY = 0;
   localparam int INIT_BUSY = 1;
   localparam int COLUMN_DONE = 2;
-  localparam int RESERVED = 3;
+  localparam int COLUMN_SHORT = 3;
   localparam int BUSY = 4;
 
   // limits from the specification
   localparam int GENERATION_CYCLES = 6000;
-  localparam int HEAD_CYCLES = 3;
+  localparam int HEAD_CYCLES = 2;
   localparam real RESET_NS = 40.0;
   localparam real REG_PERIOD_NS = 4.0;
 
@@ -789,11 +789,25 @@
     send_column(1, NO_TLAST, 1);
     send_column(2, BEATS - 1, 2);
     wait (fill_counting);
-    check_status(5'b10001, "during the fill");
+    check_status(5'b11001, "during the fill");
     wait_spectra(3, 6 * COLUMN_CYCLES);
     wait_cycles(100);
     check_counts(3, 3);
-    check_status(5'b00101, "after the three columns");
+    check_status(5'b01101, "after the three columns");
+
+    // clear column_short apart from column_done
+    write_register(ADDRESS_STATUS, 32'hFFFF_FFF7);
+    check_status(5'b01001, "after writing 1 to every bit but column_short");
+    write_register(ADDRESS_STATUS, 32'h8);
+    check_status(5'b00001, "after clearing column_short");
+
+    // set it again and reset the core
+    send_column(0, int'(settings[0]), SPECTRUM_SHORT);
+    wait_spectra(4, 3 * COLUMN_CYCLES);
+    wait_cycles(100);
+    check_status(5'b01101, "after a second short column");
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    check_status(5'b00000, "after rst_n");
   endtask
 
   task automatic test_registers();
@@ -1259,7 +1273,7 @@
         test_backpressure();
       end
       "tlast": begin
-        watchdog_cycles = 50000;
+        watchdog_cycles = 65000;
         test_tlast();
       end
       "registers": begin
