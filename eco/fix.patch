--- a/cpr_carrier_loop.sv
+++ b/cpr_carrier_loop.sv
@@ -1,5 +1,6 @@
 // One subcarrier's NCO: phase theta and frequency F in S10, phasor in S11.
-// A column reset clears theta and loads F from load_frequency.
+// A column reset clears theta and loads F from load_frequency. A follower
+// takes its frequency step from follow_frequency in place of its own F.
 module cpr_carrier_loop
   import cpr_pkg::*;
 (
@@ -10,6 +11,8 @@
   input  logic [15:0]        proportional_step,
   input  logic signed [19:0] integral_step,
   input  logic signed [23:0] load_frequency,
+  input  logic               follow,
+  input  logic signed [23:0] follow_frequency,
   output logic signed [23:0] frequency,
   output logic signed [6:0]  phasor_cos,
   output logic signed [6:0]  phasor_sin
@@ -29,13 +32,17 @@
       theta <= theta + advance_step - proportional_step;
   end
 
+  logic signed [23:0] frequency_base;
+
+  assign frequency_base = follow ? follow_frequency : frequency;
+
   always_ff @(posedge clk) begin
     if (core_reset)
       frequency <= 24'sd0;
     else if (column_reset)
       frequency <= load_frequency;
     else
-      frequency <= sat24(25'(frequency) - 25'(integral_step));
+      frequency <= sat24(25'(frequency_base) - 25'(integral_step));
   end
 
   // Phasor lookup
--- a/cpr_column.sv
+++ b/cpr_column.sv
@@ -219,8 +219,13 @@
 
   assign out_next = (exit_valid && history_full) ? {quarter_turn(line_data[31:16], turn_y), quarter_turn(line_data[15:0], turn_x)} : 32'd0;
 
+  // The lanes are 0 from the first edge of a core reset, the edge that clears
+  // sym_out_valid in the top
   always_ff @(posedge clk) begin
-    out_data <= out_next;
+    if (core_reset)
+      out_data <= 32'd0;
+    else
+      out_data <= out_next;
   end
 
 endmodule
--- a/cpr_loop_engine.sv
+++ b/cpr_loop_engine.sv
@@ -32,6 +32,8 @@
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_tag,
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_acquire,
   input  logic [NUM_SUBCARRIERS-1:0]            frequency_source,
+  input  logic [NUM_SUBCARRIERS-1:0]            follow_source,
+  input  logic [NUM_SUBCARRIERS-1:0]            follow_enable,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_x,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_y,
   input  logic [NUM_SUBCARRIERS-1:0][11:0]      timing_error_x,
@@ -318,6 +320,30 @@
       load_frequency = load_frequency | (frequency[s] & {24{source_first[s]}});
   end
 
+  // Frequency that the followers step from at the common-only weighting: that
+  // of the lowest follow source, chosen a cycle ahead. Every follower's own
+  // integral step then equals the source's, since at wo = 7 each enabled
+  // column's frequency step is the common one, so their F stay equal.
+  logic [S-1:0] follow_first;
+  logic [S-1:0] follow;
+  logic [23:0]  follow_frequency;
+
+  always_ff @(posedge clk) begin
+    if (core_reset) begin
+      follow_first <= '0;
+      follow <= '0;
+    end else begin
+      follow_first <= follow_source & ~(follow_source - S'(1));
+      follow <= follow_enable;
+    end
+  end
+
+  always_comb begin
+    follow_frequency = 24'd0;
+    for (int s = 0; s < S; s++)
+      follow_frequency = follow_frequency | (frequency[s] & {24{follow_first[s]}});
+  end
+
   // S10 and S11: carrier loops
   for (genvar s = 0; s < S; s++) begin : u_carrier_gen
     cpr_carrier_loop u_carrier_loop (
@@ -328,6 +354,8 @@
       .proportional_step(proportional9[s]),
       .integral_step(integral9[s]),
       .load_frequency(load_frequency),
+      .follow(follow[s]),
+      .follow_frequency(follow_frequency),
       .frequency(frequency[s]),
       .phasor_cos(phasor_cos[s]),
       .phasor_sin(phasor_sin[s])
--- a/cpr_ring_node.sv
+++ b/cpr_ring_node.sv
@@ -262,11 +262,23 @@
   // Core side
   //--------------------------------------------------------------------------
 
+  // core_ready is 0 through a core reset and for READY_HOLD core cycles after
+  // it, so that the ring side's synchronizer sees it low after every legal
+  // reset however short: the shortest low level is 4 + READY_HOLD core cycles,
+  // over three ring periods
+  localparam int READY_HOLD = 12;
+
+  logic [3:0] ready_hold;
+
   always_ff @(posedge core_clk) begin
-    if (core_reset)
+    if (core_reset) begin
+      ready_hold <= 4'(READY_HOLD);
       core_ready <= 1'b0;
-    else
-      core_ready <= 1'b1;
+    end else begin
+      if (ready_hold != 4'd0)
+        ready_hold <= ready_hold - 4'd1;
+      core_ready <= ready_hold == 4'd0;
+    end
   end
 
   // Configuration capture
--- a/vreden_cpr.sv
+++ b/vreden_cpr.sv
@@ -192,11 +192,29 @@
   end
 
   // Carrier and timing loops. A newly enabled subcarrier takes the frequency
-  // of a locked subcarrier that stays enabled. The pending enables stand for
-  // config_next, because a column reset happens only in the apply cycle.
+  // of a locked subcarrier that stays enabled, or while none is locked, of a
+  // subcarrier that stays enabled, so that the acquiring columns share one F.
+  // The pending enables stand for config_next, because a column reset happens
+  // only in the apply cycle.
+  logic [S-1:0] frequency_kept;
+  logic [S-1:0] frequency_kept_locked;
   logic [S-1:0] frequency_source;
 
-  assign frequency_source = config_active.enable & config_pending.enable & lock;
+  assign frequency_kept = config_active.enable & config_pending.enable;
+  assign frequency_kept_locked = frequency_kept & lock;
+  assign frequency_source = (|frequency_kept_locked) ? frequency_kept_locked : frequency_kept;
+
+  // At the common-only weighting (wo = 7) no own error enters any F, so every
+  // enabled subcarrier steps its F from the F of one of them: a locked one, or
+  // while none is locked, any. The loop engine registers the choice, made
+  // here from the configuration of the next cycle.
+  logic [S-1:0] follow_locked;
+  logic [S-1:0] follow_source;
+  logic [S-1:0] follow_enable;
+
+  assign follow_locked = config_next.enable & lock;
+  assign follow_source = (|follow_locked) ? follow_locked : config_next.enable;
+  assign follow_enable = (config_next.wo == 3'd7) ? config_next.enable : '0;
 
   cpr_loop_engine u_loop_engine (
     .clk(core_clk),
@@ -214,6 +232,8 @@
     .stage3_tag(tag3),
     .stage3_acquire(acquire),
     .frequency_source(frequency_source),
+    .follow_source(follow_source),
+    .follow_enable(follow_enable),
     .phase_error_x(phase_error_x),
     .phase_error_y(phase_error_y),
     .timing_error_x(timing_error_x),
