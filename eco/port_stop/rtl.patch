--- a/rtl/fosston_vcs.sv
+++ b/rtl/fosston_vcs.sv
@@ -146,6 +146,7 @@
   logic         config_busy;
   logic         config_idle;
   logic         control_enable;
+  logic [15:0]  port_stop;
   logic [15:0]  pace_paced;
   logic [255:0] pace_rate;
   logic [383:0] wrr_weight;
@@ -200,6 +201,7 @@
     .entry_data       (entry_data),
     .busy             (config_busy),
     .control_enable   (control_enable),
+    .port_stop        (port_stop),
     .pace_paced       (pace_paced),
     .pace_rate        (pace_rate),
     .wrr_weight       (wrr_weight),
@@ -264,6 +266,7 @@
     .slot_ready       (pick_slot_ready),
     .row_active       (row_active),
     .port_ready       (port_ready),
+    .port_stop        (port_stop),
     .wrr_weight       (wrr_weight),
     .early_done_valid (early_done_valid),
     .early_done_port  (early_done_port),
--- a/rtl/fvs_class_sched.sv
+++ b/rtl/fvs_class_sched.sv
@@ -1,8 +1,8 @@
 // Port and class scheduler, the first pick stage.
-// Ports with an active class, no pick in flight and pacer credit are served round robin, and
-// at most one pick starts a cycle. In the chosen port class 7 goes first, then class 6, and
-// classes 5 to 0 share by weighted round robin, counted in picks that reach a VOQ. Every port's
-// class choice is worked out in parallel so that the port grant only steers the last mux.
+// Ports with an active class, no pick in flight, pacer credit and no stop bit are served round
+// robin, and at most one pick starts a cycle. In the chosen port class 7 goes first, then class
+// 6, and classes 5 to 0 share by weighted round robin, counted in picks that reach a VOQ. Every
+// port's class choice is worked out in parallel so that the port grant only steers the last mux.
 module fvs_class_sched (
   input  logic         clk,
   input  logic         reset,
@@ -10,6 +10,7 @@
   input  logic         slot_ready,
   input  logic [127:0] row_active,
   input  logic [15:0]  port_ready,
+  input  logic [15:0]  port_stop,
   input  logic [383:0] wrr_weight,
 
   input  logic         early_done_valid,
@@ -58,7 +59,7 @@
 
   // Port round robin
   for (genvar port = 0; port < 16; port++) begin : gen_port
-    assign eligible[port] = (row_active[8 * port +: 8] != 8'd0) & !in_flight_q[port] & port_ready[port];
+    assign eligible[port] = (row_active[8 * port +: 8] != 8'd0) & !in_flight_q[port] & port_ready[port] & !port_stop[port];
   end
 
   assign ahead = 16'hffff << pointer_q;
--- a/rtl/fvs_config.sv
+++ b/rtl/fvs_config.sv
@@ -18,6 +18,7 @@
   output logic         busy,
 
   output logic         control_enable,
+  output logic [15:0]  port_stop,
   output logic [15:0]  pace_paced,
   output logic [255:0] pace_rate,
   output logic [383:0] wrr_weight,
@@ -88,6 +89,7 @@
   logic        execute;
 
   logic        control_q;
+  logic [15:0] port_stop_q;
   logic [15:0][16:0] pace;
   logic [15:0][23:0] wrr;
   logic        register_write;
@@ -237,6 +239,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      port_stop_q <= 16'd0;
+    end else if (register_write & (command.address == 16'h0002)) begin
+      port_stop_q <= command.data[15:0];
+    end
+  end
+
   for (genvar port = 0; port < 16; port++) begin : gen_port_register
     logic        pace_clk;
     logic        wrr_clk;
@@ -281,6 +291,7 @@
   end
 
   assign control_enable = control_q;
+  assign port_stop = port_stop_q;
 
   // Packet counters. The core never saw the start of a packet that arrives with no packet open
   // (it was cut by a core reset), so only a framing verdict counts then: it is the one-word packet.
@@ -361,6 +372,8 @@
           read_data = 32'h4656_5301;
         end else if (command.address[3:0] == 4'h1) begin
           read_data = {31'd0, control_q};
+        end else if (command.address[3:0] == 4'h2) begin
+          read_data = {16'd0, port_stop_q};
         end
       end
       12'h001: read_data = {15'd0, pace[command.address[3:0]]};
