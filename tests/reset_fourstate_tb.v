`timescale 1ns/1ps

module reset_fourstate_tb;

  localparam real HALF_PERIOD = 0.4445;

  parameter integer RESET_CYCLES = 8;
  parameter integer IDLE_CYCLES = 48;
  parameter integer TILE_TIMEOUT = 96;
  parameter integer AFTER_CYCLES = 32;

  reg           clk = 1'b0;
  reg           rst_n = 1'b0;
  reg  [3:0]    in_valid = 4'b0;
  reg  [3:0]    in_cfg = 4'b0;
  reg  [3:0]    in_last = 4'b0;
  reg  [1023:0] in_data = 1024'b0;
  reg  [191:0]  in_addr = 192'b0;
  reg           out_ready = 1'b0;
  reg           scan_en = 1'b0;
  reg  [35:0]   scan_in = 36'b0;
  wire [3:0]    in_ready;
  wire [3:0]    out_valid;
  wire [1023:0] out_data;
  wire [191:0]  out_addr;
  wire [7:0]    out_sector;
  wire [7:0]    out_size;
  wire [35:0]   scan_out;

  chalet_zc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_cfg     (in_cfg),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_addr    (in_addr),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .out_sector (out_sector),
    .out_size   (out_size),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(HALF_PERIOD) clk = ~clk;

  // CONTROL OUTPUTS
  // Top ports and each engine's own control outputs, as seen at its boundary.
  wire [11:0] tile_credit = {dut.u_engine3.tile_credit[2:0], dut.u_engine2.tile_credit[2:0],
                             dut.u_engine1.tile_credit[2:0], dut.u_engine0.tile_credit[2:0]};
  wire [3:0]  sector_valid = {dut.u_engine3.sector_valid, dut.u_engine2.sector_valid,
                              dut.u_engine1.sector_valid, dut.u_engine0.sector_valid};

  integer first_x [0:3];
  integer cycle = 0;
  integer phase_start;
  integer failures = 0;

  task automatic watch_controls;
    begin
      if ($isunknown(in_ready) && first_x[0] < 0) first_x[0] = cycle;
      if ($isunknown(out_valid) && first_x[1] < 0) first_x[1] = cycle;
      if ($isunknown(tile_credit) && first_x[2] < 0) first_x[2] = cycle;
      if ($isunknown(sector_valid) && first_x[3] < 0) first_x[3] = cycle;
    end
  endtask

  task automatic clear_watch;
    integer i;
    begin
      for (i = 0; i < 4; i = i + 1) first_x[i] = -1;
    end
  endtask

  task automatic report_watch(input [8*16-1:0] phase);
    begin
      report_item(first_x[0] < 0, {phase, " in_ready[3:0]"}, first_x[0]);
      report_item(first_x[1] < 0, {phase, " out_valid[3:0]"}, first_x[1]);
      report_item(first_x[2] < 0, {phase, " u_engineN.tile_credit[2:0]"}, first_x[2]);
      report_item(first_x[3] < 0, {phase, " u_engineN.sector_valid"}, first_x[3]);
    end
  endtask

  task automatic report_item(input ok, input [8*64-1:0] name, input integer at);
    begin
      if (ok) $display("CHECK PASS %0s: known in every cycle", name);
      else begin
        $display("CHECK FAIL %0s: X or Z in cycle %0d after its phase began", name, at - phase_start);
        failures = failures + 1;
      end
    end
  endtask

  always @(posedge clk) cycle <= cycle + 1;

  // TILE BEATS
  // Thirty-two depth samples near 0.5, four beats of eight.
  function automatic [255:0] beat_data(input integer beat);
    integer k;
    begin
      for (k = 0; k < 8; k = k + 1) beat_data[32*k +: 32] = 32'h3f000000 + 32'h100 * (8 * beat + k);
    end
  endfunction

  integer beat;
  integer waited;
  integer accepted_at;
  integer sector_at;
  integer early_valid;
  integer i;

  initial begin
    clear_watch();

    // RESET
    // Every flop and SRAM output starts unknown. out_ready stays low through reset, so the
    // sector path's clock gates are open only by their reset term.
    @(negedge clk);
    $display("NOTE first cycle of reset: in_ready %b, out_valid %b, sector_valid %b", in_ready, out_valid, sector_valid);
    repeat (RESET_CYCLES - 1) @(negedge clk);
    rst_n = 1'b1;
    out_ready = 1'b1;
    $display("NOTE reset released after %0d cycles", RESET_CYCLES);

    // IDLE AFTER RESET
    phase_start = cycle;
    early_valid = -1;
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      watch_controls();
      if (out_valid !== 4'b0 && early_valid < 0) early_valid = cycle - phase_start;
    end
    report_watch("idle");
    if (early_valid < 0) $display("CHECK PASS idle out_valid: 0 in all %0d cycles", IDLE_CYCLES);
    else begin
      $display("CHECK FAIL idle out_valid: %b in cycle %0d with no tile offered", out_valid, early_valid);
      failures = failures + 1;
    end
    if (in_ready[0] === 1'b1) $display("CHECK PASS idle in_ready[0]: high after %0d cycles", IDLE_CYCLES);
    else begin
      $display("CHECK FAIL idle in_ready[0]: %b after %0d cycles", in_ready[0], IDLE_CYCLES);
      failures = failures + 1;
    end

    // ONE TILE ON STREAM 0
    clear_watch();
    phase_start = cycle;
    early_valid = -1;
    sector_at = -1;
    accepted_at = -1;
    in_addr[47:0] = 48'h0000_1234_5000;
    for (beat = 0; beat < 4; beat = beat + 1) begin
      in_valid[0] = 1'b1;
      in_last[0] = (beat == 3);
      in_data[255:0] = beat_data(beat);
      waited = 0;
      // in_ready is a register, so its value at the falling edge is the one sampled next.
      while (in_ready[0] !== 1'b1 && waited < TILE_TIMEOUT) begin
        waited = waited + 1;
        @(negedge clk);
        watch_controls();
      end
      @(negedge clk);
      watch_controls();
      if (out_valid !== 4'b0 && early_valid < 0) early_valid = cycle - phase_start;
      if (waited >= TILE_TIMEOUT) beat = 4;
      else if (beat == 3) accepted_at = cycle - phase_start;
    end
    in_valid = 4'b0;
    in_last = 4'b0;
    if (accepted_at >= 0) $display("CHECK PASS tile beats: four accepted by cycle %0d", accepted_at);
    else begin
      $display("CHECK FAIL tile beats: in_ready[0] stayed low for %0d cycles", TILE_TIMEOUT);
      failures = failures + 1;
    end

    // out_valid must stay 0 until the tile's first sector, then show it on lane 0.
    for (i = 0; i < TILE_TIMEOUT && sector_at < 0; i = i + 1) begin
      @(negedge clk);
      watch_controls();
      if (out_valid === 4'b0001) sector_at = cycle - phase_start;
      else if (out_valid !== 4'b0 && early_valid < 0) early_valid = cycle - phase_start;
    end
    if (early_valid < 0) $display("CHECK PASS tile out_valid: 0 and known until the first sector");
    else begin
      $display("CHECK FAIL tile out_valid: %b in cycle %0d before the tile's first sector", out_valid, early_valid);
      failures = failures + 1;
    end
    if (sector_at >= 0) $display("CHECK PASS tile sector: lane 0 valid in cycle %0d", sector_at);
    else begin
      $display("CHECK FAIL tile sector: no sector on lane 0 within %0d cycles", TILE_TIMEOUT);
      failures = failures + 1;
    end

    repeat (AFTER_CYCLES) begin
      @(negedge clk);
      watch_controls();
    end
    report_watch("tile");
    $display("DONE %0d failures", failures);
    $finish;
  end

endmodule
