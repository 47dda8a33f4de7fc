// Configuration delivery after short core resets, timed from the ports
`timescale 1ps / 1ps

module reset_delivery_tb;

  localparam int Latency = 132;
  localparam int Phases = 9;
  localparam int ShortestReset = 4;
  localparam int LongestReset = 8;
  localparam int WaitCycles = 700;
  localparam int MaxReads = 65536;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         sym_in_valid = 1'b0;
  logic         sym_in_pilot = 1'b0;
  logic [255:0] sym_in_data = '0;
  logic         tcorr_valid;
  logic [15:0]  tcorr_data;
  logic         sym_out_valid;
  logic         sym_out_pilot;
  logic [255:0] sym_out_data;
  logic         fec_in_valid = 1'b0;
  logic [255:0] fec_in_data = '0;
  logic         fec_out_valid;
  logic [255:0] fec_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  vreden_cpr dut (
    .core_clk, .core_rst_n,
    .sym_in_valid, .sym_in_pilot, .sym_in_data,
    .tcorr_valid, .tcorr_data,
    .sym_out_valid, .sym_out_pilot, .sym_out_data,
    .fec_in_valid, .fec_in_data, .fec_out_valid, .fec_out_data,
    .ring_clk, .ring_rst_n,
    .ring_in_valid, .ring_in_data, .ring_out_valid, .ring_out_data,
    .scan_en, .test_mode, .scan_in, .scan_out
  );

  real    period_ns = 0.888889;
  real    half_ps;
  int     ring_offset_ps = 0;
  bit     started = 1'b0;
  int     core_cycle = 0;

  // STATUS reads, by the ring edge that takes the request
  longint read_time [MaxReads];
  logic [15:0] read_value [MaxReads];
  int     reads_taken = 0;
  int     reads_answered = 0;
  bit     write_enable = 1'b0;

  function automatic longint rising_edge_ps(int n);
    return longint'($floor((2 * n - 1) * half_ps + 0.5));
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("ring_offset_ps=%d", ring_offset_ps));
    half_ps = period_ns * 500.0;
    started = 1'b1;
    for (longint k = 1; ; k++) begin
      #(longint'($floor(k * half_ps + 0.5)) - $time);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (started);
    #(ring_offset_ps);
    forever #2000 ring_clk = ~ring_clk;
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // ring side: ENABLE written once and on demand, STATUS read in every ring cycle
  always @(posedge ring_clk) begin
    if (ring_in_valid && ring_in_data[31:30] == 2'd0 && reads_taken < MaxReads) begin
      read_time[reads_taken] = $time;
      reads_taken++;
    end
  end

  initial begin
    int r = 0;
    wait (started);
    forever begin
      @(negedge ring_clk);
      r++;
      ring_rst_n = r >= 6;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
      if (r >= 10) begin
        if (write_enable || r == 10) begin
          ring_in_valid = 1'b1;
          ring_in_data = {2'd1, 4'd2, 2'd0, 8'h01, 16'h00ff};
          write_enable = 1'b0;
        end else begin
          ring_in_valid = 1'b1;
          ring_in_data = {2'd0, 4'd2, 2'd0, 8'h06, 16'h0000};
        end
      end
      if (ring_out_valid && ring_out_data[31:30] == 2'd2 && ring_out_data[23:16] == 8'h06) begin
        read_value[reads_answered] = ring_out_data[15:0];
        reads_answered++;
      end
    end
  end

  // first output cycle after cycle m with a lane that is not 0
  task automatic wait_for_lanes(int m, output int u);
    u = -1;
    while (core_cycle < m + WaitCycles) begin
      @(negedge core_clk);
      if (core_cycle > m && sym_out_valid === 1'b1 && sym_out_data !== '0) begin
        u = core_cycle;
        return;
      end
    end
  endtask

  initial begin
    int     u;
    int     a;
    int     m;
    longint released;
    longint reset_start;
    int     first_read;
    real    held;
    real    held_min = 1.0e9;
    real    held_max = -1.0e9;
    real    idle_min = 1.0e9;
    real    idle_max = -1.0e9;
    int     lost = 0;
    wait (started);

    // traffic of pilots in every cycle, so that a delivered set applies at once
    @(negedge core_clk);
    sym_in_valid = 1'b1;
    sym_in_pilot = 1'b1;
    sym_in_data = {16{16'h3020}};
    while (core_cycle < 60)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_for_lanes(60, u);
    if (u < 0) begin
      $display("DELIVERY FAIL: ENABLE never delivered after power-up");
      $finish;
    end

    for (int length = ShortestReset; length <= LongestReset; length++) begin
      for (int phase = 0; phase < Phases; phase++) begin
        repeat (40) @(negedge core_clk);
        while (core_cycle % Phases != phase)
          @(negedge core_clk);
        a = core_cycle;
        reset_start = $time;
        first_read = reads_taken;
        core_rst_n = 1'b0;
        repeat (length) @(negedge core_clk);
        core_rst_n = 1'b1;
        m = core_cycle;
        released = $time;
        wait_for_lanes(m, u);
        repeat (200) @(negedge core_clk);
        if (u < 0) begin
          lost++;
          $display("RESET length %0d phase %0d offset %0d: cycle %0d, set never delivered", length, phase,
                   ring_offset_ps, a);
          write_enable = 1'b1;
          wait_for_lanes(core_cycle, u);
          continue;
        end
        held = real'(rising_edge_ps(u - Latency) - released) / 4000.0;
        begin
          int  busy_last;
          int  ready_first;
          int  ready_last;
          real idle;
          real low_from;
          real low_to;
          busy_last = -1;
          ready_first = -1;
          ready_last = -1;
          for (int k = first_read; k < reads_answered; k++) begin
            if (read_value[k][2])
              busy_last = k;
            if (!read_value[k][0]) begin
              if (ready_first < 0)
                ready_first = k;
              ready_last = k;
            end
          end
          if (busy_last < 0 || busy_last + 1 >= reads_answered || ready_first < 0) begin
            lost++;
            $display("RESET length %0d phase %0d offset %0d: cycle %0d, STATUS shows no transfer or no reset",
                     length, phase, ring_offset_ps, a);
            continue;
          end
          idle = real'(read_time[busy_last + 1] - released) / 4000.0;
          low_from = real'(read_time[ready_first] - reset_start) / 4000.0;
          low_to = real'(read_time[ready_last] - reset_start) / 4000.0;
          $display("RESET length %0d phase %0d offset %0d: cycle %0d, held %0.2f, STATUS bit 2 low %0.2f, bit 0 low from %0.2f to %0.2f ring cycles",
                   length, phase, ring_offset_ps, a, held, idle, low_from, low_to);
          if (held < held_min) held_min = held;
          if (held > held_max) held_max = held;
          if (idle < idle_min) idle_min = idle;
          if (idle > idle_max) idle_max = idle;
        end
      end
    end
    $display("DELIVERY held %0.2f %0.2f idle %0.2f %0.2f lost %0d", held_min, held_max, idle_min, idle_max,
             lost);
    $finish;
  end

endmodule
