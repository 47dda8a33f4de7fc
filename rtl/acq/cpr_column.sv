// One subcarrier column: two derotators, two detectors, the slip corrector, the
// delay line and the output lanes, on a clock gate of its own. The gate stays
// open while the subcarrier is enabled, while a tagged symbol is still in S1 to
// S3 and through every reset. The tags, the enable history and the output
// register run on the free-running clock.
module cpr_column
  import cpr_pkg::*;
#(
  // verilator lint_off UNUSEDPARAM
  parameter int SUBCARRIER = 0
  // verilator lint_on UNUSEDPARAM
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        core_reset,
  input  logic        column_reset,
  input  logic        enable,
  input  logic        in_valid,
  input  logic        in_pilot,
  input  logic [31:0] in_data,
  input  logic [6:0]  phasor_cos,
  input  logic [6:0]  phasor_sin,
  input  logic        exit_valid,
  input  logic        exit_pilot,
  output logic [10:0] phase_error_x,
  output logic [10:0] phase_error_y,
  output logic [11:0] timing_error_x,
  output logic [11:0] timing_error_y,
  output logic        acquire,
  output logic        slip_event,
  output logic        pilot_error_event,
  output logic        lock,
  output logic [31:0] out_data
);

  localparam logic [7:0] HISTORY_FULL = 8'(SYMBOL_LATENCY - 2);

  function automatic logic [15:0] quarter_turn(input logic [15:0] symbol, input logic [1:0] turn);
    logic [7:0] value_i;
    logic [7:0] value_q;
    value_i = symbol[7:0];
    value_q = symbol[15:8];
    case (turn)
      2'd0: return {value_q, value_i};
      2'd1: return {value_i, negate(value_q)};
      2'd2: return {negate(value_q), negate(value_i)};
      default: return {negate(value_i), value_q};
    endcase
  endfunction

  // Tags of the symbols in S1 to S3
  logic tag_s1;
  logic tag_s2;
  logic tag_s3;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      tag_s1 <= 1'b0;
      tag_s2 <= 1'b0;
      tag_s3 <= 1'b0;
    end else begin
      tag_s1 <= enable;
      tag_s2 <= tag_s1;
      tag_s3 <= tag_s2;
    end
  end

  // Enable history of the output lanes, full when the subcarrier has been
  // enabled in this cycle and the SYMBOL_LATENCY - 2 cycles before it
  logic [7:0] enabled_cycles;
  logic history_full;

  always_ff @(posedge clk) begin
    if (core_reset || !enable)
      enabled_cycles <= '0;
    else if (enabled_cycles != HISTORY_FULL)
      enabled_cycles <= enabled_cycles + 8'd1;
  end

  assign history_full = enable && enabled_cycles == HISTORY_FULL;

  // Column clock
  logic gated_clk;
  logic gate_enable;
  logic control_reset;

  assign gate_enable = enable || tag_s1 || tag_s2 || tag_s3 || column_reset || core_reset;
  assign control_reset = core_reset || column_reset;

  cpr_clock_gate u_clock_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // Markers in S1 and S2
  logic valid_s1;
  logic pilot_s1;
  logic valid_s2;
  logic pilot_s2;

  always_ff @(posedge gated_clk) begin
    if (control_reset) begin
      valid_s1 <= 1'b0;
      pilot_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      pilot_s2 <= 1'b0;
    end else begin
      valid_s1 <= in_valid;
      pilot_s1 <= in_valid && in_pilot;
      valid_s2 <= valid_s1;
      pilot_s2 <= pilot_s1;
    end
  end

  // Derotators, radius classes and detectors
  logic [15:0] derotated_x;
  logic [15:0] derotated_y;
  logic        diagonal_x;
  logic        diagonal_y;
  logic        acquiring;

  cpr_derotator u_derotator_x (
    .clk(gated_clk),
    .symbol(in_data[15:0]),
    .phasor_cos(phasor_cos),
    .phasor_sin(phasor_sin),
    .derotated(derotated_x)
  );

  cpr_derotator u_derotator_y (
    .clk(gated_clk),
    .symbol(in_data[31:16]),
    .phasor_cos(phasor_cos),
    .phasor_sin(phasor_sin),
    .derotated(derotated_y)
  );

  cpr_radius_class u_radius_class_x (
    .clk(gated_clk),
    .symbol(in_data[15:0]),
    .diagonal(diagonal_x)
  );

  cpr_radius_class u_radius_class_y (
    .clk(gated_clk),
    .symbol(in_data[31:16]),
    .diagonal(diagonal_y)
  );

  assign acquiring = !lock;

  cpr_detector u_detector_x (
    .clk(gated_clk),
    .reset(control_reset),
    .valid(valid_s2),
    .acquire(acquiring),
    .diagonal(diagonal_x),
    .symbol(derotated_x),
    .phase_error(phase_error_x),
    .timing_error(timing_error_x)
  );

  cpr_detector u_detector_y (
    .clk(gated_clk),
    .reset(control_reset),
    .valid(valid_s2),
    .acquire(acquiring),
    .diagonal(diagonal_y),
    .symbol(derotated_y),
    .phase_error(phase_error_y),
    .timing_error(timing_error_y)
  );

  // Slip corrector
  logic pilot_leaving;
  logic [1:0] turn_x;
  logic [1:0] turn_y;

  // A pilot at the exit belongs to this column only if the subcarrier has been
  // enabled since that pilot entered, that is, since the column's last reset.
  assign pilot_leaving = exit_valid && exit_pilot && history_full;

  cpr_slip_corrector u_slip_corrector (
    .clk(gated_clk),
    .reset(control_reset),
    .pilot(pilot_s2 && tag_s2),
    .symbol_x(derotated_x),
    .symbol_y(derotated_y),
    .pilot_leaving(pilot_leaving),
    .slip_event(slip_event),
    .pilot_error_event(pilot_error_event),
    .lock(lock),
    .turn_x(turn_x),
    .turn_y(turn_y)
  );

  // Acquisition state of the S3 errors, one register for both detectors
  always_ff @(posedge gated_clk) begin
    if (control_reset)
      acquire <= 1'b1;
    else
      acquire <= acquiring;
  end

  // Delay line
  logic [31:0] line_data;

  cpr_delay_ram u_delay_ram (
    .clk(gated_clk),
    .reset(control_reset),
    .write_data({derotated_y, derotated_x}),
    .read_data(line_data)
  );

  // Output lanes
  logic [31:0] out_next;

  assign out_next = (exit_valid && history_full) ? {quarter_turn(line_data[31:16], turn_y), quarter_turn(line_data[15:0], turn_x)} : 32'd0;

  always_ff @(posedge clk) begin
    out_data <= out_next;
  end

endmodule
