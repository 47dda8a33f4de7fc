--- a/cpr_carrier_loop.sv
+++ b/cpr_carrier_loop.sv
@@ -1,5 +1,6 @@
 // One subcarrier's NCO: phase theta and frequency F in S10, phasor in S11.
-// A column reset clears theta and loads F from load_frequency.
+// A column reset clears theta and loads F from load_frequency. While track is
+// set, the frequency step starts from load_frequency instead of F.
 module cpr_carrier_loop
   import cpr_pkg::*;
 (
@@ -7,6 +8,7 @@
   input  logic               core_reset,
   input  logic               column_reset,
   input  logic               advance,
+  input  logic               track,
   input  logic [15:0]        proportional_step,
   input  logic signed [19:0] integral_step,
   input  logic signed [23:0] load_frequency,
@@ -18,9 +20,11 @@
   logic [15:0] theta;
 
   // Phase and frequency update; both steps are 0 without a valid error
-  logic [15:0] advance_step;
+  logic [15:0]        advance_step;
+  logic signed [23:0] frequency_start;
 
   assign advance_step = advance ? frequency[23:8] : 16'd0;
+  assign frequency_start = track ? load_frequency : frequency;
 
   always_ff @(posedge clk) begin
     if (core_reset || column_reset)
@@ -35,7 +39,7 @@
     else if (column_reset)
       frequency <= load_frequency;
     else
-      frequency <= sat24(25'(frequency) - 25'(integral_step));
+      frequency <= sat24(25'(frequency_start) - 25'(integral_step));
   end
 
   // Phasor lookup
--- a/cpr_loop_engine.sv
+++ b/cpr_loop_engine.sv
@@ -31,7 +31,7 @@
   input  logic                                  stage3_valid,
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_tag,
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_acquire,
-  input  logic [NUM_SUBCARRIERS-1:0]            frequency_source,
+  input  logic [NUM_SUBCARRIERS-1:0]            enable_kept,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_x,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_y,
   input  logic [NUM_SUBCARRIERS-1:0][11:0]      timing_error_x,
@@ -304,13 +304,23 @@
     end
   end
 
-  // Frequency that a newly enabled subcarrier starts from: that of the lowest
-  // source subcarrier, or 0 without one
+  // Frequency sources: enabled subcarriers with a locked symbol in S7. The
+  // lowest one gives a newly enabled subcarrier its F, and an acquiring one
+  // starts its frequency step from the same F.
+  //
+  // The set comes from the S7 masks rather than the slip correctors' lock
+  // registers, because those paths have almost no setup slack. Select and
+  // data share the set, so a pending disable of the last locked subcarrier
+  // stops the load instead of loading 0.
+  logic [S-1:0]       source;
   logic [S-1:0]       source_first;
   logic [S-1:0][23:0] frequency;
   logic [23:0]        load_frequency;
+  logic [S-1:0]       track;
 
-  assign source_first = frequency_source & ~(frequency_source - S'(1));
+  assign source = enable_kept & locked_mask7;
+  assign source_first = source & ~(source - S'(1));
+  assign track = mask7 & ~locked_mask7 & {S{|source}};
 
   always_comb begin
     load_frequency = 24'd0;
@@ -325,6 +335,7 @@
       .core_reset(core_reset),
       .column_reset(column_reset[s]),
       .advance(symbol_valid && enable[s]),
+      .track(track[s]),
       .proportional_step(proportional9[s]),
       .integral_step(integral9[s]),
       .load_frequency(load_frequency),
--- a/vreden_cpr.sv
+++ b/vreden_cpr.sv
@@ -191,12 +191,13 @@
     );
   end
 
-  // Carrier and timing loops. A newly enabled subcarrier takes the frequency
-  // of a locked subcarrier that stays enabled. The pending enables stand for
-  // config_next, because a column reset happens only in the apply cycle.
-  logic [S-1:0] frequency_source;
+  // Carrier and timing loops. A newly enabled or acquiring subcarrier takes
+  // the frequency of a locked subcarrier that stays enabled. The pending
+  // enables stand for config_next, because a column reset happens only in the
+  // apply cycle, and the loop engine takes the lock from its own S7 masks.
+  logic [S-1:0] enable_kept;
 
-  assign frequency_source = config_active.enable & config_pending.enable & lock;
+  assign enable_kept = config_active.enable & config_pending.enable;
 
   cpr_loop_engine u_loop_engine (
     .clk(core_clk),
@@ -213,7 +214,7 @@
     .stage3_valid(stage3_valid),
     .stage3_tag(tag3),
     .stage3_acquire(acquire),
-    .frequency_source(frequency_source),
+    .enable_kept(enable_kept),
     .phase_error_x(phase_error_x),
     .phase_error_y(phase_error_y),
     .timing_error_x(timing_error_x),
