// Loop engine: lane sums, mean and weights, carrier loops, timing loop
//
// The errors of every valid, tagged subcarrier in S3 are summed over S4 to
// S6 (one half of the die per S5 partial sum) and averaged with the
// reciprocal R[n] of the lane count in S7 and S8. The carrier mean takes only
// the subcarriers whose pilot sequence is locked, or all while none is (the
// carrier mask), with a lane count and reciprocal of its own. We split R[n]
// into three 4-bit digits so that S7 holds three short products per sum, and S8 adds
// them with the rounding constant. S9 holds each subcarrier's weighted error
// and the timing loop, and the carrier loops take S9 into theta.
//
// The loops' gain shifts are done one stage early, in S9 for the carrier
// loops and in S8 for the timing loop, with the gains of the next cycle
// (the *_next inputs), which are the ones in force when the loop takes the
// step. This keeps the shifters out of the one-cycle recurrences and gives
// the same result.
module cpr_loop_engine
  import cpr_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  core_reset,
  input  logic [NUM_SUBCARRIERS-1:0]            column_reset,
  input  logic [NUM_SUBCARRIERS-1:0]            enable,
  input  logic [2:0]                            wc,
  input  logic [2:0]                            wo_next,
  input  logic [2:0]                            kp_next,
  input  logic [2:0]                            ki_next,
  input  logic [2:0]                            tkp_next,
  input  logic [2:0]                            tki_next,
  input  logic                                  symbol_valid,
  input  logic                                  stage3_valid,
  input  logic [NUM_SUBCARRIERS-1:0]            stage3_tag,
  input  logic [NUM_SUBCARRIERS-1:0]            stage3_acquire,
  input  logic [NUM_SUBCARRIERS-1:0]            frequency_source,
  input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_x,
  input  logic [NUM_SUBCARRIERS-1:0][10:0]      phase_error_y,
  input  logic [NUM_SUBCARRIERS-1:0][11:0]      timing_error_x,
  input  logic [NUM_SUBCARRIERS-1:0][11:0]      timing_error_y,
  output logic [NUM_SUBCARRIERS-1:0][6:0]       phasor_cos,
  output logic [NUM_SUBCARRIERS-1:0][6:0]       phasor_sin,
  output logic                                  tcorr_valid,
  output logic [15:0]                           tcorr_data
);

  localparam int S = NUM_SUBCARRIERS;
  localparam int HALF = NUM_SUBCARRIERS / 2;

  // R[n] for n = 2 * subcarriers; odd lane counts never occur
  function automatic logic [11:0] reciprocal(input logic [3:0] subcarriers);
    case (subcarriers)
      4'd1: return 12'd2048;
      4'd2: return 12'd1024;
      4'd3: return 12'd683;
      4'd4: return 12'd512;
      4'd5: return 12'd410;
      4'd6: return 12'd341;
      4'd7: return 12'd293;
      4'd8: return 12'd256;
      default: return 12'd0;
    endcase
  endfunction

  function automatic logic signed [12:0] weight(input logic signed [11:0] value,
                                                input logic [2:0] shift);
    return (shift == 3'd7) ? 13'sd0 : 13'(value >>> shift);
  endfunction

  // S4: masked per-subcarrier sums
  logic [S-1:0]       mask3;
  logic [S-1:0]       mask4;
  logic [S-1:0]       carrier_mask4;
  logic [S-1:0]       locked_mask4;
  logic [S-1:0][11:0] own4;
  logic [S-1:0][12:0] tpair4;

  assign mask3 = stage3_tag & {S{stage3_valid}};

  // The carrier mean takes the locked subcarriers, or every enabled one
  // while none is locked, so that F learns the common offset at power-up
  logic [S-1:0] locked_mask3;

  assign locked_mask3 = mask3 & ~stage3_acquire;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mask4 <= '0;
      carrier_mask4 <= '0;
      locked_mask4 <= '0;
    end else begin
      mask4 <= mask3;
      carrier_mask4 <= (|locked_mask3) ? locked_mask3 : mask3;
      locked_mask4 <= locked_mask3;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      own4[s] <= mask3[s] ? 12'($signed(phase_error_x[s])) + 12'($signed(phase_error_y[s]))
                          : 12'sd0;
      tpair4[s] <= mask3[s] ? 13'($signed(timing_error_x[s])) + 13'($signed(timing_error_y[s]))
                            : 13'sd0;
    end
  end

  // S5: partial sums of each half
  logic [S-1:0]       mask5;
  logic [S-1:0]       locked_mask5;
  logic [1:0][2:0]    count5;
  logic [1:0][2:0]    carrier_count5;
  logic [1:0][13:0]   sum_e5;
  logic [1:0][14:0]   sum_t5;
  logic [S-1:0][11:0] own5;
  logic [S-1:0][11:0] carrier_own4;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mask5 <= '0;
      locked_mask5 <= '0;
      count5[0] <= 3'd0;
      count5[1] <= 3'd0;
      carrier_count5[0] <= 3'd0;
      carrier_count5[1] <= 3'd0;
    end else begin
      mask5 <= mask4;
      locked_mask5 <= locked_mask4;
      for (int h = 0; h < 2; h++) begin
        count5[h] <= 3'(mask4[HALF*h]) + 3'(mask4[HALF*h+1])
                   + 3'(mask4[HALF*h+2]) + 3'(mask4[HALF*h+3]);
        carrier_count5[h] <= 3'(carrier_mask4[HALF*h]) + 3'(carrier_mask4[HALF*h+1])
                           + 3'(carrier_mask4[HALF*h+2]) + 3'(carrier_mask4[HALF*h+3]);
      end
    end
  end

  // The own errors of acquiring subcarriers stay in own4 for their S9 term,
  // so the carrier sum masks them at its input
  always_comb begin
    for (int s = 0; s < S; s++)
      carrier_own4[s] = carrier_mask4[s] ? own4[s] : 12'd0;
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      sum_e5[h] <= 14'($signed(carrier_own4[HALF*h])) + 14'($signed(carrier_own4[HALF*h+1]))
                 + 14'($signed(carrier_own4[HALF*h+2])) + 14'($signed(carrier_own4[HALF*h+3]));
      sum_t5[h] <= 15'($signed(tpair4[HALF*h])) + 15'($signed(tpair4[HALF*h+1]))
                 + 15'($signed(tpair4[HALF*h+2])) + 15'($signed(tpair4[HALF*h+3]));
    end
    own5 <= own4;
  end

  // S6: totals and the reciprocals of the lane counts
  logic [S-1:0]       mask6;
  logic [S-1:0]       locked_mask6;
  logic               active6;
  logic [11:0]        reciprocal5;
  logic [11:0]        carrier_reciprocal5;
  logic [9:0]         reciprocal_bits6;
  logic [9:0]         carrier_reciprocal_bits6;
  logic [11:0]        reciprocal6;
  logic [11:0]        carrier_reciprocal6;

  // Bits 1, 3 and 7 of R[n] are equal for every lane count, so one register
  // (bit 5 of the reciprocal bits) holds all three
  assign reciprocal5 = reciprocal(4'(count5[0]) + 4'(count5[1]));
  assign carrier_reciprocal5 = reciprocal(4'(carrier_count5[0]) + 4'(carrier_count5[1]));
  assign reciprocal6 = {reciprocal_bits6[9:2], reciprocal_bits6[5], reciprocal_bits6[1],
                        reciprocal_bits6[5], reciprocal_bits6[0]};
  assign carrier_reciprocal6 = {carrier_reciprocal_bits6[9:2], carrier_reciprocal_bits6[5],
                                carrier_reciprocal_bits6[1], carrier_reciprocal_bits6[5],
                                carrier_reciprocal_bits6[0]};
  logic signed [14:0] sum_e6;
  logic signed [15:0] sum_t6;
  logic [S-1:0][11:0] own6;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mask6 <= '0;
      locked_mask6 <= '0;
      active6 <= 1'b0;
      reciprocal_bits6 <= 10'd0;
      carrier_reciprocal_bits6 <= 10'd0;
    end else begin
      mask6 <= mask5;
      locked_mask6 <= locked_mask5;
      active6 <= |mask5;
      reciprocal_bits6 <= {reciprocal5[11:4], reciprocal5[2], reciprocal5[0]};
      carrier_reciprocal_bits6 <= {carrier_reciprocal5[11:4], carrier_reciprocal5[2],
                                   carrier_reciprocal5[0]};
    end
  end

  always_ff @(posedge clk) begin
    sum_e6 <= 15'($signed(sum_e5[0])) + 15'($signed(sum_e5[1]));
    sum_t6 <= 16'($signed(sum_t5[0])) + 16'($signed(sum_t5[1]));
    own6 <= own5;
  end

  // S7: products with the three digits of R[n]
  logic [S-1:0]       mask7;
  logic [S-1:0]       locked_mask7;
  logic               active7;
  logic [2:0][18:0]   product_e7;
  logic [2:0][19:0]   product_t7;
  logic [S-1:0][11:0] own7;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mask7 <= '0;
      locked_mask7 <= '0;
      active7 <= 1'b0;
    end else begin
      mask7 <= mask6;
      locked_mask7 <= locked_mask6;
      active7 <= active6;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 3; d++) begin
      product_e7[d] <= 19'(sum_e6) * 19'($signed({1'b0, carrier_reciprocal6[4*d +: 4]}));
      product_t7[d] <= 20'(sum_t6) * 20'($signed({1'b0, reciprocal6[4*d +: 4]}));
    end
    own7 <= own6;
  end

  // S8: mean and the timing loop steps from tmean
  // (p2 * 256 + p1 * 16 + p0 + 2048) >>> 12 equals
  // ((p2 <<< 4) + p1 + (p0 >>> 4) + 128) >>> 8, because the four bits dropped
  // from p0 cannot carry into bit 4.
  logic [S-1:0]       mask8;
  logic               active8;
  logic signed [11:0] mean8;
  logic [15:0]        timing_proportional8;
  logic signed [19:0] timing_integral8;
  logic [S-1:0][11:0] own8;
  logic signed [12:0] tmean;

  assign tmean = 13'(((24'($signed(product_t7[2])) <<< 4) + 24'($signed(product_t7[1]))
                      + 24'($signed(product_t7[0]) >>> 4)
                      + 24'sd128) >>> 8);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      mask8 <= '0;
      active8 <= 1'b0;
    end else begin
      mask8 <= mask7;
      active8 <= active7;
    end
  end

  always_ff @(posedge clk) begin
    mean8 <= 12'(((23'($signed(product_e7[2])) <<< 4) + 23'($signed(product_e7[1]))
                  + 23'($signed(product_e7[0]) >>> 4)
                  + 23'sd128) >>> 8);
    timing_proportional8 <= 16'(tmean) <<< tkp_next;
    timing_integral8 <= 20'(tmean) <<< tki_next;
    own8 <= own7;
  end

  // The own term's weight and the own error that the frequency step takes
  // are chosen in S8, with the weight of the next cycle, to keep the choice
  // out of the S9 adders. An acquiring subcarrier has weight shift 1 and
  // gives the frequency step no own error.
  logic [S-1:0][2:0]  own_shift8;
  logic [S-1:0][11:0] frequency_own8;

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      own_shift8[s] <= locked_mask7[s] ? wo_next : 3'd1;
      frequency_own8[s] <= locked_mask7[s] ? own7[s] : 12'd0;
    end
  end

  // S9: weighted errors of each subcarrier, as the two loop steps. An
  // acquiring subcarrier takes its own error into the phase step at the
  // weight shift 1, whatever wo is, and leaves it out of the frequency step,
  // so that its F follows the common term alone.
  logic signed [12:0] common_error;
  logic signed [12:0] error [S];
  logic signed [12:0] frequency_error [S];
  logic [S-1:0][15:0] proportional9;
  logic [S-1:0][19:0] integral9;

  assign common_error = weight(mean8, wc);

  always_comb begin
    for (int s = 0; s < S; s++) begin
      error[s] = common_error + weight($signed(own8[s]) >>> 1, own_shift8[s]);
      frequency_error[s] = common_error + weight($signed(frequency_own8[s]) >>> 1, own_shift8[s]);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < S; s++) begin
      if (core_reset || !mask8[s]) begin
        proportional9[s] <= 16'd0;
        integral9[s] <= 20'sd0;
      end else begin
        proportional9[s] <= 16'(error[s]) <<< kp_next;
        integral9[s] <= 20'(frequency_error[s]) <<< ki_next;
      end
    end
  end

  // Frequency that a newly enabled subcarrier starts from: that of the lowest
  // source subcarrier, or 0 without one
  logic [S-1:0]       source_first;
  logic [S-1:0][23:0] frequency;
  logic [23:0]        load_frequency;

  assign source_first = frequency_source & ~(frequency_source - S'(1));

  always_comb begin
    load_frequency = 24'd0;
    for (int s = 0; s < S; s++)
      load_frequency = load_frequency | (frequency[s] & {24{source_first[s]}});
  end

  // S10 and S11: carrier loops
  for (genvar s = 0; s < S; s++) begin : u_carrier_gen
    cpr_carrier_loop u_carrier_loop (
      .clk(clk),
      .core_reset(core_reset),
      .column_reset(column_reset[s]),
      .advance(symbol_valid && enable[s]),
      .proportional_step(proportional9[s]),
      .integral_step(integral9[s]),
      .load_frequency(load_frequency),
      .frequency(frequency[s]),
      .phasor_cos(phasor_cos[s]),
      .phasor_sin(phasor_sin[s])
    );
  end

  // Timing loop, beside S9
  cpr_timing_loop u_timing_loop (
    .clk(clk),
    .reset(core_reset),
    .update(active8),
    .proportional_step(timing_proportional8),
    .integral_step(timing_integral8),
    .tcorr_valid(tcorr_valid),
    .tcorr_data(tcorr_data)
  );

endmodule
