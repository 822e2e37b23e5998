// Scan shift bench: drives every chain of the engine netlist from a file and records scan_out.
`timescale 1ns/1ps
module scan_shift_tb;
  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;
  logic [7:0] stimulus [0:65535];
  int         cycles;
  int         log;

  czc_engine dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .tile_valid       (1'b0),
    .tile_abort       (1'b0),
    .tile_data        ('0),
    .tile_addr        ('0),
    .tile_enable      (1'b0),
    .tile_max_sectors ('0),
    .tile_credit      (),
    .sector_valid     (),
    .sector_data      (),
    .sector_addr      (),
    .sector_index     (),
    .sector_size      (),
    .sector_stall     (1'b0),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  always #5 clk = ~clk;

  // SHIFT
  // Each line of the log is scan_out before the rising edge that takes that line's scan_in.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    $readmemb("stimulus.txt", stimulus);
    log = $fopen("response.txt", "w");
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      $fdisplay(log, "%b", scan_out);
      scan_in = stimulus[cycle];
    end
    $fclose(log);
    $finish;
  end
endmodule
