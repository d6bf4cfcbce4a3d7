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
@@ -47,6 +48,7 @@
   logic beat_held;
   logic column_loaded;
   logic column_short_event;
+  logic stream_valid;
   logic load_grant;
   logic load_half;
   logic beat_valid;
@@ -121,30 +123,34 @@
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
@@ -238,11 +244,12 @@
     .s_axis_tready(s_axis_tready),
     .load_grant(load_grant),
     .load_half(load_half),
-    .gate_enable(lane_clock_enable),
+    .gate_enable(lane_gate_enable),
     .beat_pending(beat_pending),
     .beat_held(beat_held),
     .column_loaded(column_loaded),
     .column_short_event(column_short_event),
+    .stream_valid(stream_valid),
     .beat_valid(beat_valid),
     .beat_half(beat_half),
     .beat_number(beat_number),
diff -ruN a/rtl/input_port.sv b/rtl/input_port.sv
--- a/rtl/input_port.sv
+++ b/rtl/input_port.sv
@@ -21,6 +21,9 @@
   output logic column_loaded,
   output logic column_short_event,
 
+  // lane clock gates
+  output logic stream_valid,
+
   // beats for the lanes
   output logic beat_valid,
   output logic beat_half,
@@ -78,6 +81,7 @@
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
 
@@ -617,6 +617,14 @@
     end
   endtask
 
+  task automatic check_short(input logic expected, input string when);
+    logic [31:0] value;
+    read_register(ADDRESS_STATUS, value);
+    if (value[COLUMN_SHORT] !== expected) begin
+      fail($sformatf("STATUS.column_short reads %b %s, expected %b", value[COLUMN_SHORT], when, expected));
+    end
+  endtask
+
   task automatic check_counts(input int columns_in, input int columns_out);
     check_register(ADDRESS_COLUMNS_IN, columns_in, "COLUMNS_IN");
     check_register(ADDRESS_COLUMNS_OUT, columns_out, "COLUMNS_OUT");
@@ -851,11 +859,31 @@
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
+    // set it again and reset each domain while the next column loads
+    send_column(0, int'(settings[0]), SPECTRUM_SHORT);
+    send_column(1, BEATS - 1, 1);
+    wait (fill_counting);
+    wait (!fill_counting && input_beat >= BEATS / 4);
+    $display("tb: reg_rst_n at %0.3f ns with column_short set and beat %0d loading", $realtime, input_beat);
+    pulse_resets(1'b0, 1'b1, RESET_NS);
+    check_short(1'b1, "after reg_rst_n");
+    wait (input_beat >= BEATS / 2);
+    #(0.29 * period_ns);
+    $display("tb: rst_n at %0.3f ns with column_short set and beat %0d loading", $realtime, input_beat);
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    check_status(5'b00000, "after rst_n");
   endtask
 
   task automatic test_registers();
@@ -1260,6 +1288,7 @@
   endtask
 
   task automatic test_head();
+    int done;
     power_up(50.0);
     configure();
     for (int k = 0; k < 2; k++) begin
@@ -1270,6 +1299,10 @@
       expect_idle = 1'b0;
       arm_head();
       send_column(k, BEATS - 1, k);
+      if (k == 1) begin
+        $display("tb: reg_rst_n as the column arrives");
+        pulse_resets(1'b0, 1'b1, RESET_NS);
+      end
       wait (column_start_cycle.size() == k + 1);
       check_status({2'b10, k > 0, 2'b01}, "while a column loads");
       wait_spectra(k + 1, 3 * COLUMN_CYCLES);
@@ -1277,6 +1310,27 @@
     end
     wait_cycles(100);
     check_counts(2, 2);
+
+    // reset the core while tvalid opens the gates
+    wait_cycles(100);
+    arm_head();
+    send_column(2, BEATS - 1, 2);
+    wait (head_valid_edge >= 0);
+    #(0.29 * period_ns);
+    $display("tb: rst_n at %0.3f ns, the cycle after tvalid was first sampled", $realtime);
+    pulse_resets(1'b1, 1'b0, RESET_NS);
+    check_status(5'b00000, "after rst_n at the head of a column");
+    configure();
+
+    // time the head again after the reset
+    wait_cycles(150 + below(test_state, 50));
+    done = spectra_done;
+    arm_head();
+    send_column(0, BEATS - 1, 0);
+    wait_spectra(done + 1, 3 * COLUMN_CYCLES);
+    check_head("after rst_n");
+    wait_cycles(100);
+    check_counts(1, 1);
   endtask
 
   task automatic test_constant();
@@ -1738,7 +1792,7 @@
         test_backpressure();
       end
       "tlast": begin
-        watchdog_cycles = 50000;
+        watchdog_cycles = 65000;
         test_tlast();
       end
       "registers": begin
@@ -1761,7 +1815,7 @@
         test_reset_length();
       end
       "head": begin
-        watchdog_cycles = 50000;
+        watchdog_cycles = 80000;
         test_head();
       end
       "constant": begin
