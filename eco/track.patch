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
@@ -309,9 +309,18 @@
   logic [S-1:0]       source_first;
   logic [S-1:0][23:0] frequency;
   logic [23:0]        load_frequency;
+  logic [S-1:0]       track;
 
   assign source_first = frequency_source & ~(frequency_source - S'(1));
 
+  // An acquiring subcarrier with a symbol in S7 starts its frequency step
+  // from the same source's F. The select is gated by the source set itself,
+  // because a pending disable of the last locked subcarrier empties the set
+  // and load_frequency then reads 0. Acquiring is taken from the registered
+  // S7 masks, not from the slip correctors' lock registers, whose paths have
+  // almost no setup slack.
+  assign track = mask7 & ~locked_mask7 & {S{|frequency_source}};
+
   always_comb begin
     load_frequency = 24'd0;
     for (int s = 0; s < S; s++)
@@ -325,6 +334,7 @@
       .core_reset(core_reset),
       .column_reset(column_reset[s]),
       .advance(symbol_valid && enable[s]),
+      .track(track[s]),
       .proportional_step(proportional9[s]),
       .integral_step(integral9[s]),
       .load_frequency(load_frequency),
