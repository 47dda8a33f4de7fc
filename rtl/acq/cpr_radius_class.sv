// Radius class of one lane's S0 symbol for the acquisition detector, held in S1 and S2
module cpr_radius_class (
  input  logic        clk,
  input  logic [15:0] symbol,
  output logic        diagonal
);

  // Squared radius bounds. A symbol with I*I + Q*Q below the inner bound or
  // at or above the outer one is taken as a diagonal point.
  localparam int RADIUS_INNER = 1344;
  localparam int RADIUS_OUTER = 3520;

  // Squaring in S0 would be deeper than the derotator's products, so we
  // compare |Q| with the smallest |Q| at which I*I + Q*Q reaches each bound,
  // looked up by I in tables built from the bounds. An entry of 129 means
  // that no |Q| reaches the bound.
  function automatic logic [2047:0] reach_table(input int bound);
    logic [2047:0] table_value;
    int magnitude;
    int reach;
    for (int value = 0; value < 256; value++) begin
      magnitude = (value < 128) ? value : 256 - value;
      reach = 0;
      while (reach < 129 && magnitude * magnitude + reach * reach < bound)
        reach++;
      table_value[8 * value +: 8] = 8'(reach);
    end
    return table_value;
  endfunction

  localparam logic [2047:0] INNER_REACH = reach_table(RADIUS_INNER);
  localparam logic [2047:0] OUTER_REACH = reach_table(RADIUS_OUTER);

  logic [7:0] symbol_i;
  logic [7:0] symbol_q;
  logic [7:0] magnitude_q;
  logic [7:0] inner_reach;
  logic [7:0] outer_reach;

  assign symbol_i = symbol[7:0];
  assign symbol_q = symbol[15:8];
  assign magnitude_q = symbol_q[7] ? 8'(-symbol_q) : symbol_q;
  assign inner_reach = INNER_REACH[8 * symbol_i +: 8];
  assign outer_reach = OUTER_REACH[8 * symbol_i +: 8];

  // S1 and S2 flags. Like the derotator's products they are data, read only
  // beside a valid symbol, so they have no reset.
  logic diagonal_s1;

  always_ff @(posedge clk) begin
    diagonal_s1 <= magnitude_q < inner_reach || magnitude_q >= outer_reach;
    diagonal <= diagonal_s1;
  end

endmodule
