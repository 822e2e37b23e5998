// Pass 1: plane counts, size code and raw decision of each tile as its beats arrive.
module czc_plane_stats (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [1:0]   beat_index,
  input  logic [5:0]   beat_tile,
  input  logic [255:0] beat_data,
  input  logic [47:0]  beat_addr,
  input  logic         beat_enable,
  input  logic [1:0]   beat_max_sectors,
  input  logic         abort,
  input  logic [5:0]   abort_tile,

  output logic         emit_next,     // a tile result is emitted in the next cycle
  output logic         emit_valid,
  output logic [5:0]   emit_tile,
  output logic [50:0]  emit_plane,
  output logic [49:0]  emit_header,
  output logic [5:0]   done_tile      // tiles emitted since reset, modulo 64
);

  // PREDICTION
  logic         predict_valid;
  logic [1:0]   predict_beat;
  logic [5:0]   predict_tile;
  logic [255:0] residual;

  czc_plane_predict #(
    .KEEP_DATA(1'b0)
  ) predict (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(beat_valid),
    .in_beat(beat_index),
    .in_tile(beat_tile),
    .in_data(beat_data),
    .kill(abort),
    .kill_tile(abort_tile),
    .out_ready(1'b1),
    .out_valid(predict_valid),
    .out_beat(predict_beat),
    .out_tile(predict_tile),
    .out_data(),
    .out_residual(residual),
    .out_anchor(),
    .out_gx(),
    .out_gy(),
    .out_gy_ready()
  );

  // PLANE COUNTS OF THE TWO GROUPS
  logic [31:0] group_or [2];
  logic [5:0]  group_width [2];

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      group_or[g] = residual[128*g +: 32] | residual[128*g+32 +: 32] | residual[128*g+64 +: 32] | residual[128*g+96 +: 32];
      group_width[g] = 6'd0;
      for (int b = 0; b < 32; b++) begin
        if (group_or[g][b]) begin
          group_width[g] = 6'(b + 1);
        end
      end
    end
  end

  // Width register
  logic       width_valid;
  logic [1:0] width_beat;
  logic [5:0] width_tile;
  logic [5:0] width_low;
  logic [5:0] width_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_valid <= 1'b0;
    end else begin
      width_valid <= predict_valid;
    end
  end

  always_ff @(posedge clk) begin
    width_beat <= predict_beat;
    width_tile <= predict_tile;
    width_low <= group_width[0];
    width_high <= group_width[1];
  end

  // Abort drop
  logic width_live;

  assign width_live = width_valid && !(abort && width_tile == abort_tile);

  // TILE SUM
  logic [8:0]  sum;
  logic [47:0] counts;
  logic        sum_end;
  logic [5:0]  sum_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_end <= 1'b0;
    end else begin
      sum_end <= width_live && width_beat == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (width_live) begin
      sum <= (width_beat == 2'd0 ? 9'd0 : sum) + 9'(width_low) + 9'(width_high);
      case (width_beat)
        2'd0: counts[11:0] <= {width_high, width_low};
        2'd1: counts[23:12] <= {width_high, width_low};
        2'd2: counts[35:24] <= {width_high, width_low};
        default: counts[47:36] <= {width_high, width_low};
      endcase
      sum_tile <= width_tile;
    end
  end

  // SIDEBAND
  // The address and configuration of beat 0 move down three registers, so that a
  // following tile can arrive before this one is emitted.
  logic [47:0] first_addr;
  logic        first_enable;
  logic [1:0]  first_max_sectors;
  logic [47:0] last_addr;
  logic        last_enable;
  logic [1:0]  last_max_sectors;
  logic [47:0] tile_addr;
  logic        tile_enable;
  logic [1:0]  tile_max_sectors;

  always_ff @(posedge clk) begin
    if (beat_valid && beat_index == 2'd0) begin
      first_addr <= beat_addr;
      first_enable <= beat_enable;
      first_max_sectors <= beat_max_sectors;
    end
    if (beat_valid && beat_index == 2'd3) begin
      last_addr <= first_addr;
      last_enable <= first_enable;
      last_max_sectors <= first_max_sectors;
    end
    if (predict_valid && predict_beat == 2'd3) begin
      tile_addr <= last_addr;
      tile_enable <= last_enable;
      tile_max_sectors <= last_max_sectors;
    end
  end

  // SIZE DECISION
  // Sectors are ceil((144 + 4 * sum) / 256), so the limits on sum are 28, 92 and 156.
  logic [2:0] sectors;
  logic       compressed;
  logic [1:0] size_code;

  always_comb begin
    if (sum <= 9'd28) begin
      sectors = 3'd1;
    end else if (sum <= 9'd92) begin
      sectors = 3'd2;
    end else if (sum <= 9'd156) begin
      sectors = 3'd3;
    end else begin
      sectors = 3'd4;
    end
  end

  assign compressed = tile_enable && sectors <= {1'b0, tile_max_sectors};
  assign size_code = compressed ? sectors[1:0] : 2'd0;

  // EMISSION
  logic [47:0] emit_counts;
  logic [1:0]  emit_size;
  logic        emit_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      done_tile <= 6'd0;
    end else begin
      emit_valid <= sum_end;
      if (sum_end) begin
        done_tile <= done_tile + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sum_end) begin
      emit_tile <= sum_tile;
      emit_counts <= counts;
      emit_size <= size_code;
      emit_raw <= !compressed;
    end
  end

  assign emit_next = sum_end;
  assign emit_plane = {emit_raw, emit_size, emit_counts};

  // The sideband register holds this tile until two cycles after emission.
  assign emit_header = {emit_size, tile_addr};

endmodule
