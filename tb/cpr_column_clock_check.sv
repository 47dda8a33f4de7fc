// Column clock check of cpr_tb, bound to every clock gate cell of the design
package cpr_column_clock_check_pkg;
  logic [31:0] columns_bound = '0;
endpackage

// One per column gate. We take the column from the instance path because the
// same bind has to find the gates in the RTL and in the flat netlist that
// sign-off's mutants build, where only cell instances keep their names.
module cpr_column_clock_check
  import cpr_pkg::NUM_SUBCARRIERS;
(
  input logic clk,
  input logic gated_clk
);

  int     column = -1;
  longint closed_cycles = 0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 13 < path.len(); i++) begin
      if (path.substr(i, i + 12) == "u_column_gen[") begin
        column = 0;
        for (int j = i + 13; j < path.len() && path.getc(j) != "]"; j++)
          column = 10 * column + int'(path.getc(j)) - int'("0");
        break;
      end
    end
    if (column < 0 || column >= NUM_SUBCARRIERS) begin
      $display("MISMATCH no column in the clock gate path %s", path);
      cpr_tb.errors++;
      column = -1;
    end else begin
      cpr_column_clock_check_pkg::columns_bound[column] = 1'b1;
    end
  end

  // a closed gate passes no edge
  always @(posedge gated_clk) begin
    if (column >= 0 && cpr_tb.column_stopped[column]) begin
      cpr_tb.errors++;
      if (cpr_tb.errors <= cpr_tb.ReportLimit)
        $display("MISMATCH clock cycle %0d: column %0d has a gated clock edge while its gate is closed",
                 cpr_tb.core_cycle, column);
    end
  end

  // a column that is never closed leaves its clock unchecked
  always @(posedge clk) begin
    if (column >= 0 && cpr_tb.column_stopped[column])
      closed_cycles++;
    if (column >= 0 && cpr_tb.core_cycle == cpr_tb.cycles - 1 && closed_cycles == 0) begin
      $display("MISMATCH column %0d is never closed, so its clock was not checked", column);
      cpr_tb.errors++;
    end
  end

endmodule

// Every column must have its check
module cpr_column_clock_count
  import cpr_pkg::NUM_SUBCARRIERS;
;

  initial begin
    #1;
    if (cpr_column_clock_check_pkg::columns_bound != 32'((64'd1 << NUM_SUBCARRIERS) - 1)) begin
      $display("MISMATCH clock checks bound to columns %b, expected all %0d",
               cpr_column_clock_check_pkg::columns_bound, NUM_SUBCARRIERS);
      cpr_tb.errors++;
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R cpr_column_clock_check u_column_clock_check (.clk(CLK), .gated_clk(GCLK));
bind cpr_tb cpr_column_clock_count u_column_clock_count ();
