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
  output logic [255:0] tail_data
);

  // The window is the part-word left over (under 256 bits) plus one chunk placed behind it
  // (up to 256 bits), so it never exceeds two words. Only 512 keeps the rate: a smaller window
  // would have to hold the pass 2 stream inside a tile, and a larger one would never be filled.

  localparam int PART_BITS = PACK_WINDOW_BITS - 256;

  // PLACE THE CHUNK
  logic [PACK_WINDOW_BITS-1:0] shifted;
  logic [PACK_WINDOW_BITS-1:0] header_bits;

  assign shifted = {{PART_BITS{1'b0}}, chunk_data} << chunk_offset[7:0];
  assign header_bits = {{(PACK_WINDOW_BITS-144){1'b0}}, chunk_header & {144{chunk_first & ~chunk_raw}}};

  // PLACE REGISTERS
  logic                        place_valid;
  logic                        place_first;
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
    place_first <= chunk_first;
    place_cross <= chunk_end[10:8] != chunk_offset[10:8];
    place_tail <= chunk_last & (chunk_end[7:0] != 8'd0);
    place_tile <= chunk_tile;
    place_index <= chunk_offset[9:8];
    place_bits <= shifted | header_bits;
  end

  // WINDOW
  // Every tile starts in an empty window, so the part-word is dropped on a first chunk.
  logic [PART_BITS-1:0]        part;
  logic [PACK_WINDOW_BITS-1:0] window;
  logic                        part_clk;

  assign window = place_bits | {{256{1'b0}}, part & {PART_BITS{~place_first}}};

  czc_clock_gate part_gate (
    .clk(clk),
    .enable(place_valid),
    .test_enable(scan_en),
    .gated_clk(part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= place_cross ? window[PACK_WINDOW_BITS-1:256] : window[PART_BITS-1:0];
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
