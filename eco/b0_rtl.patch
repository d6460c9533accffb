diff --git a/rtl/nse_config_cdc.v b/rtl/nse_config_cdc.v
index 00a19e9..932fd11 100644
--- a/rtl/nse_config_cdc.v
+++ b/rtl/nse_config_cdc.v
@@ -4,7 +4,9 @@ module nse_config_cdc (
     input  [8:0] window_lo,
     input  [8:0] window_hi,
     input  [3:0] restart_cap,
-    input  [1:0] clear_set,
+    input        late_select,
+    input        late_written,
+    input  [2:0] clear_set,
     input        word_written,
     output       write_pending,
 
@@ -14,8 +16,11 @@ module nse_config_cdc (
     output [8:0] cfg_window_hi,
     output [3:0] cfg_restart_cap,
     output       cfg_received,
+    output       cfg_late_select,
+    output       cfg_late_written,
     output       clear_bound,
-    output       clear_overflow
+    output       clear_overflow,
+    output       clear_cap
 );
 
     localparam [31:0] DEFAULT_WORD = 32'h0030_883C;
@@ -31,7 +36,7 @@ module nse_config_cdc (
     // holding register is reloaded, so that a core capture of a cut request still
     // sees a stable word
     reg  [7:0] settle;
-    reg  [1:0] clears_waiting;
+    reg  [2:0] clears_waiting;
     reg        writes_waiting;
     reg        writes_sent;
 
@@ -58,19 +63,19 @@ module nse_config_cdc (
     always @(posedge clk_fabric) begin
         if (rst_fabric) begin
             request <= 1'b0;
-            clears_waiting <= 2'b00;
+            clears_waiting <= 3'b000;
         end else begin
             if (round_done)
                 request <= 1'b0;
             else if (load_hold)
                 request <= 1'b1;
-            clears_waiting <= (load_hold ? 2'b00 : clears_waiting) | clear_set;
+            clears_waiting <= (load_hold ? 3'b000 : clears_waiting) | clear_set;
         end
     end
 
     always @(posedge clk_fabric) begin
         if (load_hold)
-            hold <= {5'd0, 1'b0, clears_waiting, 2'b00, restart_cap, window_hi, window_lo};
+            hold <= {4'd0, late_written, clears_waiting, 1'b0, late_select, restart_cap, window_hi, window_lo};
     end
 
     // a write is pending until a round loaded after it has been acknowledged
@@ -127,7 +132,13 @@ module nse_config_cdc (
     assign cfg_window_hi = word[17:9];
     assign cfg_restart_cap = word[21:18];
     assign cfg_received = received;
+    // bit 22 as the word takes it at this edge, so that the dispatch can take the
+    // first copy since a core reset in the same cycle as the word
+    assign cfg_late_select = rst_core ? DEFAULT_WORD[22] : capture ? hold[22] : word[22];
+    // bit 27: the word's bit 22 comes from a CONFIG write since the fabric reset
+    assign cfg_late_written = rst_core ? DEFAULT_WORD[27] : capture ? hold[27] : word[27];
     assign clear_bound = captured && word[24];
     assign clear_overflow = captured && word[25];
+    assign clear_cap = captured && word[26];
 
 endmodule
diff --git a/rtl/nse_dispatch.v b/rtl/nse_dispatch.v
index 8e67ae2..e70d46b 100644
--- a/rtl/nse_dispatch.v
+++ b/rtl/nse_dispatch.v
@@ -11,6 +11,8 @@ module nse_dispatch #(
     input  [79:0]                query_data,
     input                        load_valid,
     input                        config_received,
+    input                        late_select,
+    input                        late_written,
     input  [NUM_LANES*8-1:0]     ctx_done,
 
     output reg                   query_ready,
@@ -41,19 +43,38 @@ module nse_dispatch #(
     reg  [CONTEXTS-1:0] busy_q;
     reg  [CONTEXTS-1:0] choice;
 
-    // B0 moves the threshold to 2 by rewiring the tie cells on these inputs
+    // the threshold's tie cells are rewired to 2 in metal
     (* keep *) reg [5:0] threshold;
 
     always @(posedge clk) begin
-        threshold <= 6'd1;
+        threshold <= 6'd2;
+    end
+
+    // acceptance rule, changed only while loading from a word that a CONFIG write
+    // has made since the fabric reset, or up to the first configuration
+    // copy since the core reset, when no query can be taken under either rule. the
+    // second case covers a load that ends before that copy arrives, and takes bit
+    // 22 in the same cycle as the word. a fabric reset alone leaves the rule as it
+    // is. both registers settle to 0 during a core reset through the reset of
+    // state, word and query_ready_seen.
+    reg late_accept;
+    reg query_ready_late;
+
+    always @(posedge clk) begin
+        if ((state == LOADING && late_written) || !config_received)
+            late_accept <= late_select;
+        query_ready_late <= query_ready_seen;
     end
 
     // transfers at the ports in this cycle
-    wire query_take = port_query_valid && query_ready;
+    // with late acceptance the source samples ready one cycle late
+    wire ready_sampled = late_accept ? query_ready_seen : query_ready;
+    wire query_take = port_query_valid && ready_sampled;
     wire last_take = port_load_valid && port_load_last && load_ready;
 
     // the same transfers one cycle later, with their registered beats
-    wire query_accept = query_valid && query_ready_seen;
+    wire ready_sampled_seen = late_accept ? query_ready_late : query_ready_seen;
+    wire query_accept = query_valid && ready_sampled_seen;
 
     assign load_accept = load_valid && load_ready_seen;
 
@@ -69,8 +90,9 @@ module nse_dispatch #(
 
     // stream owner
     // a query taken in this cycle or the one before is not yet in busy_q, so draining
-    // also needs query_ready low in both
-    wire drained = !query_ready && !query_ready_seen && busy_q == {CONTEXTS{1'b0}};
+    // also needs query_ready low in both, and in the cycle before with late acceptance
+    wire late_pending = late_accept && query_ready_late;
+    wire drained = !query_ready && !query_ready_seen && !late_pending && busy_q == {CONTEXTS{1'b0}};
 
     always @(*) begin
         state_next = state;
diff --git a/rtl/nse_engine.v b/rtl/nse_engine.v
index 04cfc94..805aa00 100644
--- a/rtl/nse_engine.v
+++ b/rtl/nse_engine.v
@@ -82,7 +82,9 @@ module nse_engine #(
     wire [8:0]   fabric_window_lo;
     wire [8:0]   fabric_window_hi;
     wire [3:0]   fabric_restart_cap;
-    wire [1:0]   clear_set;
+    wire         fabric_late_select;
+    wire         fabric_late_written;
+    wire [2:0]   clear_set;
     wire         word_written;
     wire         write_pending;
     wire         snapshot_start;
@@ -94,8 +96,11 @@ module nse_engine #(
     wire [8:0]   cfg_window_hi;
     wire [3:0]   cfg_restart_cap;
     wire         cfg_received;
+    wire         cfg_late_select;
+    wire         cfg_late_written;
     wire         clear_bound;
     wire         clear_overflow;
+    wire         clear_cap;
     wire [31:0]  status_word;
     wire [255:0] counters;
     wire         carry_pending;
@@ -116,6 +121,8 @@ module nse_engine #(
         .window_lo      (fabric_window_lo),
         .window_hi      (fabric_window_hi),
         .restart_cap    (fabric_restart_cap),
+        .late_select    (fabric_late_select),
+        .late_written   (fabric_late_written),
         .clear_set      (clear_set),
         .word_written   (word_written),
         .write_pending  (write_pending),
@@ -131,6 +138,8 @@ module nse_engine #(
         .window_lo       (fabric_window_lo),
         .window_hi       (fabric_window_hi),
         .restart_cap     (fabric_restart_cap),
+        .late_select     (fabric_late_select),
+        .late_written    (fabric_late_written),
         .clear_set       (clear_set),
         .word_written    (word_written),
         .write_pending   (write_pending),
@@ -140,8 +149,11 @@ module nse_engine #(
         .cfg_window_hi   (cfg_window_hi),
         .cfg_restart_cap (cfg_restart_cap),
         .cfg_received    (cfg_received),
+        .cfg_late_select (cfg_late_select),
+        .cfg_late_written (cfg_late_written),
         .clear_bound     (clear_bound),
-        .clear_overflow  (clear_overflow)
+        .clear_overflow  (clear_overflow),
+        .clear_cap       (clear_cap)
     );
 
     nse_snapshot_cdc u_snapshot_cdc (
@@ -179,6 +191,8 @@ module nse_engine #(
         .query_data       (query_data_q),
         .load_valid       (load_valid_q),
         .config_received  (cfg_received),
+        .late_select      (cfg_late_select),
+        .late_written     (cfg_late_written),
         .ctx_done         (ctx_done),
         .query_ready      (query_ready),
         .load_ready       (load_ready),
@@ -412,8 +426,10 @@ module nse_engine #(
         .rst             (rst_core),
         .error_bound     (|ev_error_bound),
         .error_overflow  (|ev_error_overflow),
+        .cap_event       (|ev_cap),
         .clear_bound     (clear_bound),
         .clear_overflow  (clear_overflow),
+        .clear_cap       (clear_cap),
         .tree_loaded     (tree_loaded),
         .loading         (loading),
         .busy            (busy),
diff --git a/rtl/nse_regport.v b/rtl/nse_regport.v
index 9cad01c..187a694 100644
--- a/rtl/nse_regport.v
+++ b/rtl/nse_regport.v
@@ -20,7 +20,9 @@ module nse_regport (
     output reg [8:0]   window_lo,
     output reg [8:0]   window_hi,
     output reg [3:0]   restart_cap,
-    output     [1:0]   clear_set,
+    output reg         late_select,
+    output reg         late_written,
+    output     [2:0]   clear_set,
     output             word_written,
     input              write_pending,
 
@@ -72,25 +74,29 @@ module nse_regport (
             window_lo <= 9'd60;
             window_hi <= 9'd68;
             restart_cap <= 4'd12;
+            late_select <= 1'b0;
+            late_written <= 1'b0;
         end else if (write_config) begin
             window_lo <= ahb_hwdata[8:0];
             window_hi <= ahb_hwdata[17:9];
             restart_cap <= ahb_hwdata[21:18];
+            late_select <= ahb_hwdata[22];
+            late_written <= 1'b1;
         end
     end
 
-    assign clear_set = write_status ? ahb_hwdata[1:0] : 2'b00;
+    assign clear_set = write_status ? ahb_hwdata[2:0] : 3'b000;
     assign word_written = write_config || write_status;
 
     // read data, decoded in the address phase
     // a read right behind a configuration write takes the new value from the write data
-    wire [21:0] config_value = write_config ? ahb_hwdata[21:0] : {restart_cap, window_hi, window_lo};
+    wire [22:0] config_value = write_config ? ahb_hwdata[22:0] : {late_select, restart_cap, window_hi, window_lo};
     reg  [31:0] read_value;
 
     always @(*) begin
         case (address_word)
             ADDRESS_ID: read_value = ID_VALUE;
-            ADDRESS_CONFIG: read_value = {10'd0, config_value};
+            ADDRESS_CONFIG: read_value = {9'd0, config_value};
             10'h004: read_value = counter_copy[31:0];
             10'h005: read_value = counter_copy[63:32];
             10'h006: read_value = counter_copy[95:64];
diff --git a/rtl/nse_status.v b/rtl/nse_status.v
index d3a9b14..d891f0f 100644
--- a/rtl/nse_status.v
+++ b/rtl/nse_status.v
@@ -3,8 +3,10 @@ module nse_status (
     input         rst,
     input         error_bound,
     input         error_overflow,
+    input         cap_event,
     input         clear_bound,
     input         clear_overflow,
+    input         clear_cap,
     input         tree_loaded,
     input         loading,
     input         busy,
@@ -27,16 +29,22 @@ module nse_status (
         end
     end
 
-    // spare bits for a metal change, inputs tied low
+    // spare bits for a metal change; the first holds the cap sticky bit
     (* keep *) reg [1:0]  spare_low;
     (* keep *) reg [17:0] spare_high;
 
+    wire sticky_cap = spare_low[0];
+
     always @(posedge clk) begin
-        spare_low <= 2'd0;
+        if (rst)
+            spare_low[0] <= 1'b0;
+        else
+            spare_low[0] <= cap_event || (sticky_cap && !clear_cap);
+        spare_low[1] <= 1'b0;
         spare_high <= 18'd0;
     end
 
     assign status_word = {spare_high, free_count, config_received, busy, loading, tree_loaded,
-                          spare_low, sticky_overflow, sticky_bound};
+                          spare_low[1], sticky_cap, sticky_overflow, sticky_bound};
 
 endmodule
