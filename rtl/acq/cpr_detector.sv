// Detector of one lane: 16QAM slicer, phase error and Mueller-Muller timing
// error. Until the subcarrier's pilot sequence is locked (acquire), the phase
// error uses only the diagonal points, with the signs of the decisions.
module cpr_detector
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        valid,
  input  logic        acquire,
  input  logic        diagonal,
  input  logic [15:0] symbol,
  output logic [10:0] phase_error,
  output logic [11:0] timing_error
);

  // A product of a symbol component and a decision (0, 1 or 3, with a sign) is
  // the sum of two addends, the component and twice the component, each
  // inverted when the product is negative. The +1 of every inversion is
  // collected in one small addend, so each error is one carry-save sum.
  function automatic logic [11:0] single_term(input logic [7:0] value, input logic nonzero, input logic invert);
    logic [11:0] term;
    term = nonzero ? {{4{value[7]}}, value} : 12'd0;
    return term ^ {12{invert}};
  endfunction

  function automatic logic [11:0] double_term(input logic [7:0] value, input logic outer, input logic invert);
    logic [11:0] term;
    term = outer ? {{3{value[7]}}, value, 1'b0} : 12'd0;
    return term ^ {12{invert}};
  endfunction

  logic [7:0] symbol_i;
  logic [7:0] symbol_q;
  logic [2:0] decision_i;
  logic [2:0] decision_q;

  assign symbol_i = symbol[7:0];
  assign symbol_q = symbol[15:8];
  assign decision_i = decide(symbol_i);
  assign decision_q = decide(symbol_q);

  // Previous valid symbol. A decision is never zero, so its bit 0 is 1 for
  // every symbol: one register (previous_valid) stands for bit 0 of both
  // previous decisions, which are zero only until the first valid symbol.
  logic [7:0] previous_i;
  logic [7:0] previous_q;
  logic       previous_valid;
  logic [2:1] previous_decision_i;
  logic [2:1] previous_decision_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_i <= '0;
      previous_q <= '0;
      previous_valid <= 1'b0;
      previous_decision_i <= '0;
      previous_decision_q <= '0;
    end else if (valid) begin
      previous_i <= symbol_i;
      previous_q <= symbol_q;
      previous_valid <= 1'b1;
      previous_decision_i <= decision_i[2:1];
      previous_decision_q <= decision_q[2:1];
    end
  end

  // Outer levels (3 or -3)
  logic outer_i;
  logic outer_q;
  logic previous_outer_i;
  logic previous_outer_q;

  assign outer_i = decision_i[2] ^ decision_i[1];
  assign outer_q = decision_q[2] ^ decision_q[1];
  assign previous_outer_i = previous_decision_i[2] ^ previous_decision_i[1];
  assign previous_outer_q = previous_decision_q[2] ^ previous_decision_q[1];

  // e = yQ dI - yI dQ in lock, yQ sign(dI) - yI sign(dQ) for a diagonal point
  // in acquisition and 0 otherwise. Acquisition zeroes the operands of the
  // double terms rather than their outer-level controls, because the controls
  // come through the slicer and the operands are ready a slicer earlier. A
  // zeroed term that is inverted is -1, and its +1 below still cancels it.
  logic phase_single;
  logic [7:0] double_q;
  logic [7:0] double_i;
  logic invert_qi;
  logic invert_iq;
  logic [10:0] phase_next;

  assign phase_single = !acquire || diagonal;
  assign double_q = acquire ? 8'd0 : symbol_q;
  assign double_i = acquire ? 8'd0 : symbol_i;
  assign invert_qi = decision_i[2];
  assign invert_iq = !decision_q[2];
  assign phase_next = 11'(single_term(symbol_q, phase_single, invert_qi)
                        + double_term(double_q, outer_i, invert_qi)
                        + single_term(symbol_i, phase_single, invert_iq)
                        + double_term(double_i, outer_q, invert_iq)
                        + {10'd0, invert_qi, 1'b0}
                        + {10'd0, invert_iq, 1'b0});

  // t = yIp dI - yI dIp + yQp dQ - yQ dQp
  logic invert_previous_i;
  logic invert_i;
  logic invert_previous_q;
  logic invert_q;
  logic [11:0] timing_next;

  assign invert_previous_i = decision_i[2];
  assign invert_i = !previous_decision_i[2];
  assign invert_previous_q = decision_q[2];
  assign invert_q = !previous_decision_q[2];
  assign timing_next = single_term(previous_i, 1'b1, invert_previous_i)
                     + double_term(previous_i, outer_i, invert_previous_i)
                     + single_term(symbol_i, previous_valid, invert_i)
                     + double_term(symbol_i, previous_outer_i, invert_i)
                     + single_term(previous_q, 1'b1, invert_previous_q)
                     + double_term(previous_q, outer_q, invert_previous_q)
                     + single_term(symbol_q, previous_valid, invert_q)
                     + double_term(symbol_q, previous_outer_q, invert_q)
                     + {10'd0, invert_previous_i, 1'b0}
                     + {10'd0, invert_i, 1'b0}
                     + {10'd0, invert_previous_q, 1'b0}
                     + {10'd0, invert_q, 1'b0};

  always_ff @(posedge clk) begin
    phase_error <= phase_next;
    timing_error <= timing_next;
  end

endmodule
