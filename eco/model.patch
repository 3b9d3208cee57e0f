--- a/model/dpin_model_pkg.sv
+++ b/model/dpin_model_pkg.sv
@@ -16,7 +16,8 @@
   localparam int          SLOTS_PER_WORD   = 8;
   localparam logic [7:0]  MTP_HEADER_CODE  = 8'hC5;
   localparam int          DEFAULT_LENGTH   = 252;
-  localparam int          COUNTER_MAX      = 65535;
+  localparam int          FRAME_COUNT_MAX  = 65535;
+  localparam int unsigned PACKET_COUNT_MAX = 32'hFFFF_FFFF;
   localparam logic [22:0] LANE_SEED [4]    = '{23'h1DBFBC, 23'h0607BB, 23'h1EC760, 23'h18C0DB};
 
   typedef byte unsigned byte_queue_t[$];
@@ -175,7 +176,7 @@
 
     byte unsigned  collected[$];
     dpin_packet    formed[$];
-    int            packet_count;
+    int unsigned   packet_count;
 
     function new();
       state         = STREAM_STOPPED;
@@ -410,7 +411,7 @@
       return framing_count;
     endfunction
 
-    function int packets_sent(int s);
+    function int unsigned packets_sent(int s);
       if (!valid_stream(s)) return 0;
       return streams[s].packet_count;
     endfunction
@@ -442,7 +443,7 @@
     endfunction
 
     local function void count_framing_error();
-      if (framing_count < COUNTER_MAX) framing_count++;
+      if (framing_count < FRAME_COUNT_MAX) framing_count++;
     endfunction
 
     local function void form_packet(int s, int length);
@@ -457,7 +458,7 @@
         packet.payload.push_back(streams[s].collected.pop_front());
       end
       streams[s].formed.push_back(packet);
-      if (streams[s].packet_count < COUNTER_MAX) streams[s].packet_count++;
+      if (streams[s].packet_count < PACKET_COUNT_MAX) streams[s].packet_count++;
     endfunction
 
     // Last short packet, then back to rest. An enable set during the drain
