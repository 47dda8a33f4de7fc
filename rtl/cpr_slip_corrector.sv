// Cycle-slip corrector of one subcarrier. In acquisition, four hypotheses for the
// X quarter turn predict each pilot from the last seven sequence bits, and four
// correct predictions in a row fix the turn and seed the LFSR. In lock, each
// polarization takes the quarter turn that maps its sliced pilot onto the
// expected one. A decision reaches the exit turn once the previous pilot has left
// the delay line.
module cpr_slip_corrector
  import cpr_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        pilot,
  input  logic [15:0] symbol_x,
  input  logic [15:0] symbol_y,
  input  logic        pilot_leaving,
  output logic        slip_event,
  output logic        pilot_error_event,
  output logic        lock,
  output logic [1:0]  turn_x,
  output logic [1:0]  turn_y
);

  function automatic logic outer_point(input logic [15:0] symbol);
    logic signed [2:0] decision_i;
    logic signed [2:0] decision_q;
    decision_i = decide(symbol[7:0]);
    decision_q = decide(symbol[15:8]);
    return (decision_i == 3'sd3 || decision_i == -3'sd3) && (decision_q == 3'sd3 || decision_q == -3'sd3);
  endfunction

  function automatic logic [1:0] quadrant(input logic negative_i, input logic negative_q);
    return {negative_q, negative_q ^ negative_i};
  endfunction

  // Bits of the next pilot, two LFSR steps ahead, from state bits 6 to 4
  function automatic logic [1:0] next_pilot(input logic [2:0] state);
    return {state[2] ^ state[1], state[1] ^ state[0]};
  endfunction

  // Pilot slicing
  logic error_x;
  logic error_y;
  logic [1:0] quadrant_x;
  logic [1:0] quadrant_y;

  assign error_x = !outer_point(symbol_x);
  assign error_y = !outer_point(symbol_y);
  assign quadrant_x = quadrant(symbol_x[7], symbol_x[15]);
  assign quadrant_y = quadrant(symbol_y[7], symbol_y[15]);

  // Acquisition state. Hypothesis k's candidates are the X quadrants turned
  // by k, so one history of the received X quadrants serves all four: for
  // hypothesis k each 2-bit field is turned by k, and bit 6 (the low bit of
  // an older field) flips with k's low bit. The history is read only once
  // four pilots have filled it, so its reset value needs no turning.
  logic locked;
  logic [2:0] fill;
  logic [6:0] history;
  logic [3:0][1:0] run;

  // Hypotheses
  logic [3:0][1:0] candidate;
  logic [3:0] match;
  logic [3:0] found;
  logic [3:0][6:0] history_turned;
  logic [3:0][6:0] history_next;
  logic [3:0][1:0] run_next;
  logic [1:0] hypothesis;
  logic [1:0] entry_turn_y;

  for (genvar k = 0; k < 4; k++) begin : g_hypothesis
    localparam logic [1:0] TURN = 2'(k);
    assign candidate[k] = quadrant_x + TURN;
    assign history_turned[k] = {history[6] ^ TURN[0], history[5:4] + TURN,
                                history[3:2] + TURN, history[1:0] + TURN};
    assign match[k] = fill == 3'd4 && next_pilot(history_turned[k][6:4]) == candidate[k];
    assign found[k] = !error_x && match[k] && run[k] == 2'd3;
    assign history_next[k] = {history_turned[k][4:0], candidate[k]};
    assign run_next[k] = match[k] ? run[k] + 2'd1 : 2'd0;
  end

  // Lowest hypothesis first
  assign hypothesis = found[0] ? 2'd0 : found[1] ? 2'd1 : found[2] ? 2'd2 : 2'd3;

  assign entry_turn_y = error_y ? 2'd0 : quadrant_x + hypothesis - quadrant_y;

  // Lock state
  logic [6:0] lfsr;
  logic [1:0] rotation_x;
  logic [1:0] rotation_y;
  logic [3:0] window_count;
  logic [2:0] bad_count;

  logic [1:0] expected;
  logic [1:0] rotation_next_x;
  logic [1:0] rotation_next_y;
  logic slip_x;
  logic slip_y;
  logic bad_pilot;
  logic lose_lock;

  assign expected = next_pilot(lfsr[6:4]);
  assign rotation_next_x = error_x ? rotation_x : expected - quadrant_x;
  assign rotation_next_y = error_y ? rotation_y : expected - quadrant_y;
  assign slip_x = rotation_next_x != rotation_x;
  assign slip_y = rotation_next_y != rotation_y;
  assign bad_pilot = error_x || error_y || slip_x || slip_y;
  assign lose_lock = bad_pilot && bad_count == 3'd7;

  always_ff @(posedge clk) begin
    if (reset) begin
      locked <= 1'b0;
      fill <= '0;
      run <= '0;
      history <= '0;
      lfsr <= '0;
      rotation_x <= '0;
      rotation_y <= '0;
      window_count <= '0;
      bad_count <= '0;
    end else if (pilot && !locked) begin
      if (error_x) begin
        fill <= '0;
        run <= '0;
      end else if (|found) begin
        locked <= 1'b1;
        fill <= '0;
        run <= '0;
        lfsr <= history_next[hypothesis];
        rotation_x <= hypothesis;
        rotation_y <= entry_turn_y;
        window_count <= '0;
        bad_count <= '0;
      end else begin
        fill <= (fill == 3'd4) ? fill : fill + 3'd1;
        run <= run_next;
        history <= history_next[0];
      end
    end else if (pilot) begin
      lfsr <= {lfsr[4:0], expected};
      if (lose_lock) begin
        locked <= 1'b0;
        rotation_x <= '0;
        rotation_y <= '0;
        window_count <= '0;
        bad_count <= '0;
      end else begin
        rotation_x <= rotation_next_x;
        rotation_y <= rotation_next_y;
        window_count <= window_count + 4'd1;
        bad_count <= (window_count == 4'd15) ? 3'd0 : bad_count + 3'(bad_pilot);
      end
    end
  end

  // S3 decision and events
  logic decision_ready;
  logic [1:0] decision_x;
  logic [1:0] decision_y;

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_ready <= 1'b0;
      decision_x <= '0;
      decision_y <= '0;
      slip_event <= 1'b0;
      pilot_error_event <= 1'b0;
    end else begin
      decision_ready <= pilot;
      slip_event <= pilot && locked && (slip_x || slip_y);
      pilot_error_event <= pilot && (error_x || error_y);
      // The pilot that enters lock is still an acquisition pilot and decides (0, 0)
      if (pilot) begin
        decision_x <= (locked && !lose_lock) ? rotation_next_x : 2'd0;
        decision_y <= (locked && !lose_lock) ? rotation_next_y : 2'd0;
      end
    end
  end

  assign lock = locked;

  // Exit quarter turn. A decision that is ready while the previous pilot is
  // still in the line waits in the decision register itself. Two frames span
  // at least 128 cycles, so the next pilot reaches S3 only after the waiting
  // decision has been taken.
  logic pilot_in_line;
  logic decision_waiting;
  logic take_decision;

  assign take_decision = decision_ready ? (!pilot_in_line || pilot_leaving) : (pilot_leaving && decision_waiting);

  always_ff @(posedge clk) begin
    if (reset) begin
      pilot_in_line <= 1'b0;
      decision_waiting <= 1'b0;
      turn_x <= '0;
      turn_y <= '0;
    end else begin
      pilot_in_line <= decision_ready || decision_waiting || (pilot_in_line && !pilot_leaving);
      decision_waiting <= !pilot_leaving && (decision_waiting || (pilot_in_line && decision_ready));
      if (take_decision) begin
        turn_x <= decision_x;
        turn_y <= decision_y;
      end
    end
  end

endmodule
