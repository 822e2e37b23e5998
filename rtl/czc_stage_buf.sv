// Staging SRAM pair with read and write arbitration and output registers.
module czc_stage_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_force,   // write buffer full and a beat arriving
  input  logic         write_ram,
  input  logic [5:0]   write_word,
  input  logic [255:0] write_data,
  output logic         write_grant,

  input  logic         read_valid,
  input  logic         read_ram,
  input  logic [5:0]   read_word,
  output logic         read_grant,

  output logic [255:0] read_data      // two cycles after the granted read
);

  // ARBITRATION
  logic clash;

  assign clash = write_valid && read_valid && write_ram == read_ram;
  assign write_grant = write_valid && (!clash || write_force);
  assign read_grant = read_valid && !(clash && write_force);

  // SRAMS AND OUTPUT REGISTERS
  logic [1:0]   capture;
  logic         select_late;
  logic [255:0] held [2];

  for (genvar r = 0; r < 2; r++) begin : ram
    logic         ram_write;
    logic         ram_read;
    logic [255:0] ram_rdata;
    logic         held_clk;

    assign ram_write = write_grant && write_ram == 1'(r);
    assign ram_read = read_grant && read_ram == 1'(r);

    czc_sram_64x256 sram (
      .clk(clk),
      .ce_in(ram_write || ram_read),
      .we_in(ram_write),
      .addr_in(ram_write ? write_word : read_word),
      .wd_in(write_data),
      .rd_out(ram_rdata)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        capture[r] <= 1'b0;
      end else begin
        capture[r] <= ram_read;
      end
    end

    czc_clock_gate held_gate (
      .clk(clk),
      .enable(capture[r]),
      .test_enable(scan_en),
      .gated_clk(held_clk)
    );

    logic [255:0] stored;

    always_ff @(posedge held_clk) begin
      stored <= ram_rdata;
    end

    assign held[r] = stored;
  end

  always_ff @(posedge clk) begin
    select_late <= read_ram;
  end

  // The output select is copied per 32-bit slice of the read data.
  for (genvar s = 0; s < 8; s++) begin : read_slice
    (* keep *) logic select;

    always_ff @(posedge clk) begin
      select <= select_late;
    end

    assign read_data[32*s +: 32] = held[select][32*s +: 32];
  end

endmodule
