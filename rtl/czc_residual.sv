// Pass 2: reads tiles back from staging and sends residuals or raw beats to the packer.
module czc_residual (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // STAGING
  input  logic [1:0][4:0] staged_count,
  input  logic         staged_now,     // a tile's last beat is written in this cycle
  input  logic         staged_ram,
  output logic         read_valid,
  output logic         read_ram,
  output logic         read_valid_next, // read_valid and read_ram of the next cycle
  output logic         read_ram_next,
  output logic [5:0]   read_word,
  input  logic         read_grant,
  input  logic [255:0] read_data,
  output logic         read_done,

  // PASS 1 RESULTS
  input  logic         emit_valid,
  input  logic [5:0]   emit_tile,
  input  logic [50:0]  emit_plane,
  input  logic [5:0]   done_tile,
  input  logic [5:0]   written_tile,

  // METADATA READS
  output logic         plane_ask,      // a plane word read is wanted in the next cycle
  output logic [5:0]   plane_ask_tile,
  input  logic         plane_grant,
  input  logic         plane_rvalid,
  input  logic [50:0]  plane_rdata,

  // SLOT HANDSHAKE
  output logic         p2_start,
  input  logic         p2_start_ok,

  // PASS 2 STREAM
  output logic         p2_valid,
  output logic [1:0]   p2_beat,
  output logic [5:0]   p2_tile,
  output logic [255:0] p2_data,
  output logic         p2_raw,
  output logic [1:0]   p2_size,
  output logic [47:0]  p2_counts,
  output logic [3:0][5:0] p2_width,    // plane count of each residual pair's group, 32 if raw
  output logic [31:0]  p2_anchor,
  output logic [31:0]  p2_gx,
  output logic [31:0]  p2_gy
);

  localparam int PLANE_DEPTH = 3;

  // PLANE WORD QUEUE
  // Holds the plane words of the next tiles in id order. fill_tile is the tile whose
  // word enters next, either forwarded from pass 1 or fetched from the metadata SRAM.
  // Up to two fetches can be in flight, so the queue keeps up with one tile every four
  // cycles while the SRAM is shared with the writes and the header reads.
  logic [50:0] plane_entry [PLANE_DEPTH];
  logic [1:0]  plane_head;
  logic [1:0]  plane_tail;
  logic [1:0]  plane_fill;
  logic [5:0]  fill_tile;
  logic        plane_req;
  logic [1:0]  in_flight;
  logic [2:0]  plane_taken;       // queued and in flight
  logic [5:0]  fetch_tile;        // fill_tile plus in_flight
  logic [5:0]  written_gap;       // negative while a forwarded word is not yet written
  logic        fetch_after;
  logic        fetch_now;
  logic        fetch_idle;
  logic        fetch_raise;
  logic        plane_room;
  logic        forward;
  logic        push;
  logic [50:0] push_word;
  logic        pop;
  logic        store;
  logic        head_valid;
  logic [50:0] head_word;

  // Forward or fetch
  assign fetch_idle = !plane_req && in_flight == 2'd0;
  assign plane_room = plane_fill != 2'(PLANE_DEPTH);
  assign forward = emit_valid && emit_tile == fill_tile && fetch_idle && plane_room;

  // The next request is planned from registers, with the grant of this cycle applied
  // last. A returning word moves from the flight count to the queue, so it leaves both
  // sums unchanged, and pops are ignored.
  assign plane_taken = 3'(plane_fill) + 3'(in_flight);
  assign written_gap = written_tile - fetch_tile;
  assign fetch_now = written_gap != 6'd0 && !written_gap[5] && plane_taken < 3'(PLANE_DEPTH);
  assign fetch_after = written_gap != 6'd0 && written_gap != 6'd1 && (!written_gap[5] || written_gap == 6'd32) && plane_taken < 3'(PLANE_DEPTH - 1);
  assign fetch_raise = !forward && (plane_grant ? fetch_after : fetch_now);
  assign plane_ask = (plane_req && !plane_grant) || fetch_raise;
  assign plane_ask_tile = fetch_tile + 6'(plane_grant);

  // Queue ends
  assign push = forward || plane_rvalid;
  assign push_word = plane_rvalid ? plane_rdata : emit_plane;
  assign head_valid = plane_fill != 2'd0 || push;
  assign head_word = plane_fill != 2'd0 ? plane_entry[plane_head] : push_word;
  assign store = push && !(plane_fill == 2'd0 && pop);

  for (genvar e = 0; e < PLANE_DEPTH; e++) begin : plane
    logic        entry_clk;
    logic [50:0] stored;

    czc_clock_gate gate (
      .clk(clk),
      .enable(store && plane_tail == 2'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_word;
    end

    assign plane_entry[e] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plane_head <= 2'd0;
      plane_tail <= 2'd0;
      plane_fill <= 2'd0;
      fill_tile <= 6'd0;
      fetch_tile <= 6'd0;
      plane_req <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      if (store) begin
        plane_tail <= plane_tail == 2'(PLANE_DEPTH - 1) ? 2'd0 : plane_tail + 2'd1;
      end
      if (pop && plane_fill != 2'd0) begin
        plane_head <= plane_head == 2'(PLANE_DEPTH - 1) ? 2'd0 : plane_head + 2'd1;
      end
      plane_fill <= plane_fill + 2'(store) - 2'(pop && plane_fill != 2'd0);
      if (push) begin
        fill_tile <= fill_tile + 6'd1;
      end
      fetch_tile <= fetch_tile + 6'(plane_grant) + 6'(forward);
      plane_req <= plane_ask;
      in_flight <= in_flight + 2'(plane_grant) - 2'(plane_rvalid);
    end
  end

  // READ SEQUENCE
  logic       reading;
  logic [5:0] read_tile;
  logic [5:0] start_tile;          // next tile to start
  logic [1:0] read_beat;
  logic       tile_read;
  logic       read_free;
  logic       next_staged;
  logic       next_plane;
  logic       start;

  assign read_done = reading && read_grant;
  assign tile_read = read_done && read_beat == 2'd3;
  assign read_free = !reading || tile_read;

  // Pass 2 starts a tile when its plane word is queued or already being read, or when
  // pass 1 has not yet emitted the queue's next word and the queue has room for every
  // word up to this tile. Either way the word arrives before beat 0 leaves prediction.
  logic [5:0] fetch_gap;
  logic [5:0] forward_gap;
  logic       next_fetched;
  logic       next_forwarded;

  assign fetch_gap = start_tile - fetch_tile;
  assign forward_gap = start_tile - fill_tile;
  assign next_fetched = fetch_gap[5];
  assign next_forwarded = done_tile == fill_tile && forward_gap[5:2] == 4'd0 && 3'(plane_fill) + 3'(forward_gap[1:0]) <= 3'd2;
  assign next_staged = staged_count[start_tile[0]] != start_tile[5:1] || (staged_now && staged_ram == start_tile[0]);
  assign next_plane = next_fetched || next_forwarded;
  assign start = read_free && next_staged && next_plane && p2_start_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      start_tile <= 6'd0;
      read_beat <= 2'd0;
      p2_start <= 1'b0;
    end else begin
      reading <= read_free ? start : 1'b1;
      if (start) begin
        start_tile <= start_tile + 6'd1;
      end
      if (read_done) begin
        read_beat <= read_beat + 2'd1;
      end
      p2_start <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_tile <= start_tile;
    end
  end

  assign read_valid = reading;
  assign read_ram = read_tile[0];
  assign read_valid_next = rst_n & (read_free ? start : 1'b1);
  assign read_ram_next = start ? start_tile[0] : read_tile[0];
  assign read_word = {read_tile[4:1], read_beat};

  // READ TAGS
  logic       late_valid;
  logic [1:0] late_beat;
  logic [5:0] late_tile;
  logic       data_valid;
  logic [1:0] data_beat;
  logic [5:0] data_tile;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      late_valid <= read_done;
      data_valid <= late_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_beat <= read_beat;
    late_tile <= read_tile;
    data_beat <= late_beat;
    data_tile <= late_tile;
  end

  // PREDICTION
  logic         predict_valid;
  logic [1:0]   predict_beat;
  logic [5:0]   predict_tile;
  logic [255:0] predict_data;
  logic [255:0] residual;
  logic [31:0]  anchor;
  logic [31:0]  gx;
  logic [31:0]  gy;
  logic         gy_ready;
  logic         predict_ready;
  logic         first;

  // Beat 0 waits in the last stage for gy, which comes with beat 1, and for its plane word.
  assign first = predict_beat == 2'd0;
  assign predict_ready = !first || (gy_ready && head_valid);
  assign pop = predict_valid && first && predict_ready;

  czc_plane_predict predict (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(data_valid),
    .in_beat(data_beat),
    .in_tile(data_tile),
    .in_data(read_data),
    .kill(1'b0),
    .kill_tile(6'd0),
    .out_ready(predict_ready),
    .out_valid(predict_valid),
    .out_beat(predict_beat),
    .out_tile(predict_tile),
    .out_data(predict_data),
    .out_residual(residual),
    .out_anchor(anchor),
    .out_gx(gx),
    .out_gy(gy),
    .out_gy_ready(gy_ready)
  );

  // PASS 2 STREAM REGISTERS
  logic advance;
  logic raw;
  logic data_clk;
  logic tile_clk;

  assign advance = predict_valid && predict_ready;
  assign raw = first ? head_word[50] : p2_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      p2_beat <= predict_beat;
      p2_tile <= predict_tile;
    end
  end

  czc_clock_gate data_gate (
    .clk(clk),
    .enable(advance),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  czc_clock_gate tile_gate (
    .clk(clk),
    .enable(advance && first),
    .test_enable(scan_en),
    .gated_clk(tile_clk)
  );

  always_ff @(posedge data_clk) begin
    p2_data <= raw ? predict_data : residual;
  end

  // Pair widths
  // Each residual pair's plane count is registered once per pair, so that no width select
  // drives more than one 32-bit shifter.
  logic [47:0] counts;
  logic [5:0]  width_next [2];

  assign counts = first ? head_word[47:0] : p2_counts;

  for (genvar h = 0; h < 2; h++) begin : widths
    assign width_next[h] = raw ? 6'd32 : counts[12*predict_beat + 6*h +: 6];
  end

  for (genvar p = 0; p < 4; p++) begin : pair_width
    (* keep *) logic [5:0] width;

    always_ff @(posedge data_clk) begin
      width <= width_next[p / 2];
    end

    assign p2_width[p] = width;
  end

  always_ff @(posedge tile_clk) begin
    p2_raw <= head_word[50];
    p2_size <= head_word[49:48];
    p2_counts <= head_word[47:0];
    p2_anchor <= anchor;
    p2_gx <= gx;
    p2_gy <= gy;
  end

endmodule
