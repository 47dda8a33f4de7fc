--- a/cpr_carrier_loop.sv
+++ b/cpr_carrier_loop.sv
@@ -1,5 +1,6 @@
 // One subcarrier's NCO: phase theta and frequency F in S10, phasor in S11.
-// A column reset clears theta and loads F from load_frequency.
+// A column reset clears theta and loads F from load_frequency. While track is
+// set, F takes track_frequency, another column's next F, instead of its own.
 module cpr_carrier_loop
   import cpr_pkg::*;
 (
@@ -7,10 +8,13 @@
   input  logic               core_reset,
   input  logic               column_reset,
   input  logic               advance,
+  input  logic               track,
+  input  logic signed [23:0] track_frequency,
   input  logic [15:0]        proportional_step,
   input  logic signed [19:0] integral_step,
   input  logic signed [23:0] load_frequency,
   output logic signed [23:0] frequency,
+  output logic signed [23:0] frequency_step,
   output logic signed [6:0]  phasor_cos,
   output logic signed [6:0]  phasor_sin
 );
@@ -29,13 +33,18 @@
       theta <= theta + advance_step - proportional_step;
   end
 
+  // The track select sits at the register input, ahead of the column reset,
+  // as in the layout. A column in its reset cycle has no symbol in S7, so it
+  // never tracks then.
+  assign frequency_step = column_reset ? load_frequency : sat24(25'(frequency) - 25'(integral_step));
+
   always_ff @(posedge clk) begin
     if (core_reset)
       frequency <= 24'sd0;
-    else if (column_reset)
-      frequency <= load_frequency;
+    else if (track)
+      frequency <= track_frequency;
     else
-      frequency <= sat24(25'(frequency) - 25'(integral_step));
+      frequency <= frequency_step;
   end
 
   // Phasor lookup
--- a/cpr_loop_engine.sv
+++ b/cpr_loop_engine.sv
@@ -32,6 +32,7 @@
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_tag,
   input  logic [NUM_SUBCARRIERS-1:0]            stage3_acquire,
   input  logic [NUM_SUBCARRIERS-1:0]            frequency_source,
+  input  logic [NUM_SUBCARRIERS-1:0]            enable_kept,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_x,
   input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_y,
   input  logic [NUM_SUBCARRIERS-1:0][11:0]      timing_error_x,
@@ -318,6 +319,43 @@
       load_frequency = load_frequency | (frequency[s] & {24{source_first[s]}});
   end
 
+  // Tracking: an acquiring subcarrier with a symbol in S7 takes the next F of
+  // the lowest subcarrier that stays enabled and has a locked symbol there.
+  // The set comes from the loop engine's own S7 masks rather than the slip
+  // correctors' lock registers, because the path through the frequency
+  // subtractor leaves no slack for them. Select and data come from the one
+  // set, so a pending disable of the last locked subcarrier stops the load
+  // instead of loading 0.
+  logic [S-1:0]       track_source;
+  logic [S-1:0]       track_first;
+  logic [S-1:0]       track;
+  logic [S-1:0][23:0] frequency_step;
+  logic [23:0]        track_frequency;
+
+  assign track_source = enable_kept & locked_mask7;
+  assign track_first = track_source & ~(track_source - S'(1));
+  assign track = mask7 & ~locked_mask7 & {S{|track_source}};
+
+  always_comb begin
+    track_frequency = 24'd0;
+    for (int s = 0; s < S; s++)
+      track_frequency = track_frequency | (frequency_step[s] & {24{track_first[s]}});
+  end
+
+  // The layout declares false paths from the enable load and the core reset
+  // through a source's next F into another column's F, and rests them on
+  // these three properties
+  for (genvar s = 0; s < S; s++) begin : g_track_check
+    enable_load_not_source: assert property (@(posedge clk) !(column_reset[s] && track_source[s]))
+      else $error("subcarrier %0d is a tracking source in its enable load", s);
+
+    enable_load_then_not_source: assert property (@(posedge clk) !($past(column_reset[s]) && track_source[s]))
+      else $error("subcarrier %0d is a tracking source in the cycle after its enable load", s);
+  end
+
+  no_track_after_reset: assert property (@(posedge clk) !($past(core_reset) && !core_reset && track != '0))
+    else $error("a subcarrier tracks in the first cycle after the core reset");
+
   // S10 and S11: carrier loops
   for (genvar s = 0; s < S; s++) begin : u_carrier_gen
     cpr_carrier_loop u_carrier_loop (
@@ -325,10 +363,13 @@
       .core_reset(core_reset),
       .column_reset(column_reset[s]),
       .advance(symbol_valid && enable[s]),
+      .track(track[s]),
+      .track_frequency(track_frequency),
       .proportional_step(proportional9[s]),
       .integral_step(integral9[s]),
       .load_frequency(load_frequency),
       .frequency(frequency[s]),
+      .frequency_step(frequency_step[s]),
       .phasor_cos(phasor_cos[s]),
       .phasor_sin(phasor_sin[s])
     );
--- a/vreden_cpr.sv
+++ b/vreden_cpr.sv
@@ -191,12 +191,15 @@
     );
   end
 
-  // Carrier and timing loops. A newly enabled subcarrier takes the frequency
-  // of a locked subcarrier that stays enabled. The pending enables stand for
-  // config_next, because a column reset happens only in the apply cycle.
+  // Carrier and timing loops. A newly enabled or acquiring subcarrier takes
+  // the frequency of a locked subcarrier that stays enabled. The pending
+  // enables stand for config_next, because a column reset happens only in
+  // the apply cycle.
+  logic [S-1:0] enable_kept;
   logic [S-1:0] frequency_source;
 
-  assign frequency_source = config_active.enable & config_pending.enable & lock;
+  assign enable_kept = config_active.enable & config_pending.enable;
+  assign frequency_source = enable_kept & lock;
 
   cpr_loop_engine u_loop_engine (
     .clk(core_clk),
@@ -214,6 +217,7 @@
     .stage3_tag(tag3),
     .stage3_acquire(acquire),
     .frequency_source(frequency_source),
+    .enable_kept(enable_kept),
     .phase_error_x(phase_error_x),
     .phase_error_y(phase_error_y),
     .timing_error_x(timing_error_x),
