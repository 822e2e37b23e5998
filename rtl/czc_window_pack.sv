// Packer window that places chunks behind the tile header and emits whole packed words.
module czc_window_pack #(
  parameter int PACK_WINDOW_BITS = 512
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         chunk_valid,
  input  logic         chunk_first,
  input  logic         chunk_last,
  input  logic         chunk_raw,
  input  logic [5:0]   chunk_tile,
  input  logic [255:0] chunk_data,
  input  logic [10:0]  chunk_offset,
  input  logic [10:0]  chunk_end,
  input  logic [143:0] chunk_header,

  output logic         word_valid,
  output logic [5:0]   word_tile,
  output logic [1:0]   word_index,
  output logic [255:0] word_data,

  output logic         tail_valid,
  output logic [5:0]   tail_tile,
  output logic [1:0]   tail_index,
  output logic [255:0] tail_data,

  output logic [7:0][1:0] word_to_ram,  // word_valid for each packed RAM, one copy per 32-bit slice
  output logic [7:0][1:0] tail_to_ram   // tail_valid for each packed RAM, one copy per 32-bit slice
);

  // The window is the part-word left over (under 256 bits) plus one chunk placed behind it
  // (up to 256 bits), so it never exceeds two words. Only 512 keeps the rate: a smaller window
  // would have to hold the pass 2 stream inside a tile, and a larger one would never be filled.

  localparam int PART_BITS = PACK_WINDOW_BITS - 256;

  // PLACE THE CHUNK
  // Chunk offsets and ends are whole nibbles, so their two low bits are never read. Used here,
  // the constant bits cross the unit boundary and end up as one unrepaired high-fanout net.
  logic [PACK_WINDOW_BITS-1:0] shifted;
  logic [PACK_WINDOW_BITS-1:0] header_bits;

  assign shifted = {{PART_BITS{1'b0}}, chunk_data} << {chunk_offset[7:2], 2'b00};
  assign header_bits = {{(PACK_WINDOW_BITS-144){1'b0}}, chunk_header & {144{chunk_first & ~chunk_raw}}};

  // PLACE REGISTERS
  logic                        place_valid;
  logic                        place_cross;
  logic                        place_tail;
  logic [5:0]                  place_tile;
  logic [1:0]                  place_index;
  logic [PACK_WINDOW_BITS-1:0] place_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= chunk_valid;
    end
  end

  always_ff @(posedge clk) begin
    place_cross <= chunk_end[10:8] != chunk_offset[10:8];
    place_tail <= chunk_last & (chunk_end[7:2] != 6'd0);
    place_tile <= chunk_tile;
    place_index <= chunk_offset[9:8];
    place_bits <= shifted | header_bits;
  end

  // WINDOW
  // Every tile starts in an empty window, so the part-word is dropped on a first chunk. The
  // first and cross flags are copied per 32-bit slice of the part-word.
  logic [PART_BITS-1:0]        part;
  logic [PACK_WINDOW_BITS-1:0] window;
  logic                        part_clk;

  assign window[PACK_WINDOW_BITS-1:256] = place_bits[PACK_WINDOW_BITS-1:256];

  czc_clock_gate part_gate (
    .clk(clk),
    .enable(place_valid),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  for (genvar s = 0; s < PART_BITS / 32; s++) begin : part_slice
    (* keep *) logic slice_first;
    (* keep *) logic slice_cross;
    logic [31:0]     slice_part;

    always_ff @(posedge clk) begin
      slice_first <= chunk_first;
      slice_cross <= chunk_end[10:8] != chunk_offset[10:8];
    end

    assign window[32*s +: 32] = place_bits[32*s +: 32] | (part[32*s +: 32] & {32{~slice_first}});

    always_ff @(posedge part_clk) begin
      slice_part <= slice_cross ? window[256+32*s +: 32] : window[32*s +: 32];
    end

    assign part[32*s +: 32] = slice_part;
  end

  // WORD PORT
  // A tile's last part-word goes out here when the last chunk does not complete a word, so a
  // one-sector tile is written in the cycle after its last chunk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= place_valid & (place_cross | place_tail);
    end
  end

  always_ff @(posedge clk) begin
    word_tile <= place_tile;
    word_index <= place_index;
    word_data <= window[255:0];
  end

  // TAIL PORT
  // When the last chunk completes a word, the part-word above it is written one cycle later
  // from the tail register. It then meets the next tile's first word, which goes to the other RAM.
  logic       tail_pending;
  logic [5:0] pending_tile;
  logic [1:0] pending_index;
  logic       tail_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_pending <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      tail_pending <= place_valid & place_cross & place_tail;
      tail_valid <= tail_pending;
    end
  end

  always_ff @(posedge clk) begin
    pending_tile <= place_tile;
    pending_index <= place_index + 2'd1;
    tail_tile <= pending_tile;
    tail_index <= pending_index;
  end

  // RAM SELECTS
  // Each copy steers one 32-bit slice of the packed buffer's write data.
  for (genvar s = 0; s < 8; s++) begin : ram_select
    (* keep *) logic [1:0] word_ram;
    (* keep *) logic [1:0] tail_ram;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_ram <= 2'b00;
        tail_ram <= 2'b00;
      end else begin
        word_ram[0] <= place_valid & (place_cross | place_tail) & ~place_tile[0];
        word_ram[1] <= place_valid & (place_cross | place_tail) & place_tile[0];
        tail_ram[0] <= tail_pending & ~pending_tile[0];
        tail_ram[1] <= tail_pending & pending_tile[0];
      end
    end

    assign word_to_ram[s] = word_ram;
    assign tail_to_ram[s] = tail_ram;
  end

  czc_clock_gate tail_gate (
    .clk(clk),
    .enable(tail_pending),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge tail_clk) begin
    tail_data <= part;
  end

endmodule
