// Top-level testbench of vreden_cpr, replaying the cases that model/scenarios.py writes
`timescale 1ps / 1ps

module cpr_tb;

  localparam int MaxCycles = 131072;
  localparam int MaxRingCycles = 32768;
  localparam int MaxReference = 64;
  localparam int MaxGateChanges = 64;
  localparam int MaxAcquisitions = 4;
  localparam int Latency = 132;
  localparam int ReportLimit = 20;

  // ports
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

  // case files
  logic [515:0] stimulus [MaxCycles];
  logic [299:0] expected [MaxCycles];
  logic [111:0] ring_case [MaxRingCycles];
  logic [255:0] reference [MaxReference];
  logic [31:0]  gate_case [MaxGateChanges];

  // A run replays one case, or several one after the other from +test=A,B
  string tests [$];
  string test_name = "workload";
  int    case_index = 0;
  longint case_start_ps = 0;
  longint watchdog_ps = 0;
  real   period_ns = 0.888889;
  int    cycles = 0;
  int    ring_cycles = 0;
  int    throughput_first = -1;
  int    throughput_last = -1;
  int    step_input_cycle = -1;
  int    reference_first = -1;
  int    reference_count = 0;
  int    gate_changes = 0;
  bit    loaded = 1'b0;
  bit    core_done = 1'b0;
  bit    ring_done = 1'b0;

  int    errors = 0;
  int    case_errors = 0;
  int    report_limit = ReportLimit;
  int    valid_outputs = 0;
  int    departure = -1;

  // Lanes that are not 0 while sym_out_valid is 0, checked in every cycle
  // from the seventh on where a case's .info asks for it
  bit    quiet_lanes = 1'b0;

  // Acquisitions timed from the ports: the pilots driven since the enabling
  // pilot, counted at the first LOCK read response up to the acquisition's
  // end cycle that shows each lock
  int    acquisitions = 0;
  int    acquisition_columns_given = 0;
  int    acquisition_ends_given = 0;
  int    acquisition_enable [MaxAcquisitions];
  int    acquisition_columns [MaxAcquisitions];
  int    acquisition_end [MaxAcquisitions];
  int    acquisition_pilots [MaxAcquisitions][8];
  int    acquisition_next = 0;
  int    acquisition = -1;
  int    pilots_since_enable = 0;

  // Columns whose clock gate the specification has closed in the current core
  // cycle. No port shows them; tb/cpr_column_clock_check.sv checks them.
  int         core_cycle = 0;
  int         gate_next = 0;
  logic [7:0] column_stopped = '0;

  function automatic void mismatch(string where, int cycle, string what, logic [255:0] want,
                                   logic [255:0] got);
    errors++;
    if (errors <= report_limit)
      $display("MISMATCH %s cycle %0d %s: expected %h, got %h", where, cycle, what, want, got);
  endfunction

  task automatic clear_case();
    cycles = 0;
    ring_cycles = 0;
    throughput_first = -1;
    throughput_last = -1;
    step_input_cycle = -1;
    reference_first = -1;
    reference_count = 0;
    gate_changes = 0;
    quiet_lanes = 1'b0;
    acquisitions = 0;
    acquisition_columns_given = 0;
    acquisition_ends_given = 0;
    acquisition_next = 0;
    acquisition = -1;
    pilots_since_enable = 0;
    gate_next = 0;
    column_stopped = '0;
    valid_outputs = 0;
    departure = -1;
    core_done = 1'b0;
    ring_done = 1'b0;
  endtask

  task automatic read_info(string path);
    int    fd;
    string line;
    string key;
    int    value;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("BENCH FAIL: cannot open %s", path);
      $finish;
    end
    void'($fgets(line, fd));
    while ($fscanf(fd, "%s %d\n", key, value) == 2) begin
      case (key)
        "cycles":           cycles = value;
        "ring_cycles":      ring_cycles = value;
        "throughput_first": throughput_first = value;
        "throughput_last":  throughput_last = value;
        "step_input_cycle": step_input_cycle = value;
        "reference_first":  reference_first = value;
        "reference_count":  reference_count = value;
        "gate_changes":     gate_changes = value;
        "quiet_lanes":      quiet_lanes = value != 0;
        "acquisition_enable": begin
          if (acquisitions < MaxAcquisitions)
            acquisition_enable[acquisitions] = value;
          acquisitions++;
        end
        "acquisition_columns": begin
          if (acquisition_columns_given < MaxAcquisitions)
            acquisition_columns[acquisition_columns_given] = value;
          acquisition_columns_given++;
        end
        "acquisition_end": begin
          if (acquisition_ends_given < MaxAcquisitions)
            acquisition_end[acquisition_ends_given] = value;
          acquisition_ends_given++;
        end
        default: ;
      endcase
    end
    $fclose(fd);
    if (cycles < 2 || cycles > MaxCycles || ring_cycles < 2 || ring_cycles > MaxRingCycles
        || reference_count > MaxReference || gate_changes < 1 || gate_changes > MaxGateChanges
        || acquisitions > MaxAcquisitions || acquisition_columns_given != acquisitions
        || acquisition_ends_given != acquisitions) begin
      $display("BENCH FAIL: %s gives %0d core and %0d ring cycles, %0d gate changes, %0d acquisitions",
               path, cycles, ring_cycles, gate_changes, acquisitions);
      $finish;
    end
    for (int k = 0; k < MaxAcquisitions; k++)
      for (int s = 0; s < 8; s++)
        acquisition_pilots[k][s] = -1;
  endtask

  task automatic load_case(string name);
    string base;
    test_name = name;
    clear_case();
    base = {"tests/cases/", test_name};
    read_info({base, ".info"});
    $readmemh({base, ".stim.hex"}, stimulus, 0, cycles - 1);
    $readmemh({base, ".expect.hex"}, expected, 0, cycles - 1);
    $readmemh({base, ".ring.hex"}, ring_case, 0, ring_cycles - 1);
    if (reference_count > 0)
      $readmemh({base, ".reference.hex"}, reference, 0, reference_count - 1);
    $readmemh({base, ".gates.hex"}, gate_case, 0, gate_changes - 1);
    $display("run %s: %0d core cycles of %0.6f ns, %0d ring cycles", test_name, cycles,
             period_ns, ring_cycles);
  endtask

  function automatic void split_tests(string list);
    int first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  // clocks, the core edges rounded to the ps from the plusarg period
  initial begin
    real half_ps;
    wait (loaded);
    half_ps = period_ns * 500.0;
    for (longint k = 1; ; k++) begin
      #(longint'($floor(k * half_ps + 0.5)) - $time);
      core_clk = ~core_clk;
    end
  end

  initial begin
    wait (loaded);
    forever #2000 ring_clk = ~ring_clk;
  end

  // watchdog, moved on at the start of every case
  initial begin
    wait (loaded);
    while ($time < watchdog_ps)
      #(watchdog_ps - $time);
    $display("BENCH FAIL: watchdog expired");
    $finish;
  end

  // core side: outputs of cycle n are checked and inputs of cycle n driven at its falling edge
  task automatic drive_core(int n);
    logic [515:0] word;
    word = stimulus[n];
    core_rst_n   = word[0];
    sym_in_valid = word[1];
    sym_in_pilot = word[2];
    fec_in_valid = word[3];
    sym_in_data  = word[259:4];
    fec_in_data  = word[515:260];
  endtask

  task automatic check_core(int n);
    logic [299:0] word;
    logic [11:0]  flags;
    logic [15:0]  lane_check;
    logic [255:0] want;
    logic [255:0] fec_want;
    word       = expected[n];
    flags      = word[11:0];
    lane_check = word[43:28];
    want       = word[299:44];
    if (flags[4]) begin
      if (sym_out_valid !== flags[0])
        mismatch("core", n, "sym_out_valid", 256'(flags[0]), 256'(sym_out_valid));
      if (sym_out_pilot !== flags[1])
        mismatch("core", n, "sym_out_pilot", 256'(flags[1]), 256'(sym_out_pilot));
      for (int lane = 0; lane < 16; lane++)
        if (lane_check[lane] && sym_out_data[16*lane +: 16] !== want[16*lane +: 16])
          mismatch("core", n, $sformatf("sym_out_data lane %0d", lane),
                   256'(want[16*lane +: 16]), 256'(sym_out_data[16*lane +: 16]));
    end
    if (flags[5] && tcorr_valid !== flags[2])
      mismatch("core", n, "tcorr_valid", 256'(flags[2]), 256'(tcorr_valid));
    if (flags[6] && tcorr_data !== word[27:12])
      mismatch("core", n, "tcorr_data", 256'(word[27:12]), 256'(tcorr_data));
    if (flags[7] && fec_out_valid !== flags[3])
      mismatch("core", n, "fec_out_valid", 256'(flags[3]), 256'(fec_out_valid));
    if (flags[8]) begin
      fec_want = stimulus[n - 2][515:260];
      if (fec_out_data !== fec_want)
        mismatch("core", n, "fec_out_data", fec_want, fec_out_data);
    end
    if (quiet_lanes && n >= 6 && sym_out_valid === 1'b0 && sym_out_data !== '0)
      mismatch("core", n, "sym_out_data while sym_out_valid is 0", '0, sym_out_data);
  endtask

  task automatic measure(int n);
    logic [15:0]  lane_check;
    logic [255:0] frozen;
    if (n >= throughput_first && n <= throughput_last && sym_out_valid === 1'b1)
      valid_outputs++;
    if (departure < 0 && reference_count > 0 && n >= reference_first
        && n < reference_first + reference_count && sym_out_valid === 1'b1) begin
      lane_check = expected[n][43:28];
      frozen = reference[n - reference_first];
      for (int lane = 0; lane < 16; lane++)
        if (lane_check[lane] && sym_out_data[16*lane +: 16] !== frozen[16*lane +: 16])
          departure = n - Latency - step_input_cycle;
    end
  endtask

  task automatic count_pilots(int n);
    if (acquisition >= 0 && n == acquisition_end[acquisition])
      acquisition = -1;
    if (acquisition_next < acquisitions && n == acquisition_enable[acquisition_next]) begin
      acquisition = acquisition_next++;
      pilots_since_enable = 0;
    end else if (acquisition >= 0 && stimulus[n][2:1] == 2'b11) begin
      pilots_since_enable++;
    end
  endtask

  task automatic follow_gates(int n);
    core_cycle = n;
    while (gate_next < gate_changes && int'(gate_case[gate_next][31:8]) <= n) begin
      column_stopped = gate_case[gate_next][7:0];
      gate_next++;
    end
  endtask

  // A later case starts on a core falling edge that meets a ring falling
  // edge, as at time 0 (nine core cycles are two ring cycles)
  initial begin
    int own_case;
    wait (loaded);
    forever begin
      own_case = case_index;
      while ($time < case_start_ps)
        @(negedge core_clk);
      drive_core(0);
      count_pilots(0);
      follow_gates(0);
      for (int n = 1; n < cycles; n++) begin
        @(negedge core_clk);
        check_core(n);
        measure(n);
        drive_core(n);
        count_pilots(n);
        follow_gates(n);
      end
      @(negedge core_clk);
      core_done = 1'b1;
      wait (case_index != own_case);
    end
  end

  // ring side, the same scheme on the ring clock
  task automatic drive_ring(int r);
    logic [111:0] word;
    word = ring_case[r];
    ring_rst_n    = word[0];
    ring_in_valid = word[1];
    ring_in_data  = word[47:16];
  endtask

  task automatic check_ring(int r);
    logic [111:0] word;
    logic [31:0]  want;
    logic [31:0]  bits;
    word = ring_case[r];
    want = word[79:48];
    bits = word[111:80];
    if (word[3]) begin
      if (ring_out_valid !== word[2])
        mismatch("ring", r, "ring_out_valid", 256'(word[2]), 256'(ring_out_valid));
      if (((ring_out_data ^ want) & bits) !== 32'd0)
        mismatch("ring", r, $sformatf("ring_out_data (checked bits %h)", bits), 256'(want),
                 256'(ring_out_data));
    end
  endtask

  task automatic observe_lock();
    if (acquisition < 0 || ring_out_valid !== 1'b1 || ring_out_data[31:30] !== 2'd2
        || ring_out_data[29:26] !== 4'd2 || ring_out_data[23:16] !== 8'h07)
      return;
    for (int s = 0; s < 8; s++)
      if (ring_out_data[s] === 1'b1 && acquisition_pilots[acquisition][s] < 0)
        acquisition_pilots[acquisition][s] = pilots_since_enable;
  endtask

  initial begin
    int own_case;
    wait (loaded);
    forever begin
      own_case = case_index;
      while ($time < case_start_ps)
        @(negedge ring_clk);
      drive_ring(0);
      for (int r = 1; r < ring_cycles; r++) begin
        @(negedge ring_clk);
        check_ring(r);
        observe_lock();
        drive_ring(r);
      end
      ring_done = 1'b1;
      wait (case_index != own_case);
    end
  end

  // figures and verdict
  task automatic judge_acquisitions();
    int    worst = 0;
    int    limit;
    bit    timed = 1'b1;
    string line;
    for (int k = 0; k < acquisitions; k++) begin
      line = "";
      for (int s = 0; s < 8; s++) begin
        if (!acquisition_columns[k][s])
          continue;
        line = {line, $sformatf(" %0d", acquisition_pilots[k][s])};
        if (acquisition_pilots[k][s] < 0) begin
          errors++;
          timed = 1'b0;
          $display("MISMATCH acquisition %0d: subcarrier %0d shows no lock", k + 1, s);
        end else if (acquisition_pilots[k][s] > worst) begin
          worst = acquisition_pilots[k][s];
        end
      end
      $display("acquisition %0d from input cycle %0d: pilots to lock%s", k + 1, acquisition_enable[k],
               line);
    end
    if (timed)
      $display("FIGURE acquisition_pilots %0d", worst);
    if (!$value$plusargs("acquisition_pilots_max=%d", limit)) begin
      errors++;
      $display("MISMATCH no +acquisition_pilots_max given for the acquisition figure");
    end else if (timed && worst > limit) begin
      errors++;
      $display("MISMATCH acquisition takes %0d pilots, more than the %0d allowed", worst, limit);
    end
  endtask

  task automatic judge_case();
    if (throughput_first >= 0)
      $display("FIGURE symbols_per_cycle %0.3f",
               16.0 * valid_outputs / (throughput_last - throughput_first + 1));
    if (reference_count > 0) begin
      if (departure < 0) begin
        errors++;
        $display("MISMATCH no output departs from the frozen-loop reference after the step");
      end else begin
        $display("FIGURE carrier_loop_cycles %0d", departure);
      end
    end
    if (acquisitions > 0)
      judge_acquisitions();
    if (tests.size() > 1)
      $display("run %s: %0d mismatches", test_name, errors - case_errors);
    case_errors = errors;
  endtask

  initial begin
    string list;
    if ($value$plusargs("test=%s", list))
      split_tests(list);
    if (tests.size() == 0)
      tests.push_back(test_name);
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("report_limit=%d", report_limit));
    for (int k = 0; k < tests.size(); k++) begin
      if (k > 0)
        case_start_ps = 64'd8000 * (($time + 64'd16000) / 64'd8000);
      load_case(tests[k]);
      watchdog_ps = case_start_ps + longint'((cycles + 400) * period_ns * 1000.0) + 64'd40000;
      if (k == 0)
        loaded = 1'b1;
      else
        case_index = k;
      wait (core_done && ring_done);
      judge_case();
    end
    if (errors > report_limit)
      $display("%0d mismatches in all, the first %0d shown", errors, report_limit);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
