// One subcarrier's NCO: phase theta and frequency F in S10, phasor in S11.
// A column reset clears theta and loads F from load_frequency.
module cpr_carrier_loop
  import cpr_pkg::*;
(
  input  logic               clk,
  input  logic               core_reset,
  input  logic               column_reset,
  input  logic               advance,
  input  logic [15:0]        proportional_step,
  input  logic signed [19:0] integral_step,
  input  logic signed [23:0] load_frequency,
  output logic signed [23:0] frequency,
  output logic signed [6:0]  phasor_cos,
  output logic signed [6:0]  phasor_sin
);

  logic [15:0] theta;

  // Phase and frequency update; both steps are 0 without a valid error
  logic [15:0] advance_step;

  assign advance_step = advance ? frequency[23:8] : 16'd0;

  always_ff @(posedge clk) begin
    if (core_reset || column_reset)
      theta <= 16'd0;
    else
      theta <= theta + advance_step - proportional_step;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      frequency <= 24'sd0;
    else if (column_reset)
      frequency <= load_frequency;
    else
      frequency <= sat24(25'(frequency) - 25'(integral_step));
  end

  // Phasor lookup
  logic [1:0]        quadrant;
  logic [5:0]        offset;
  logic [5:0]        direct_value;
  logic [5:0]        mirror_value;
  logic signed [6:0] sin_magnitude;
  logic signed [6:0] cos_magnitude;

  assign quadrant = theta[15:14];
  assign offset = theta[13:8];

  cpr_sine_table u_direct_table (
    .index({1'b0, offset}),
    .value(direct_value)
  );

  cpr_sine_table u_mirror_table (
    .index(7'd64 - {1'b0, offset}),
    .value(mirror_value)
  );

  assign sin_magnitude = {1'b0, quadrant[0] ? mirror_value : direct_value};
  assign cos_magnitude = {1'b0, quadrant[0] ? direct_value : mirror_value};

  always_ff @(posedge clk) begin
    if (core_reset || column_reset) begin
      phasor_cos <= 7'sd63;
      phasor_sin <= 7'sd0;
    end else begin
      phasor_sin <= quadrant[1] ? -sin_magnitude : sin_magnitude;
      phasor_cos <= (quadrant[1] ^ quadrant[0]) ? -cos_magnitude : cos_magnitude;
    end
  end

endmodule
