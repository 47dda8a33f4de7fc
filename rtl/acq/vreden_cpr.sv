// Vreden-CPR, carrier and clock recovery of the coherent receiver
//
// The top holds the S0 input register, the configuration in force with the
// symbol tags, the marker line and the reset synchronizers. It places the
// eight subcarrier columns, the loop engine that closes their carrier loops,
// the ring node and the FEC pass-through.
module vreden_cpr
  import cpr_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         sym_in_valid,
  input  logic         sym_in_pilot,
  input  logic [255:0] sym_in_data,
  output logic         tcorr_valid,
  output logic [15:0]  tcorr_data,
  output logic         sym_out_valid,
  output logic         sym_out_pilot,
  output logic [255:0] sym_out_data,
  input  logic         fec_in_valid,
  input  logic [255:0] fec_in_data,
  output logic         fec_out_valid,
  output logic [255:0] fec_out_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  localparam int S = NUM_SUBCARRIERS;

  // Chains are stitched after placement
  assign scan_out = 17'd0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // Resets
  // In test mode the raw ports drive the resets, so that a scan capture
  // cycle sees a reset it controls instead of a synchronizer flop.
  logic core_rst_n_sync;
  logic ring_rst_n_sync;
  logic core_reset;
  logic ring_reset;

  cpr_sync u_core_reset_sync (
    .clk(core_clk),
    .reset(1'b0),
    .data_in(core_rst_n),
    .data_out(core_rst_n_sync)
  );

  cpr_sync u_ring_reset_sync (
    .clk(ring_clk),
    .reset(1'b0),
    .data_in(ring_rst_n),
    .data_out(ring_rst_n_sync)
  );

  assign core_reset = !(test_mode ? core_rst_n : core_rst_n_sync);
  assign ring_reset = !(test_mode ? ring_rst_n : ring_rst_n_sync);

  // S0 input register
  logic         s0_valid;
  logic         s0_pilot;
  logic [255:0] s0_data;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      s0_valid <= 1'b0;
      s0_pilot <= 1'b0;
    end else begin
      s0_valid <= sym_in_valid;
      s0_pilot <= sym_in_pilot;
    end
  end

  always_ff @(posedge core_clk) begin
    s0_data <= sym_in_data;
  end

  // Configuration in force, applied at a pilot in S0
  cpr_config_t    config_active;
  cpr_config_t    config_next;
  cpr_config_t    config_pending;
  logic           config_pending_valid;
  logic           config_apply;
  logic [S-1:0]   column_reset;

  assign config_apply = s0_valid && s0_pilot && config_pending_valid;
  assign config_next = config_apply ? config_pending : config_active;
  assign column_reset = {S{config_apply}} & config_pending.enable & ~config_active.enable;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      config_active <= CONFIG_RESET;
    else
      config_active <= config_next;
  end

  // Tags of the symbols in S1 to S3
  logic [S-1:0] tag1;
  logic [S-1:0] tag2;
  logic [S-1:0] tag3;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tag1 <= '0;
      tag2 <= '0;
      tag3 <= '0;
    end else begin
      tag1 <= config_active.enable;
      tag2 <= tag1;
      tag3 <= tag2;
    end
  end

  // Markers
  logic stage3_valid;
  logic stage3_pilot;
  logic exit_valid;
  logic exit_pilot;

  cpr_marker_line #(
    .DEPTH(SYMBOL_LATENCY - 2),
    .TAP(3)
  ) u_marker_line (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(s0_valid),
    .in_pilot(s0_pilot),
    .tap_valid(stage3_valid),
    .tap_pilot(stage3_pilot),
    .exit_valid(exit_valid),
    .exit_pilot(exit_pilot)
  );

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sym_out_valid <= 1'b0;
      sym_out_pilot <= 1'b0;
    end else begin
      sym_out_valid <= exit_valid;
      sym_out_pilot <= exit_pilot;
    end
  end

  // Columns
  logic [S-1:0][6:0]  phasor_cos;
  logic [S-1:0][6:0]  phasor_sin;
  logic [S-1:0][10:0] phase_error_x;
  logic [S-1:0][10:0] phase_error_y;
  logic [S-1:0][11:0] timing_error_x;
  logic [S-1:0][11:0] timing_error_y;
  logic [S-1:0]       acquire;
  logic [S-1:0]       slip_event;
  logic [S-1:0]       pilot_error_event;
  logic [S-1:0]       lock;

  for (genvar s = 0; s < S; s++) begin : u_column_gen
    cpr_column #(
      .SUBCARRIER(s)
    ) u_column (
      .clk(core_clk),
      .scan_en(scan_en),
      .core_reset(core_reset),
      .column_reset(column_reset[s]),
      .enable(config_active.enable[s]),
      .in_valid(s0_valid),
      .in_pilot(s0_pilot),
      .in_data(s0_data[32*s +: 32]),
      .phasor_cos(phasor_cos[s]),
      .phasor_sin(phasor_sin[s]),
      .exit_valid(exit_valid),
      .exit_pilot(exit_pilot),
      .phase_error_x(phase_error_x[s]),
      .phase_error_y(phase_error_y[s]),
      .timing_error_x(timing_error_x[s]),
      .timing_error_y(timing_error_y[s]),
      .acquire(acquire[s]),
      .slip_event(slip_event[s]),
      .pilot_error_event(pilot_error_event[s]),
      .lock(lock[s]),
      .out_data(sym_out_data[32*s +: 32])
    );
  end

  // Carrier and timing loops. A newly enabled subcarrier takes the frequency
  // of a locked subcarrier that stays enabled. The pending enables stand for
  // config_next, because a column reset happens only in the apply cycle.
  logic [S-1:0] frequency_source;

  assign frequency_source = config_active.enable & config_pending.enable & lock;

  cpr_loop_engine u_loop_engine (
    .clk(core_clk),
    .core_reset(core_reset),
    .column_reset(column_reset),
    .enable(config_active.enable),
    .wc(config_active.wc),
    .wo_next(config_next.wo),
    .kp_next(config_next.kp),
    .ki_next(config_next.ki),
    .tkp_next(config_next.tkp),
    .tki_next(config_next.tki),
    .symbol_valid(s0_valid),
    .stage3_valid(stage3_valid),
    .stage3_tag(tag3),
    .stage3_acquire(acquire),
    .frequency_source(frequency_source),
    .phase_error_x(phase_error_x),
    .phase_error_y(phase_error_y),
    .timing_error_x(timing_error_x),
    .timing_error_y(timing_error_y),
    .phasor_cos(phasor_cos),
    .phasor_sin(phasor_sin),
    .tcorr_valid(tcorr_valid),
    .tcorr_data(tcorr_data)
  );

  // Ring node; column events count only for a tagged pilot in S3
  logic [S-1:0] count_mask;

  assign count_mask = tag3 & {S{stage3_valid && stage3_pilot}};

  cpr_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .ring_reset(ring_reset),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .core_clk(core_clk),
    .core_reset(core_reset),
    .config_apply(config_apply),
    .config_pending(config_pending),
    .config_pending_valid(config_pending_valid),
    .slip_event(slip_event & count_mask),
    .pilot_error_event(pilot_error_event & count_mask),
    .lock(lock & config_active.enable)
  );

  // FEC pass-through
  cpr_passthrough u_passthrough (
    .clk(core_clk),
    .reset(core_reset),
    .in_valid(fec_in_valid),
    .in_data(fec_in_data),
    .west_valid(fec_out_valid),
    .west_data(fec_out_data)
  );

endmodule
