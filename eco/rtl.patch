--- a/rtl/dpin_pkg.sv
+++ b/rtl/dpin_pkg.sv
@@ -34,6 +34,6 @@
   localparam int         ROOM_LINES             = 24;
 
   // Register block
-  localparam logic [31:0] ID_VALUE = 32'h4450_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4450_0101;
 
 endpackage
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -130,6 +130,10 @@
     return sum[16] ? 16'hFFFF : sum[15:0];
   endfunction
 
+  function automatic logic [31:0] saturating_increment(input logic [31:0] count);
+    return &count ? count : count + 32'd1;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Registers on cfg_clk
   // --------------------------------------------------------------------------
@@ -341,7 +345,7 @@
   logic [15:0] drop_count_q;
   logic [15:0] frame_count_q;
   logic [15:0] overflow_count_q [NUM_STREAMS];
-  logic [15:0] packet_count_q   [NUM_STREAMS];
+  logic [31:0] packet_count_q   [NUM_STREAMS];
 
   // A cfg_clk command is taken only in the core cycle that ends on a cfg_clk
   // rising edge, so it acts once.
@@ -425,7 +429,7 @@
         if (packet_clear_q[s] && command_strobe) begin
           packet_count_q[s] <= '0;
         end else if (packet_event[s]) begin
-          packet_count_q[s] <= saturating_add(packet_count_q[s], 2'd1);
+          packet_count_q[s] <= saturating_increment(packet_count_q[s]);
         end
       end
     end
@@ -452,7 +456,7 @@
   logic [10:0] hop_view            [4];
   logic [8:0]  length_view         [4];
   logic [15:0] overflow_count_view [4];
-  logic [15:0] packet_count_view   [4];
+  logic [31:0] packet_count_view   [4];
 
   always_comb begin
     enable_view  = '0;
@@ -533,7 +537,7 @@
         reg_read_data[15:0] = overflow_count_view[read_stream];
       end
       REG_CNT_PKT: begin
-        reg_read_data[15:0] = packet_count_view[read_stream];
+        reg_read_data = packet_count_view[read_stream];
       end
       REG_SHADOW: begin
         for (int i = 0; i < 64; i++) begin
