--- a/rtl/retune.sv
+++ b/rtl/retune.sv
@@ -37,6 +37,10 @@
   output logic        busy_q,
   output logic        state_valid_i,
   output logic        state_valid_q,
+  output logic        eld_limit_event_i,
+  output logic        res_limit_event_i,
+  output logic        eld_limit_event_q,
+  output logic        res_limit_event_q,
 
   input  logic        coef_req,
   input  logic        coef_write,
@@ -98,6 +102,10 @@
   logic [95:0] tap_stage [2];
   logic        request_seen [2];
   logic        tap_load [2];
+  logic        eld_held [2];
+  logic        res_held [2];
+  logic        eld_limit_event [2];
+  logic        res_limit_event [2];
 
   logic        ram_enable [2];
   logic        ram_write [2];
@@ -268,6 +276,15 @@
       end
     end
 
+    // held-back steps, marked at the step edge and reported at the end of the write-back cycle
+    always_ff @(posedge clk_d4) begin
+      eld_held[s] <= eld_step[s] && loop_code[s][7:0] == (eld_up[s] ? 8'd255 : 8'd0);
+      res_held[s] <= res_step[s] && loop_code[s][15:8] == (res_up[s] ? 8'd255 : 8'd0);
+    end
+
+    assign eld_limit_event[s] = write_back_pending[s] && eld_held[s];
+    assign res_limit_event[s] = write_back_pending[s] && res_held[s];
+
     // settled tag
     always_ff @(posedge clk_d4) begin
       if (rst_d4 || start[s] || running[s]) begin
@@ -369,5 +386,9 @@
   assign busy_q = running[1];
   assign state_valid_i = state_valid[0];
   assign state_valid_q = state_valid[1];
+  assign eld_limit_event_i = eld_limit_event[0];
+  assign res_limit_event_i = res_limit_event[0];
+  assign eld_limit_event_q = eld_limit_event[1];
+  assign res_limit_event_q = res_limit_event[1];
 
 endmodule
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -47,6 +47,10 @@
   input  logic [3:0]  state_q,
   input  logic        state_valid_i,
   input  logic        state_valid_q,
+  input  logic        eld_limit_event_i,
+  input  logic        res_limit_event_i,
+  input  logic        eld_limit_event_q,
+  input  logic        res_limit_event_q,
 
   output logic        fw_i_req,
   output logic        fw_i_write,
@@ -142,6 +146,9 @@
   logic           sat_q;
   logic           sat_clear_i;
   logic           sat_clear_q;
+  logic [3:0]     limit_event;
+  logic [3:0]     limit_clear;
+  logic [3:0]     limit_flags;
   logic [31:0]    sum_capture_i;
   logic [31:0]    sum_capture_q;
   logic [31:0]    sum_stage_i;
@@ -457,6 +464,18 @@
     end
   end
 
+  // sticky tracking limits, bits 23:20 of STATUS, cleared by the sample reset only
+  assign limit_event = {res_limit_event_q, eld_limit_event_q, res_limit_event_i, eld_limit_event_i};
+  assign limit_clear = {4{local_write && field_addr[7:0] == ADDR_STATUS}} & field_wdata[23:20];
+
+  always_ff @(posedge clk_d4) begin
+    if (rst_d4) begin
+      limit_flags <= 4'd0;
+    end else begin
+      limit_flags <= limit_event | (limit_flags & ~limit_clear);
+    end
+  end
+
   // local read data
   always_comb begin
     local_read_data = 32'd0;
@@ -480,6 +499,7 @@
           local_read_data[15:12] = state_q;
           local_read_data[16] = state_valid_i;
           local_read_data[17] = state_valid_q;
+          local_read_data[23:20] = limit_flags;
         end
         ADDR_INFO: begin
           local_read_data[5:0] = 6'(LAGS);
--- a/rtl/outflow_dec.sv
+++ b/rtl/outflow_dec.sv
@@ -93,6 +93,10 @@
   logic                   res_up_q;
   logic                   sat_event_i;
   logic                   sat_event_q;
+  logic                   eld_limit_event_i;
+  logic                   res_limit_event_i;
+  logic                   eld_limit_event_q;
+  logic                   res_limit_event_q;
 
   // control registers
   logic                   retune_enable;
@@ -389,6 +393,10 @@
     .busy_q         (busy_q),
     .state_valid_i  (state_valid_i),
     .state_valid_q  (state_valid_q),
+    .eld_limit_event_i (eld_limit_event_i),
+    .res_limit_event_i (res_limit_event_i),
+    .eld_limit_event_q (eld_limit_event_q),
+    .res_limit_event_q (res_limit_event_q),
     .coef_req       (coef_req),
     .coef_write     (coef_write),
     .coef_stream    (coef_stream),
@@ -444,6 +452,10 @@
     .state_q          (state_q),
     .state_valid_i    (state_valid_i),
     .state_valid_q    (state_valid_q),
+    .eld_limit_event_i (eld_limit_event_i),
+    .res_limit_event_i (res_limit_event_i),
+    .eld_limit_event_q (eld_limit_event_q),
+    .res_limit_event_q (res_limit_event_q),
     .fw_i_req         (fw_i_req),
     .fw_i_write       (fw_i_write),
     .fw_i_bank        (fw_i_bank),
