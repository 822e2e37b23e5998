// Group packer that strips a beat's two groups to their plane counts and joins them into one chunk.
module czc_group_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         p2_valid,
  input  logic [1:0]   p2_beat,
  input  logic [5:0]   p2_tile,
  input  logic [255:0] p2_data,
  input  logic         p2_raw,
  input  logic [47:0]  p2_counts,
  input  logic [3:0][5:0] p2_width,
  input  logic [31:0]  p2_anchor,
  input  logic [31:0]  p2_gx,
  input  logic [31:0]  p2_gy,

  output logic         chunk_valid,
  output logic         chunk_first,
  output logic         chunk_last,
  output logic         chunk_raw,
  output logic [5:0]   chunk_tile,
  output logic [255:0] chunk_data,
  output logic [10:0]  chunk_offset,   // first bit of the chunk in the tile
  output logic [10:0]  chunk_end,      // first bit after the chunk
  output logic [143:0] chunk_header
);

  // PLANE COUNTS OF THE BEAT
  logic [5:0] count [8];
  logic [5:0] width_low;
  logic [5:0] width_high;

  for (genvar g = 0; g < 8; g++) begin : counts
    assign count[g] = p2_counts[6*g +: 6];
  end

  assign width_low = p2_width[0];
  assign width_high = p2_width[2];

  // CHUNK OFFSETS
  // The offsets of all four chunks are prefix sums of the plane counts, formed here two stages
  // ahead of the window so that the window loop carries no add (feed-forward carry method,
  // "VLSI Design of Digit-Serial FPGA Architecture", Section 2).
  logic [6:0]  pair_sum [4];
  logic [7:0]  upper_sum;
  logic [7:0]  prefix_2;
  logic [8:0]  prefix_3;
  logic [8:0]  prefix_4;
  logic [10:0] base [5];
  logic [10:0] offset;
  logic [10:0] chunk_stop;

  for (genvar p = 0; p < 4; p++) begin : pairs
    assign pair_sum[p] = count[2*p] + count[2*p+1];
  end

  assign prefix_2 = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  assign upper_sum = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
  assign prefix_3 = {1'b0, prefix_2} + {2'b00, pair_sum[2]};
  assign prefix_4 = {1'b0, prefix_2} + {1'b0, upper_sum};

  assign base[0] = 11'd144;
  assign base[1] = 11'd144 + {2'b00, pair_sum[0], 2'b00};
  assign base[2] = 11'd144 + {1'b0, prefix_2, 2'b00};
  assign base[3] = 11'd144 + {prefix_3, 2'b00};
  assign base[4] = 11'd144 + {prefix_4, 2'b00};

  assign offset = p2_raw ? {1'b0, p2_beat, 8'd0} : base[{1'b0, p2_beat}];
  assign chunk_stop = p2_raw ? ({1'b0, p2_beat, 8'd0} + 11'd256) : base[{1'b0, p2_beat} + 3'd1];

  // JOIN RESIDUAL PAIRS
  // Residual bits above the plane count are zero by the count's definition, so the shifted
  // residuals are merged with OR. A raw beat takes a count of 32, which leaves it unchanged.
  // The pairs are joined here and the four pairs in the next stage, so that no stage shifts
  // by a multiple of three of the plane count.
  logic [63:0] pair [4];
  logic [7:0]  last_pair_position;

  for (genvar p = 0; p < 4; p++) begin : pairs_join
    assign pair[p] = {32'd0, p2_data[64*p +: 32]} | ({32'd0, p2_data[64*p+32 +: 32]} << p2_width[p]);
  end

  assign last_pair_position = {width_low, 2'b00} + {1'b0, width_high, 1'b0};

  // STAGE 1 REGISTERS
  logic         strip_valid;
  logic         strip_first;
  logic         strip_last;
  logic         strip_raw;
  logic [5:0]   strip_tile;
  logic [63:0]  strip_pair [4];
  logic [5:0]   strip_width;
  logic [7:0]   strip_position;
  logic [10:0]  strip_offset;
  logic [10:0]  strip_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strip_valid <= 1'b0;
    end else begin
      strip_valid <= p2_valid;
    end
  end

  always_ff @(posedge clk) begin
    strip_first <= p2_beat == 2'd0;
    strip_last <= p2_beat == 2'd3;
    strip_raw <= p2_raw;
    strip_tile <= p2_tile;
    strip_pair <= pair;
    strip_width <= width_low;
    strip_position <= last_pair_position;
    strip_offset <= offset;
    strip_end <= chunk_stop;
  end

  // TILE HEADER
  // The header is taken once per tile. The next tile's beat 0 reaches this register at least
  // four cycles later, after the window has used the value.
  logic header_load;
  logic header_clk;

  assign header_load = p2_valid & (p2_beat == 2'd0);

  czc_clock_gate header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    chunk_header <= {p2_gy, p2_gx, p2_anchor, p2_counts};
  end

  // JOIN THE FOUR PAIRS
  logic [255:0] joined;

  always_comb begin
    joined = {192'd0, strip_pair[0]};
    joined = joined | ({192'd0, strip_pair[1]} << {strip_width, 1'b0});
    joined = joined | ({192'd0, strip_pair[2]} << {strip_width, 2'b00});
    joined = joined | ({192'd0, strip_pair[3]} << strip_position);
  end

  // STAGE 2 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_valid <= 1'b0;
    end else begin
      chunk_valid <= strip_valid;
    end
  end

  always_ff @(posedge clk) begin
    chunk_first <= strip_first;
    chunk_last <= strip_last;
    chunk_raw <= strip_raw;
    chunk_tile <= strip_tile;
    chunk_data <= joined;
    chunk_offset <= strip_offset;
    chunk_end <= strip_end;
  end

endmodule
