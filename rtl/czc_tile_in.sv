// Tile port registers, beat and tile counters, staging write buffer and credit return.
module czc_tile_in #(
  parameter int WRITE_BUFFER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,          // engine pin
  input  logic         scan_en,
  output logic         engine_rst_n,   // reset stage of the engine

  // ENGINE PINS
  input  logic         tile_valid,
  input  logic         tile_abort,
  input  logic [255:0] tile_data,
  input  logic [47:0]  tile_addr,
  input  logic         tile_enable,
  input  logic [1:0]   tile_max_sectors,
  output logic [2:0]   tile_credit,

  // BEATS TO PASS 1
  output logic         beat_valid,
  output logic [1:0]   beat_index,
  output logic [5:0]   beat_tile,
  output logic [255:0] beat_data,
  output logic [47:0]  beat_addr,
  output logic         beat_enable,
  output logic [1:0]   beat_max_sectors,
  output logic         abort,

  // STAGING WRITE
  output logic         write_valid,
  output logic         write_force,
  output logic         write_ram,
  output logic [5:0]   write_word,
  output logic [255:0] write_data,
  input  logic         write_grant,
  output logic         last_written,   // a tile's fourth beat is written in this cycle
  output logic [1:0][4:0] staged_count, // tiles of each RAM whose four beats are in staging

  // PASS 2 READS
  input  logic         read_valid,
  input  logic         read_ram,
  input  logic         read_valid_next,
  input  logic         read_ram_next,
  input  logic         read_done
);

  // PORT REGISTERS
  logic         port_valid;
  logic         port_abort;
  logic [255:0] port_data;
  logic [47:0]  port_addr;
  logic         port_enable;
  logic [1:0]   port_max_sectors;

  always_ff @(posedge clk) begin
    engine_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_abort <= tile_abort;
    port_data <= tile_data;
    port_addr <= tile_addr;
    port_enable <= tile_enable;
    port_max_sectors <= tile_max_sectors;
  end

  // BEAT AND TILE COUNTERS
  logic [1:0] beat_count;
  logic [5:0] write_tile;
  logic       arrive;

  assign arrive = port_valid && !port_abort;
  assign abort = port_valid && port_abort;

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      beat_count <= 2'd0;
      write_tile <= 6'd0;
    end else if (abort) begin
      beat_count <= 2'd0;
    end else if (arrive) begin
      beat_count <= beat_count + 2'd1;
      if (beat_count == 2'd3) begin
        write_tile <= write_tile + 6'd1;
      end
    end
  end

  assign beat_valid = arrive;
  assign beat_index = beat_count;
  assign beat_tile = write_tile;
  assign beat_data = port_data;
  assign beat_addr = port_addr;
  assign beat_enable = port_enable;
  assign beat_max_sectors = port_max_sectors;

  // WRITE BUFFER
  // Entries are written oldest first within each RAM, but a beat for the RAM that pass 2
  // is not reading may pass an older beat for the other RAM. The buffer then never holds
  // more than four beats at full rate, whatever the phase of the credit loop.
  localparam int DEPTH = WRITE_BUFFER_DEPTH;

  logic [255:0]     entry_data [DEPTH];
  logic [6:0]       entry_place [DEPTH];  // tile bits 4:0 and beat
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_older [DEPTH];  // entry_older[i][j]: entry i came before entry j
  logic [DEPTH-1:0] entry_on_ram [2];
  logic [DEPTH-1:0] entry_first [2];      // registered to shorten the SRAM write data path
  logic [DEPTH-1:0] remain_on_ram [2];
  logic [DEPTH-1:0] first_next [2];
  logic [DEPTH-1:0] entry_free;
  logic [DEPTH-1:0] entry_alloc;
  logic [DEPTH-1:0] entry_take;
  logic [6:0]       arrive_place;
  logic             arrive_ram;
  logic [1:0]       held_on_ram;
  logic [1:0]       ready_on_ram;
  logic             target;
  logic             target_held;
  logic             buffer_full;
  logic             push;
  logic             pop;

  assign arrive_place = {write_tile[4:0], beat_count};
  assign arrive_ram = write_tile[0];
  assign buffer_full = &entry_valid;

  // Beats per RAM
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int i = 0; i < DEPTH; i++) begin
        entry_on_ram[r][i] = entry_valid[i] && entry_place[i][2] == 1'(r);
      end
      held_on_ram[r] = |entry_on_ram[r];
      ready_on_ram[r] = held_on_ram[r] || (arrive && arrive_ram == 1'(r));
    end
  end

  // Write to the RAM that pass 2 is not reading when it has a beat. With pass 2 idle,
  // beats of the RAM that the arriving tile does not use go first, as they are older.
  function automatic logic pick_target(input logic reading, input logic reading_ram, input logic beat, input logic beat_ram, input logic [1:0] held);
    if (reading && (held[!reading_ram] || (beat && beat_ram == !reading_ram))) begin
      pick_target = !reading_ram;
    end else if (reading) begin
      pick_target = reading_ram;
    end else if (held[!beat_ram]) begin
      pick_target = !beat_ram;
    end else begin
      pick_target = beat_ram;
    end
  endfunction

  assign target = pick_target(read_valid, read_ram, arrive, arrive_ram, held_on_ram);

  assign target_held = held_on_ram[target];
  assign pop = write_grant && target_held;
  assign push = arrive && !(write_grant && !target_held && arrive_ram == target);
  assign entry_take = pop ? entry_first[target] : '0;

  // Free entry for the arriving beat
  always_comb begin
    entry_free = ~entry_valid | entry_take;
    entry_alloc = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (entry_free[i]) begin
        entry_alloc = DEPTH'(1 << i);
      end
    end
    if (!push) begin
      entry_alloc = '0;
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : entry
    logic         entry_clk;
    logic [255:0] stored_data;
    logic [6:0]   stored_place;

    czc_clock_gate gate (
      .clk(clk),
      .enable(entry_alloc[e]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_data <= port_data;
      stored_place <= arrive_place;
    end

    assign entry_data[e] = stored_data;
    assign entry_place[e] = stored_place;
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= (entry_valid & ~entry_take) | entry_alloc;
    end
  end

  // First entry of each RAM after this cycle
  always_comb begin
    for (int r = 0; r < 2; r++) begin
      remain_on_ram[r] = entry_on_ram[r] & ~entry_take;
      for (int i = 0; i < DEPTH; i++) begin
        first_next[r][i] = remain_on_ram[r][i];
        for (int j = 0; j < DEPTH; j++) begin
          if (remain_on_ram[r][j] && entry_older[j][i]) begin
            first_next[r][i] = 1'b0;
          end
        end
      end
      if (remain_on_ram[r] == '0 && arrive_ram == 1'(r)) begin
        first_next[r] = entry_alloc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      entry_first[0] <= '0;
      entry_first[1] <= '0;
    end else begin
      entry_first[0] <= first_next[0];
      entry_first[1] <= first_next[1];
    end
  end

  // Entry age
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (entry_alloc[j]) begin
          entry_older[i][j] <= entry_valid[i] && !entry_take[i];
        end else if (entry_alloc[i]) begin
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // STAGING WRITE
  logic [6:0]   held_place;
  logic [6:0]   write_place;
  logic         write_last;

  always_comb begin
    held_place = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (entry_first[target][i]) begin
        held_place = held_place | entry_place[i];
      end
    end
  end

  assign write_place = target_held ? held_place : arrive_place;
  assign write_valid = ready_on_ram[target];
  assign write_force = arrive && buffer_full;
  assign write_ram = target;
  assign write_word = {write_place[6:3], write_place[1:0]};

  // Staging write data
  // The write data select of the next cycle is registered once per 32-bit slice. The
  // next state of the pass 2 reader comes late, so the buffer's next state gives a target
  // RAM for each reader state (idle, reading RAM 0, reading RAM 1), and every slice picks
  // one of them from its own copy of the reader state.
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] ram_next;
  logic [1:0]       held_next;
  logic             arrive_next;
  logic             arrive_ram_next;
  logic [2:0]       target_choice;

  assign valid_next = (entry_valid & ~entry_take) | entry_alloc;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ram_next[i] = entry_alloc[i] ? arrive_ram : entry_place[i][2];
    end
    held_next[0] = |(valid_next & ~ram_next);
    held_next[1] = |(valid_next & ram_next);
  end

  assign arrive_next = engine_rst_n & tile_valid & !tile_abort;
  assign arrive_ram_next = write_tile[0] ^ (arrive & beat_count == 2'd3);
  assign target_choice[0] = pick_target(1'b0, 1'b0, arrive_next, arrive_ram_next, held_next);
  assign target_choice[1] = pick_target(1'b1, 1'b0, arrive_next, arrive_ram_next, held_next);
  assign target_choice[2] = pick_target(1'b1, 1'b1, arrive_next, arrive_ram_next, held_next);

  for (genvar s = 0; s < 8; s++) begin : write_slice
    (* keep *) logic [1:0][DEPTH-1:0] first;
    (* keep *) logic [1:0]            held;
    (* keep *) logic [2:0]            choice;
    (* keep *) logic                  reading;
    (* keep *) logic                  reading_ram;
    logic                             slice_target;
    logic [DEPTH-1:0]                 pick;
    logic                             use_held;
    logic [31:0]                      slice_data;

    always_ff @(posedge clk) begin
      if (!engine_rst_n) begin
        first <= '0;
        held <= 2'b00;
        choice <= 3'b000;
      end else begin
        first <= {first_next[1], first_next[0]};
        held <= held_next;
        choice <= target_choice;
      end
    end

    // The reader state arrives last and takes no reset here, because read_valid_next is
    // already low in reset.
    always_ff @(posedge clk) begin
      reading <= read_valid_next;
      reading_ram <= read_ram_next;
    end

    assign slice_target = reading ? choice[{1'b0, reading_ram} + 2'd1] : choice[0];
    assign pick = first[slice_target];
    assign use_held = held[slice_target];

    always_comb begin
      slice_data = '0;
      for (int i = 0; i < DEPTH; i++) begin
        slice_data = slice_data | (entry_data[i][32*s +: 32] & {32{pick[i]}});
      end
    end

    assign write_data[32*s +: 32] = use_held ? slice_data : port_data[32*s +: 32];
  end

  assign write_last = write_place[1:0] == 2'd3;
  assign last_written = write_grant && write_last;

  // Tiles of one RAM complete in order, those of the two RAMs may not.
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      staged_count[0] <= 5'd0;
      staged_count[1] <= 5'd0;
    end else if (last_written) begin
      staged_count[target] <= staged_count[target] + 5'd1;
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      tile_credit <= 3'd0;
    end else begin
      tile_credit <= 3'(read_done) + (abort ? {1'b0, beat_count} : 3'd0);
    end
  end

endmodule
