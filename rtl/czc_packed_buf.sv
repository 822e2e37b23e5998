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
  input  logic [7:0][1:0] word_to_ram,  // copies of the word and tail selects, one per 32-bit slice
  input  logic [7:0][1:0] tail_to_ram,

  input  logic         read_valid,
  input  logic         read_stall,    // sector_stall, kept last in every cone it reaches
  input  logic [5:0]   read_tile,
  input  logic [1:0]   read_index,
  input  logic [7:0]   read_ram_copy, // read_tile[0], one copy per 32-bit slice
  output logic         read_ready,    // the word is read or forwarded in this cycle unless stalled
  output logic [255:0] read_data,     // in the cycle after read_ack
  output logic [255:0] hold_data
);

  localparam int SLICES = 8;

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
  // The lowest waiting entry of each RAM, its address and the waiting flag are registered
  // from the next state of the buffer, so that the write data select and the drain match
  // come straight from flops.
  logic                         port_write [2];
  logic [5:0]                   port_address [2];
  logic [1:0][BUFFER_DEPTH-1:0] entry_first;  // one-hot, lowest waiting entry
  logic [1:0][5:0]              first_address;
  logic [1:0]                   entry_waiting;
  logic                         ram_read [2];
  logic                         ram_write [2];
  logic [5:0]                   write_address [2];
  logic [255:0]                 write_data [2];

  for (genvar r = 0; r < 2; r++) begin : requests
    assign port_write[r] = (word_valid & (word_tile[0] == r)) | (tail_valid & (tail_tile[0] == r));
    assign port_address[r] = (word_valid & (word_tile[0] == r)) ? {word_tile[4:1], word_index} : {tail_tile[4:1], tail_index};
  end

  // ARBITRATION
  // Reads win, and a write that meets a read waits in the buffer. When the buffer has no room
  // the write wins and the reader retries, because the packer cannot be held inside a tile.
  // The read decision is made for an unstalled reader, and the stall only gates the result.
  // A write that meets a read of one RAM finds room in a free entry or in the entry of the
  // other RAM that drains in the same cycle.
  logic                         want_read;
  logic [BUFFER_DEPTH-1:0]      entry_free;
  logic [BUFFER_DEPTH-1:0]      free_first;
  logic [1:0]                   drain_ready;
  logic [1:0]                   room;
  logic [1:0][BUFFER_DEPTH-1:0] enqueue_entry;
  logic                         read_go [2];

  assign want_read = read_valid & written & ~buffered;
  assign entry_free = ~entry_valid;
  assign free_first = entry_free & ~(entry_free - BUFFER_DEPTH'(1));

  for (genvar r = 0; r < 2; r++) begin : reads
    assign drain_ready[r] = ~port_write[r] & entry_waiting[r];
    assign room[r] = (|entry_free) | drain_ready[1 - r];
    assign enqueue_entry[r] = (|entry_free) ? free_first : entry_first[1 - r];
    assign read_go[r] = (read_ram == r) & want_read & (room[r] | ~port_write[r]);
    assign ram_read[r] = read_go[r] & ~read_stall;
  end

  // WRITE ADDRESS AND DATA
  for (genvar r = 0; r < 2; r++) begin : writes
    assign ram_write[r] = ~ram_read[r] & (port_write[r] | entry_waiting[r]);
    assign write_address[r] = port_write[r] ? port_address[r] : first_address[r];
  end

  // BUFFER UPDATE
  // The next state is formed for no read and for a read of each RAM. Only the read decision,
  // the stall and the reader's RAM pick among them, and each slice makes that pick with its
  // own copy of the RAM, so the late terms pass a single mux in every slice.
  localparam int NO_READ = 2;

  logic [2:0][BUFFER_DEPTH-1:0]      outcome_load;
  logic [2:0][BUFFER_DEPTH-1:0]      outcome_valid;
  logic [2:0][1:0][BUFFER_DEPTH-1:0] outcome_first;
  logic [2:0][1:0][5:0]              outcome_address;
  logic                              read_taken;
  logic [BUFFER_DEPTH-1:0]           entry_load;
  logic [BUFFER_DEPTH-1:0]           valid_next;
  logic [1:0][BUFFER_DEPTH-1:0]      first_next;
  logic [1:0][5:0]                   address_next;

  for (genvar c = 0; c <= NO_READ; c++) begin : outcome
    localparam int RAM = c % 2;  // the RAM that is read, unused without a read

    logic [1:0]              drain;
    logic [BUFFER_DEPTH-1:0] ram;
    logic [5:0]              address [BUFFER_DEPTH];

    // The RAM that is read does not drain.
    for (genvar r = 0; r < 2; r++) begin : drains
      assign drain[r] = (c != r) & drain_ready[r];
    end

    assign outcome_load[c] = (c != NO_READ && port_write[RAM] && room[RAM]) ? enqueue_entry[RAM] : '0;
    assign outcome_valid[c] = outcome_load[c] | (entry_valid & ~(drain[0] ? entry_first[0] : '0) & ~(drain[1] ? entry_first[1] : '0));
    assign ram = (outcome_load[c] & {BUFFER_DEPTH{RAM == 1}}) | (~outcome_load[c] & entry_ram);

    for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : entries
      assign address[e] = outcome_load[c][e] ? port_address[RAM] : entry_address[e];
    end

    for (genvar r = 0; r < 2; r++) begin : rams
      logic [BUFFER_DEPTH-1:0] on_ram;

      assign on_ram = outcome_valid[c] & (r == 1 ? ram : ~ram);
      assign outcome_first[c][r] = on_ram & ~(on_ram - BUFFER_DEPTH'(1));

      always_comb begin
        outcome_address[c][r] = '0;
        for (int e = 0; e < BUFFER_DEPTH; e++) begin
          outcome_address[c][r] = outcome_address[c][r] | (address[e] & {6{outcome_first[c][r][e]}});
        end
      end
    end
  end

  assign read_taken = want_read & ~read_stall;
  assign entry_load = read_taken ? outcome_load[read_ram] : outcome_load[NO_READ];
  assign valid_next = read_taken ? outcome_valid[read_ram] : outcome_valid[NO_READ];
  assign first_next = read_taken ? outcome_first[read_ram] : outcome_first[NO_READ];
  assign address_next = read_taken ? outcome_address[read_ram] : outcome_address[NO_READ];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_first <= '0;
      entry_waiting <= 2'b00;
    end else begin
      entry_valid <= valid_next;
      entry_first <= first_next;
      entry_waiting[0] <= |first_next[0];
      entry_waiting[1] <= |first_next[1];
    end
  end

  always_ff @(posedge clk) begin
    first_address <= address_next;
  end

  // SLICES
  // Every 32-bit slice has its own copies of the word, tail, entry and reader selects.
  logic [255:0]                 store_data;
  logic [255:0]                 forward_next;

  for (genvar s = 0; s < SLICES; s++) begin : slice
    (* keep *) logic [1:0][BUFFER_DEPTH-1:0] first;
    logic [31:0]                        first_data [2];
    logic [31:0]                        data [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first <= '0;
      end else begin
        first <= read_taken ? outcome_first[read_ram_copy[s]] : outcome_first[NO_READ];
      end
    end

    for (genvar r = 0; r < 2; r++) begin : ram
      always_comb begin
        first_data[r] = '0;
        for (int e = 0; e < BUFFER_DEPTH; e++) begin
          first_data[r] = first_data[r] | (entry_data[e][32*s +: 32] & {32{first[r][e]}});
        end
      end

      assign data[r] = word_to_ram[s][r] ? word_data[32*s +: 32] : tail_to_ram[s][r] ? tail_data[32*s +: 32] : first_data[r];
      assign write_data[r][32*s +: 32] = data[r];
    end

    assign store_data[32*s +: 32] = word_to_ram[s][read_ram_copy[s]] ? word_data[32*s +: 32] : tail_data[32*s +: 32];
    assign forward_next[32*s +: 32] = data[read_ram_copy[s]];
  end

  // ENTRY REGISTERS
  for (genvar e = 0; e < BUFFER_DEPTH; e++) begin : entry_store
    logic         entry_clk;
    logic         ram;
    logic [5:0]   address;
    logic [255:0] data;

    czc_clock_gate entry_gate (
      .clk(clk),
      .enable(entry_load[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      ram <= read_ram;
      address <= port_address[read_ram];
      data <= store_data;
    end

    assign entry_ram[e] = ram;
    assign entry_address[e] = address;
    assign entry_data[e] = data;
  end

  // FORWARDING
  // A word on the write ports is not yet counted as written, so the reader never reads its RAM
  // in that cycle and the word goes straight to the RAM. A buffered word is never read from
  // its RAM either, so the drain match needs only the registered address of the first entry.
  logic       port_hit;
  logic [1:0] drain_hit;
  logic       forward_go;
  logic       forward;
  logic       read_ack;

  assign port_hit = (word_valid & (word_tile == read_tile) & (word_index == read_index))
                  | (tail_valid & (tail_tile == read_tile) & (tail_index == read_index));

  for (genvar r = 0; r < 2; r++) begin : hits
    assign drain_hit[r] = ~port_write[r] & entry_waiting[r] & (first_address[r] == read_address);
  end

  assign forward_go = read_valid & (port_hit | drain_hit[read_ram]);
  assign read_ready = read_go[read_ram] | forward_go;
  assign forward = forward_go & ~read_stall;
  assign read_ack = read_ready & ~read_stall;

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

  // The forward register takes every write to the reader's RAM, which keeps the late forward
  // decision off the gate enable. The word is used in the next cycle only.
  czc_clock_gate forward_gate (
    .clk(clk),
    .enable(port_write[read_ram] | entry_waiting[read_ram]),
    .test_enable(scan_en),
    .gated_clk(forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forward_data <= forward_next;
  end

  // Forward and RAM selects, copied per 32-bit slice of the read data
  for (genvar s = 0; s < SLICES; s++) begin : read_slice
    (* keep *) logic delivered_forward;
    (* keep *) logic delivered_ram;

    always_ff @(posedge clk) begin
      delivered_forward <= forward;
      delivered_ram <= read_ram;
    end

    assign read_data[32*s +: 32] = delivered_forward ? forward_data[32*s +: 32] : ram_out[delivered_ram][32*s +: 32];
  end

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
