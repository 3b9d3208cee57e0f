--- a/tb/tb_dpin_pkg.sv
+++ b/tb/tb_dpin_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_SHADOW_BASE  = 12'h100;
   localparam logic [11:0] REG_ACTIVE_BASE  = 12'h200;
 
-  localparam logic [31:0] ID_VALUE         = 32'h4450_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h4450_0101;
   localparam logic [31:0] CTRL_INGRESS_ON  = 32'h0000_0100;
 
   // Register fields
@@ -74,7 +74,8 @@
     CMD_SATURATE_INPUT,
     CMD_SATURATE_OUTPUT,
     CMD_TEST_MODE,
-    CMD_SCAN_ACCESS
+    CMD_SCAN_ACCESS,
+    CMD_PACKET_COUNT
   } command_e;
   localparam int DEFAULT_LENGTH = 252;
 
--- a/tb/tb_adapter_agent.sv
+++ b/tb/tb_adapter_agent.sv
@@ -1101,7 +1101,11 @@
   endtask
 
   // One server per channel keeps the handshake and compare code in one
-  // place. Callers queue a request and wait for its ticket.
+  // place. Callers queue a request and wait for its ticket. A caller waits
+  // on the change of the shared done count, because Verilator gives a wait
+  // on an expression with the local ticket a trigger of its own at every
+  // inlined call site, and a thousand of them made every run ten times
+  // slower.
   typedef struct {
     logic [11:0] address;
     logic [31:0] data;
@@ -1170,7 +1174,7 @@
     ticket                    = write_tickets;
     write_queue.push_back(request);
     write_tickets++;
-    wait (writes_done > ticket);
+    while (writes_done <= ticket) @(writes_done);
     response = write_results[ticket];
     write_results.delete(ticket);
   endtask
@@ -1190,7 +1194,7 @@
     ticket                    = read_tickets;
     read_queue.push_back(request);
     read_tickets++;
-    wait (reads_done > ticket);
+    while (reads_done <= ticket) @(reads_done);
     {data, response} = read_results[ticket];
     read_results.delete(ticket);
   endtask
@@ -2425,7 +2429,7 @@
     int          guard;
 
     read_register(packets_address(0), count);
-    if (count[15:0] == 16'h0) begin
+    if (count == 32'h0) begin
       fail($sformatf("%s: CNT_PKT[0] is 0 ahead of the read at the clear edge", name));
       return;
     end
@@ -2808,6 +2812,136 @@
   endtask
 
   // ==========================================================================
+  // Packet counter past 16 bits
+  // ==========================================================================
+
+  // The packetizer serves one stream at most every fourth core cycle. Six
+  // one-word packets in the 28 core cycles of an MTP at UHBR20 stay below
+  // that, and 10,922 MTPs give 65,532 packets.
+  localparam int BULK_SLOTS = 6;
+  localparam int BULK_MTPS  = 10922;
+  localparam int LAST_MTPS  = 30;
+
+  bit watch_on = 0;
+  bit watch_busy = 0;
+  int watch_stream = 0;
+  int watch_reads = 0;
+  int watch_above = 0;
+  int watch_errors = 0;
+
+  // The model runs at most three MTPs ahead of the PHY, so its count bounds
+  // a read from above with little slack.
+  task automatic paced_traffic(int mtps);
+    repeat (mtps) begin
+      while (rx_queue.size() > 16) @(negedge core_clk);
+      enqueue_traffic(1);
+    end
+    settle();
+    wait_delivered();
+  endtask
+
+  // A read of a running counter returns a value held between its request
+  // and its response. That value is at least the packets delivered before
+  // the request and at most the packets the model had formed by the
+  // response, and the counter never falls while nothing clears it.
+  task automatic watch_packet_count();
+    logic [31:0] value;
+    logic [31:0] previous;
+    longint      lower;
+    longint      upper;
+
+    watch_busy = 1;
+    previous   = '0;
+    while (watch_on) begin
+      lower = longint'(packets_received[watch_stream]);
+      read_register(packets_address(watch_stream), value);
+      upper = longint'(model.packets_sent(watch_stream));
+      watch_reads++;
+      if (value > 32'hFFFF) watch_above++;
+      if (longint'(value) < lower || longint'(value) > upper || value < previous) begin
+        watch_errors++;
+        if (watch_errors == 1) begin
+          fail($sformatf("%s: CNT_PKT[%0d] reads %0d while packets flow, expected %0d to %0d and at least %0d, further cases counted",
+                         name, watch_stream, value, lower, upper, previous));
+        end
+      end
+      if (value != previous && value >= 32'd65530 && value <= 32'd65540) begin
+        $display("BENCH NOTE %s: CNT_PKT[%0d] reads %0d while packets flow (%0d to %0d)", name, watch_stream, value, lower, upper);
+      end
+      previous = value;
+    end
+    watch_busy = 0;
+  endtask
+
+  initial begin : count_watcher
+    forever begin
+      wait (watch_on);
+      watch_packet_count();
+    end
+  end
+
+  // Every stop flushes the accumulator, so the count is exact at each one
+  task automatic stop_at_count(int s, int target);
+    stop_all($sformatf("%0d packets", target));
+    expect_register(packets_address(s), 32'(target), $sformatf("CNT_PKT[%0d] stopped at %0d", s, target));
+  endtask
+
+  // More than 65,536 packets of the smallest length on stream s alone
+  task automatic packet_count_scenario(int s);
+    int         lengths [4];
+    int         bulk [4];
+    int         single [4];
+    logic [3:0] bits;
+
+    bits       = 4'(1 << s);
+    lengths    = '{DEFAULT_LENGTH, DEFAULT_LENGTH, DEFAULT_LENGTH, DEFAULT_LENGTH};
+    bulk       = '{0, 0, 0, 0};
+    single     = '{0, 0, 0, 0};
+    lengths[s] = 4;
+    bulk[s]    = BULK_SLOTS;
+    single[s]  = 1;
+
+    // full rate to 65,532
+    bring_up(bits, lengths[0], lengths[1], lengths[2], lengths[3], bulk[0], bulk[1], bulk[2], bulk[3]);
+    watch_stream = s;
+    watch_on     = 1;
+    paced_traffic(BULK_MTPS);
+    checkpoint($sformatf("%0d packets", BULK_SLOTS * BULK_MTPS));
+
+    // one packet an MTP across the boundary
+    make_table(single[0], single[1], single[2], single[3]);
+    program_table();
+    request_load();
+    paced_traffic(65535 - BULK_SLOTS * BULK_MTPS);
+    stop_at_count(s, 65535);
+    for (int target = 65536; target <= 65537; target++) begin
+      set_enables(bits);
+      paced_traffic(1);
+      stop_at_count(s, target);
+    end
+
+    // full rate above the boundary
+    make_table(bulk[0], bulk[1], bulk[2], bulk[3]);
+    program_table();
+    request_load();
+    set_enables(bits);
+    paced_traffic(LAST_MTPS);
+    stop_at_count(s, 65537 + BULK_SLOTS * LAST_MTPS);
+    watch_on = 0;
+    wait (!watch_busy);
+    $display("BENCH NOTE %s: %0d reads of CNT_PKT[%0d] while packets flowed, %0d of them above 65535",
+             name, watch_reads, s, watch_above);
+    if (watch_errors > 1) fail($sformatf("%s: %0d reads of CNT_PKT[%0d] out of bounds", name, watch_errors, s));
+    if (watch_above == 0) fail($sformatf("%s: no read of CNT_PKT[%0d] above 65535 while packets flowed", name, s));
+
+    // any write clears the full count
+    write_register(packets_address(s), axi_random.next());
+    model.clear_packets_sent(s);
+    packets_received[s] = 0;
+    expect_register(packets_address(s), 32'h0, $sformatf("CNT_PKT[%0d] after a clear", s));
+  endtask
+
+  // ==========================================================================
   // Helper steps
   // ==========================================================================
 
@@ -2829,7 +2963,7 @@
     help_label    = label;
     ticket        = helps_posted;
     helps_posted++;
-    wait (helps_done > ticket);
+    while (helps_done <= ticket) @(helps_done);
   endtask
 
   initial begin : helper
@@ -2911,6 +3045,7 @@
         CMD_SATURATE_OUTPUT: saturate_output(command_argument0);
         CMD_TEST_MODE:       enter_test_mode();
         CMD_SCAN_ACCESS:     scan_clock_access();
+        CMD_PACKET_COUNT:    packet_count_scenario(command_argument0);
         default:             fail($sformatf("%s: unknown step %0d", name, command));
       endcase
       commands_done++;
--- a/tb/tb_dpin_pair.sv
+++ b/tb/tb_dpin_pair.sv
@@ -410,6 +410,12 @@
     both(CMD_FINISH, 0, 0, "ready_toggle");
   endtask
 
+  // Copy 0 counts on stream 0 and copy 1 on stream 2
+  task automatic run_packet_count();
+    each(CMD_PACKET_COUNT, 0, 2, "", "");
+    both(CMD_FINISH, 0, 0, "packet_count");
+  endtask
+
   // Sustained traffic with every stream or stream 0 alone enabled, and the
   // same time-slot table in both cases. The power window lies well inside
   // the traffic, and the run fails if the link falls idle before it ends.
@@ -495,6 +501,7 @@
       "errors":       run_errors();
       "ready_toggle": run_ready_toggle();
       "power":        run_power();
+      "packet_count": run_packet_count();
       default:        fail($sformatf("unknown run %s", test_name));
     endcase
 
@@ -503,9 +510,10 @@
     $finish;
   end
 
-  // Watchdog
+  // Watchdog, longer for packet_count at four core cycles a packet
   initial begin
     #(120us);
+    if (test_name == "packet_count") #(280us);
     fail("watchdog expired");
     $finish;
   end
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -10,3 +10,4 @@
 +test=ready_toggle +verilator+quiet
 +test=power +power_streams=1 +verilator+quiet
 +test=power +power_streams=4 +verilator+quiet
++test=packet_count +verilator+quiet
