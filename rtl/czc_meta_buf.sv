// Metadata SRAM with pass 1 writes and two alternating readers.
module czc_meta_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // PASS 1 WRITES
  input  logic        emit_next,
  input  logic        emit_valid,
  input  logic [5:0]  emit_tile,
  input  logic [50:0] emit_plane,
  input  logic [49:0] emit_header,
  output logic [5:0]  written_tile,   // tiles whose plane word is written, modulo 64

  // PLANE WORD READER
  input  logic        plane_ask,      // read wanted in the next cycle
  input  logic [5:0]  plane_ask_tile,
  output logic        plane_grant,
  output logic        plane_rvalid,
  output logic [50:0] plane_rdata,

  // HEADER READER
  input  logic        hdr_req,
  input  logic [5:0]  hdr_tile,
  output logic        hdr_grant,
  output logic        hdr_rvalid,
  output logic [47:0] hdr_addr,
  output logic [1:0]  hdr_size
);

  // WRITE SCHEDULE
  // The header word goes in the emission cycle and the plane word in the next one.
  logic plane_write;
  logic write_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_write <= 1'b0;
    end else begin
      plane_write <= emit_valid;
    end
  end

  assign write_ahead = emit_next || emit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_tile <= 6'd0;
    end else if (plane_write) begin
      written_tile <= written_tile + 6'd1;
    end
  end

  // READ ARBITRATION
  // Grants are registered, so a read is planned one cycle ahead and never meets a write.
  // The header request is registered by its user and stays high in its grant cycle,
  // while the plane reader states its request for the next cycle.
  logic       plane_wants;
  logic       hdr_wants;
  logic       hdr_last;
  logic       plane_pick;
  logic       hdr_pick;
  logic [6:0] read_addr;

  assign plane_wants = plane_ask && !write_ahead;
  assign hdr_wants = hdr_req && !hdr_grant && !write_ahead;
  assign hdr_pick = hdr_wants && (!plane_wants || !hdr_last);
  assign plane_pick = plane_wants && !hdr_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_grant <= 1'b0;
      hdr_grant <= 1'b0;
      hdr_last <= 1'b0;
    end else begin
      plane_grant <= plane_pick;
      hdr_grant <= hdr_pick;
      if (plane_pick || hdr_pick) begin
        hdr_last <= hdr_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (plane_pick || hdr_pick) begin
      read_addr <= hdr_pick ? {hdr_tile, 1'b1} : {plane_ask_tile, 1'b0};
    end
  end

  // SRAM
  logic        ram_ce;
  logic        ram_we;
  logic [6:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  assign ram_we = emit_valid || plane_write;
  assign ram_ce = ram_we || plane_grant || hdr_grant;
  assign ram_addr = emit_valid ? {emit_tile, 1'b1} : plane_write ? {emit_tile, 1'b0} : read_addr;
  assign ram_wdata = emit_valid ? {14'd0, emit_header} : {13'd0, emit_plane};

  czc_sram_128x64 sram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(ram_rdata)
  );

  // OUTPUT REGISTER
  logic        plane_late;
  logic        hdr_late;
  logic        held_clk;
  logic [50:0] held;                 // bits 63:51 of both words are zero

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_late <= 1'b0;
      hdr_late <= 1'b0;
      plane_rvalid <= 1'b0;
      hdr_rvalid <= 1'b0;
    end else begin
      plane_late <= plane_grant;
      hdr_late <= hdr_grant;
      plane_rvalid <= plane_late;
      hdr_rvalid <= hdr_late;
    end
  end

  czc_clock_gate held_gate (
    .clk(clk),
    .enable(plane_late || hdr_late),
    .test_enable(scan_en),
    .gated_clk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= ram_rdata[50:0];
  end

  assign plane_rdata = held[50:0];
  assign hdr_addr = held[47:0];
  assign hdr_size = held[49:48];

endmodule
