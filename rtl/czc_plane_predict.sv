// Integer map, plane prediction and residual XOR for one beat at a time.
module czc_plane_predict #(
  parameter bit KEEP_DATA = 1'b1      // carry the beat itself to the last stage
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [1:0]   in_beat,
  input  logic [5:0]   in_tile,
  input  logic [255:0] in_data,

  input  logic         kill,          // drop every beat of kill_tile
  input  logic [5:0]   kill_tile,

  input  logic         out_ready,
  output logic         out_valid,
  output logic [1:0]   out_beat,
  output logic [5:0]   out_tile,
  output logic [255:0] out_data,
  output logic [255:0] out_residual,
  output logic [31:0]  out_anchor,
  output logic [31:0]  out_gx,
  output logic [31:0]  out_gy,
  output logic         out_gy_ready
);

  function automatic logic [31:0] to_ordered(input logic [31:0] sample);
    to_ordered = sample[31] ? ~sample : {~sample[31], sample[30:0]};
  endfunction

  // STAGE REGISTERS
  logic         s1_valid;
  logic [1:0]   s1_beat;
  logic [5:0]   s1_tile;
  logic [255:0] s1_data;
  logic         s2_valid;
  logic [1:0]   s2_beat;
  logic [5:0]   s2_tile;
  logic [255:0] s2_data;
  logic         s3_valid;
  logic [1:0]   s3_beat;
  logic [5:0]   s3_tile;
  logic [255:0] s3_data;
  logic [255:0] s3_residual;

  // TILE REGISTERS
  logic [31:0]  anchor;
  logic [31:0]  gx;
  logic [31:0]  gy;
  logic [31:0]  gx_times1;
  logic [31:0]  gx_times3;
  logic [31:0]  gx_times5;
  logic [31:0]  gx_times7;
  logic [31:0]  row_base;

  // STAGE FLOW
  logic s1_live;
  logic s2_live;
  logic s3_live;
  logic s3_free;
  logic s2_move;
  logic s2_free;
  logic s1_move;

  // Abort drop
  assign s1_live = s1_valid && !(kill && s1_tile == kill_tile);
  assign s2_live = s2_valid && !(kill && s2_tile == kill_tile);
  assign s3_live = s3_valid && !(kill && s3_tile == kill_tile);

  // Hold and move
  assign s3_free = !s3_live || out_ready;
  assign s2_move = s2_live && s3_free;
  assign s2_free = !s2_live || s3_free;
  assign s1_move = s1_live && s2_free;

  // A beat is always taken, because the user never offers one while stage 1 is held.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid || (s1_live && !s2_free);
      s2_valid <= s1_move || (s2_live && !s3_free);
      s3_valid <= s2_move || (s3_live && !out_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_beat <= in_beat;
      s1_tile <= in_tile;
    end
    if (s1_move) begin
      s2_beat <= s1_beat;
      s2_tile <= s1_tile;
    end
    if (s2_move) begin
      s3_beat <= s2_beat;
      s3_tile <= s2_tile;
    end
  end

  // STAGE 1: ANCHOR AND GRADIENTS
  logic        s1_clk;
  logic        in_first;
  logic        in_second;
  logic [31:0] in_u0;
  logic [31:0] in_u1;

  assign in_first = in_valid && in_beat == 2'd0;
  assign in_second = in_valid && in_beat == 2'd1;
  assign in_u0 = to_ordered(in_data[31:0]);
  assign in_u1 = to_ordered(in_data[63:32]);

  czc_clock_gate s1_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(scan_en),
    .gated_clk(s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (in_first) begin
      anchor <= in_u0;
      gx <= in_u1 - in_u0;
    end
    if (in_second) begin
      gy <= in_u0 - anchor;
    end
  end

  // STAGE 2: MULTIPLES OF GX AND ROW BASE
  logic        s2_clk;
  logic        multiples_clk;
  logic [31:0] s1_u0;

  assign s1_u0 = to_ordered(s1_data[31:0]);

  czc_clock_gate s2_gate (
    .clk(clk),
    .enable(s1_move),
    .test_enable(scan_en),
    .gated_clk(s2_clk)
  );

  czc_clock_gate multiples_gate (
    .clk(clk),
    .enable(s1_move && s1_beat == 2'd0),
    .test_enable(scan_en),
    .gated_clk(multiples_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_data <= s1_data;
  end

  always_ff @(posedge multiples_clk) begin
    gx_times1 <= gx;
    gx_times3 <= gx + {gx[30:0], 1'b0};
    gx_times5 <= gx + {gx[29:0], 2'b0};
    gx_times7 <= {gx[28:0], 3'b0} - gx;
  end

  // Rows 0 and 1 start from a sample, rows 2 and 3 step by gy.
  always_ff @(posedge clk) begin
    if (s1_move) begin
      case (s1_beat)
        2'd0:    row_base <= anchor;
        2'd1:    row_base <= s1_u0;
        default: row_base <= row_base + gy;
      endcase
    end
  end

  // STAGE 3: PREDICTION AND RESIDUALS
  logic        s3_clk;
  logic [31:0] column_term [8];

  assign column_term[0] = 32'd0;
  assign column_term[1] = gx_times1;
  assign column_term[2] = {gx_times1[30:0], 1'b0};
  assign column_term[3] = gx_times3;
  assign column_term[4] = {gx_times1[29:0], 2'b0};
  assign column_term[5] = gx_times5;
  assign column_term[6] = {gx_times3[30:0], 1'b0};
  assign column_term[7] = gx_times7;

  czc_clock_gate s3_gate (
    .clk(clk),
    .enable(s2_move),
    .test_enable(scan_en),
    .gated_clk(s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    for (int x = 0; x < 8; x++) begin
      s3_residual[32*x +: 32] <= to_ordered(s2_data[32*x +: 32]) ^ (row_base + column_term[x]);
    end
  end

  if (KEEP_DATA) begin : keep
    always_ff @(posedge s3_clk) begin
      s3_data <= s2_data;
    end
  end else begin : drop
    assign s3_data = '0;
  end

  assign out_valid = s3_live;
  assign out_beat = s3_beat;
  assign out_tile = s3_tile;
  assign out_data = s3_data;
  assign out_residual = s3_residual;

  // Tile values of the beat 0 in stage 3. A later tile cannot reach stage 1 before
  // that beat leaves, and gy is ready once any beat of the tile stands behind it.
  assign out_anchor = anchor;
  assign out_gx = gx;
  assign out_gy = gy;
  assign out_gy_ready = s1_valid || s2_valid;

endmodule
