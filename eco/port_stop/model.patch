--- a/model/fvs_model.sv
+++ b/model/fvs_model.sv
@@ -30,6 +30,7 @@
   // register map
   localparam int REG_ID = 'h0000;
   localparam int REG_CONTROL = 'h0001;
+  localparam int REG_PORT_STOP = 'h0002;
   localparam int REG_PACE = 'h0010;
   localparam int REG_WRR = 'h0020;
   localparam int REG_STATUS_CNT = 'h0040;
@@ -48,6 +49,11 @@
   localparam int DEFICIT_MAX = 527;
   localparam int PACE_RATE_PORT = 1778;
   localparam int PACE_ONE = 65536;
+  localparam int BUCKET_CREDITS = 2;
+
+  // Credits of a newly stopped port that can still reach the link after the response of a
+  // PORT_STOP read that follows the write: the one pick the port may have in flight
+  localparam int STOP_CREDITS_AFTER_READ = 1;
 
   // reset and timing rules, in clk_fab cycles unless named in ns
   localparam int RESET_MIN_FAB_CYCLES = 128;
@@ -161,6 +167,7 @@
   // field masks of readable registers: bits the specification defines
   function automatic logic [31:0] register_mask(int address);
     if (address == REG_CONTROL) return 32'h0000_0001;
+    if (address == REG_PORT_STOP) return 32'h0000_FFFF;
     if (address >= REG_PACE && address < REG_PACE + PORTS) return 32'h0001_FFFF;
     if (address >= REG_WRR && address < REG_WRR + PORTS) return 32'h00FF_FFFF;
     if (address == REG_RX_DROP) return 32'h0000_FFFF;
@@ -169,7 +176,7 @@
   endfunction
 
   function automatic bit register_listed(int address);
-    if (address == REG_ID || address == REG_CONTROL) return 1;
+    if (address == REG_ID || address == REG_CONTROL || address == REG_PORT_STOP) return 1;
     if (address >= REG_PACE && address < REG_PACE + PORTS) return 1;
     if (address >= REG_WRR && address < REG_WRR + PORTS) return 1;
     if (address >= REG_STATUS_CNT && address <= REG_RMW_CNT) return 1;
@@ -180,6 +187,7 @@
   // Registers as seen while no pick runs. Counters and FLOW are left to the bench.
   class register_model;
     logic [31:0] control;
+    logic [15:0] port_stop;
     logic [31:0] pace[PORTS];
     logic [31:0] wrr[PORTS];
 
@@ -189,12 +197,14 @@
 
     function void clear();
       control = 32'h1;
+      port_stop = 0;
       foreach (pace[i]) pace[i] = 0;
       foreach (wrr[i]) wrr[i] = 0;
     endfunction
 
     function void write(int address, logic [31:0] data);
       if (address == REG_CONTROL) control = data & register_mask(address);
+      else if (address == REG_PORT_STOP) port_stop = data[15:0];
       else if (address >= REG_PACE && address < REG_PACE + PORTS)
         pace[address - REG_PACE] = data & register_mask(address);
       else if (address >= REG_WRR && address < REG_WRR + PORTS)
@@ -206,13 +216,52 @@
       data = 0;
       if (address == REG_ID) data = ID_VALUE;
       else if (address == REG_CONTROL) data = control;
+      else if (address == REG_PORT_STOP) data = {16'h0, port_stop};
       else if (address >= REG_PACE && address < REG_PACE + PORTS) data = pace[address - REG_PACE];
       else if (address >= REG_WRR && address < REG_WRR + PORTS) data = wrr[address - REG_WRR];
       else if (register_listed(address)) return 0;
       return 1;
     endfunction
+
+    // whether the port round robin can take the port once the port is otherwise eligible
+    function bit serves(int port);
+      return control[0] && !port_stop[port];
+    endfunction
+  endclass
+
+  // Port eligibility in the port round robin. The bucket is in units of 1/65,536 credit and is
+  // read only while the port is paced.
+  function automatic bit port_eligible(bit active, bit in_flight, bit stopped, bit paced,
+                                       longint bucket);
+    return active && !in_flight && !stopped && (!paced || bucket >= PACE_ONE);
+  endfunction
+
+  // Token bucket of a port. It fills while the port is paced, stopped or not, and stops at
+  // BUCKET_CREDITS.
+  class bucket_model;
+    longint level;
+
+    function new();
+      level = 0;
+    endfunction
+
+    function void fill(longint core_cycles, logic [31:0] pace);
+      if (!pace[16]) return;
+      level += core_cycles * pace[15:0];
+      if (level > longint'(BUCKET_CREDITS) * PACE_ONE) level = longint'(BUCKET_CREDITS) * PACE_ONE;
+    endfunction
+
+    function int stored();
+      return int'(level / PACE_ONE);
+    endfunction
   endclass
 
+  // Most credits a paced port can send in a window of core cycles that starts with the given
+  // bucket and no pick in flight
+  function automatic longint paced_credits_max(longint bucket, int rate, longint core_cycles);
+    return (bucket + longint'(rate) * core_cycles) / PACE_ONE;
+  endfunction
+
   // Receiver framing, word by word as transferred
   localparam int WORD_STATUS = 0;
   localparam int WORD_PACKET = 1;
