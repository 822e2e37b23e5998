// Packed RAM pair with a write buffer, read forwarding and the read holding register.
module czc_packed_buf #(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         word_valid,
  input  logic [5:0]   word_tile,
  input  logic [1:0]   word_index,
  input  logic [255:0] word_data,
  input  logic         tail_valid,
  input  logic [5:0]   tail_tile,
  input  logic [1:0]   tail_index,
  input  logic [255:0] tail_data,

  input  logic         read_request,
  input  logic [5:0]   read_tile,
  input  logic [1:0]   read_index,
  output logic         read_ack,      // the word is read or forwarded in this cycle
  output logic [255:0] read_data,     // in the cycle after read_ack
  output logic [255:0] hold_data
);

  localparam int SELECT_BITS = $clog2(BUFFER_DEPTH);

  // WRITTEN WORDS
  // Words leave the packer in order within a tile and tiles in id order, and a tile's tail is
  // never later than the next tile's first word, so one pointer tells which words exist.
  logic [5:0] written_tile;
  logic [2:0] written_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_tile <= 6'd0;
      written_count <= 3'd0;
    end else if (word_valid) begin
      written_tile <= word_tile;
      written_count <= {1'b0, word_index} + 3'd1;
    end else if (tail_valid) begin
      written_tile <= tail_tile;
      written_count <= {1'b0, tail_index} + 3'd1;
    end
  end

  logic [5:0] tile_distance;
  logic       written;

  assign tile_distance = written_tile - read_tile;
  assign written = tile_distance == 6'd0 ? ({1'b0, read_index} < written_count) : ~tile_distance[5];

  // WRITE BUFFER
  logic [BUFFER_DEPTH-1:0] entry_valid;
  logic [BUFFER_DEPTH-1:0] entry_ram;
  logic [5:0]              entry_address [BUFFER_DEPTH];
  logic [255:0]            entry_data [BUFFER_DEPTH];

  logic                    read_ram;
  logic [5:0]              read_address;
  logic [BUFFER_DEPTH-1:0] entry_match;
  logic                    buffered;

  assign read_ram = read_tile[0];
  assign read_address = {read_tile[4:1], read_index};

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : match
    assign entry_match[e] = entry_valid[e] & (entry_ram[e] == read_ram) & (entry_address[e] == read_address);
  end

  assign buffered = |entry_match;

  // REQUESTS ON EACH RAM
  logic                   port_write [2];
  logic [5:0]             port_address [2];
  logic [255:0]           port_data [2];
  logic                   entry_waiting [2];
  logic [SELECT_BITS-1:0] entry_select [2];
  logic                   drain [2];
  logic                   ram_read [2];
  logic                   ram_write [2];
  logic [5:0]             write_address [2];
  logic [255:0]           write_data [2];

  for (genvar r = 0; r < 2; r++) begin : requests
    logic [BUFFER_DEPTH-1:0] for_ram;

    assign port_write[r] = (word_valid & (word_tile[0] == r)) | (tail_valid & (tail_tile[0] == r));
    assign port_address[r] = (word_valid & (word_tile[0] == r)) ? {word_tile[4:1], word_index} : {tail_tile[4:1], tail_index};
    assign port_data[r] = (word_valid & (word_tile[0] == r)) ? word_data : tail_data;

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : entries
      assign for_ram[e] = entry_valid[e] & (entry_ram[e] == r);
    end

    assign entry_waiting[r] = |for_ram;

    always_comb begin
      entry_select[r] = '0;
      for (int e = BUFFER_DEPTH - 1; e >= 0; e--) begin
        if (for_ram[e]) begin
          entry_select[r] = SELECT_BITS'(e);
        end
      end
    end
  end

  // ARBITRATION
  // Reads win, and a write that meets a read waits in the buffer. When the buffer has no room
  // the write wins and the reader retries, because the packer cannot be held inside a tile.
  logic                    want_read;
  logic [BUFFER_DEPTH-1:0] entry_free;
  logic [SELECT_BITS-1:0]  free_select;
  logic                    room;
  logic                    enqueue;
  logic [SELECT_BITS-1:0]  enqueue_select;

  assign want_read = read_request & written & ~buffered;
  assign entry_free = ~entry_valid;

  always_comb begin
    free_select = '0;
    for (int e = BUFFER_DEPTH - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        free_select = SELECT_BITS'(e);
      end
    end
  end

  // The other RAM has no read, so its drain is known without the read decision.
  logic                   other_drain;
  logic [SELECT_BITS-1:0] other_select;

  assign other_drain = read_ram ? (~port_write[0] & entry_waiting[0]) : (~port_write[1] & entry_waiting[1]);
  assign other_select = read_ram ? entry_select[0] : entry_select[1];
  assign room = (|entry_free) | other_drain;

  for (genvar r = 0; r < 2; r++) begin : reads
    assign ram_read[r] = (read_ram == r) & want_read & (room | ~port_write[r]);
    assign drain[r] = ~ram_read[r] & ~port_write[r] & entry_waiting[r];
  end

  assign enqueue = (ram_read[0] & port_write[0]) | (ram_read[1] & port_write[1]);
  assign enqueue_select = (|entry_free) ? free_select : other_select;

  for (genvar r = 0; r < 2; r++) begin : writes
    assign ram_write[r] = ~ram_read[r] & (port_write[r] | entry_waiting[r]);
    assign write_address[r] = port_write[r] ? port_address[r] : entry_address[entry_select[r]];
    assign write_data[r] = port_write[r] ? port_data[r] : entry_data[entry_select[r]];
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < BUFFER_DEPTH; e++) begin
        if (enqueue && enqueue_select == SELECT_BITS'(e)) begin
          entry_valid[e] <= 1'b1;
        end else if ((drain[0] && entry_select[0] == SELECT_BITS'(e)) || (drain[1] && entry_select[1] == SELECT_BITS'(e))) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : entry_store
    logic         entry_clk;
    logic         ram;
    logic [5:0]   address;
    logic [255:0] data;

    czc_clock_gate entry_gate (
      .clk(clk),
      .enable(enqueue && enqueue_select == SELECT_BITS'(e)),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ram <= read_ram;
      address <= port_address[read_ram];
      data <= port_data[read_ram];
    end

    assign entry_ram[e] = ram;
    assign entry_address[e] = address;
    assign entry_data[e] = data;
  end

  // FORWARDING
  // A word on the write ports is not yet counted as written, so the reader never reads its RAM
  // in that cycle and the word goes straight to the RAM. The matches are formed beside the
  // write selection to keep them off its path.
  logic port_hit;
  logic drain_hit;
  logic forward;

  assign port_hit = (word_valid & (word_tile == read_tile) & (word_index == read_index))
                  | (tail_valid & (tail_tile == read_tile) & (tail_index == read_index));
  assign drain_hit = read_ram ? drain[1] & entry_match[entry_select[1]] : drain[0] & entry_match[entry_select[0]];
  assign forward = read_request & (port_hit | drain_hit);
  assign read_ack = ram_read[read_ram] | forward;

  // RAMS
  logic [255:0] ram_out [2];

  for (genvar r = 0; r < 2; r++) begin : rams
    czc_sram_64x256 ram (
      .clk(clk),
      .ce_in(ram_read[r] | ram_write[r]),
      .we_in(ram_write[r]),
      .addr_in(ram_read[r] ? read_address : write_address[r]),
      .wd_in(write_data[r]),
      .rd_out(ram_out[r])
    );
  end

  // READ DATA STAGE
  logic         delivered;
  logic         delivered_forward;
  logic         delivered_ram;
  logic [255:0] forward_data;
  logic         forward_clk;
  logic         hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= read_ack;
    end
  end

  always_ff @(posedge clk) begin
    delivered_forward <= forward;
    delivered_ram <= read_ram;
  end

  // The forward register takes every write to the reader's RAM, which keeps the late forward
  // decision off the gate enable. The word is used in the next cycle only.
  czc_clock_gate forward_gate (
    .clk(clk),
    .enable(port_write[read_ram] | entry_waiting[read_ram]),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= write_data[read_ram];
  end

  assign read_data = delivered_forward ? forward_data : ram_out[delivered_ram];

  // HOLDING REGISTER
  // Loaded in the cycle after every read, stalled or not, because a later write to the RAM
  // leaves its output undefined.
  czc_clock_gate hold_gate (
    .clk(clk),
    .enable(delivered | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_data <= read_data;
  end

endmodule
