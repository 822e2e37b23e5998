// Sector reader that fetches tile headers, reads packed words in order and drives the sector port.
module czc_sector_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         p2_valid,
  input  logic [1:0]   p2_beat,
  input  logic [5:0]   p2_tile,
  input  logic         p2_start,
  output logic         p2_start_ok,

  output logic         hdr_req,
  output logic [5:0]   hdr_tile,
  input  logic         hdr_grant,
  input  logic         hdr_rvalid,
  input  logic [47:0]  hdr_addr,
  input  logic [1:0]   hdr_size,

  output logic         read_valid,    // a tile is being read, stalled or not
  output logic [5:0]   read_tile,
  output logic [1:0]   read_index,
  output logic [7:0]   read_ram_copy, // read_tile[0], one copy per 32-bit slice
  input  logic         read_ready,    // the word is taken in this cycle unless stalled
  input  logic [255:0] read_data,
  input  logic [255:0] hold_data,

  input  logic         sector_stall,
  output logic         sector_valid,
  output logic [255:0] sector_data,
  output logic [47:0]  sector_addr,
  output logic [1:0]   sector_index,
  output logic [1:0]   sector_size
);

  // CLOCK GATES
  // The issue stage and the output register move only without a stall. The read data stage
  // and the holding stage also take the word of a read issued just before the stall.
  logic advance_clk;
  logic path_clk;
  logic delivered;

  czc_clock_gate advance_gate (
    .clk(clk),
    .enable(~sector_stall | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(advance_clk)
  );

  czc_clock_gate path_gate (
    .clk(clk),
    .enable(~sector_stall | delivered | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(path_clk)
  );

  // TILES SEEN ON PASS 2
  // A header is read only after the tile's beat 0 has appeared, because the front writes the
  // header word before that beat.
  logic [5:0] seen_next;
  logic       beat_zero;

  assign beat_zero = p2_valid & (p2_beat == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_next <= 6'd0;
    end else if (beat_zero) begin
      seen_next <= p2_tile + 6'd1;
    end
  end

  // HEADER REQUESTS
  // At most two headers are requested or held ahead of the reader. The next request is raised
  // in the grant cycle, because the arbiter does not take a request in its own grant cycle.
  // The reader's take comes late, so both outcomes are formed first and take picks one.
  logic [5:0] fetch_tile;
  logic       fetch_seen;
  logic [1:0] claimed;
  logic       raise_ready;
  logic       raise_kept;
  logic       take;
  logic [1:0] claimed_kept;
  logic [1:0] claimed_taken;

  assign fetch_tile = hdr_tile + {5'd0, hdr_req & hdr_grant};
  assign fetch_seen = (fetch_tile != seen_next) | (beat_zero & (p2_tile == fetch_tile));
  assign raise_ready = (~hdr_req | hdr_grant) & fetch_seen;
  assign raise_kept = raise_ready & (claimed != 2'd2);
  assign claimed_kept = claimed + {1'b0, raise_kept};
  assign claimed_taken = claimed + {1'b0, raise_ready} - 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_req <= 1'b0;
      hdr_tile <= 6'd0;
      claimed <= 2'd0;
    end else begin
      hdr_req <= (take ? raise_ready : raise_kept) | (hdr_req & ~hdr_grant);
      hdr_tile <= fetch_tile;
      claimed <= take ? claimed_taken : claimed_kept;
    end
  end

  // HEADER QUEUE
  // Three entries, two for headers ahead of the reader and one for the tile being read.
  // The reader addresses its header in place through current_slot, so the late take
  // decision loads two bits and not the 48-bit sideband.
  logic [47:0] queue_addr [3];
  logic [1:0]  queue_size [3];
  logic [1:0]  queue_count;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic        push;
  logic        pop;

  assign push = hdr_rvalid;
  assign pop = take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      queue_count <= pop ? queue_count + {1'b0, push} - 2'd1 : queue_count + {1'b0, push};
      if (pop) begin
        queue_head <= queue_head == 2'd2 ? 2'd0 : queue_head + 2'd1;
      end
      if (push) begin
        queue_tail <= queue_tail == 2'd2 ? 2'd0 : queue_tail + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      queue_addr[queue_tail] <= hdr_addr;
      queue_size[queue_tail] <= hdr_size;
    end
  end

  // READER
  // The reader's decisions are made as if unstalled, and sector_stall only gates them at the
  // end. The registers on advance_clk do not move under a stall, so they take the unstalled
  // decisions directly.
  logic        current_valid;
  logic [1:0]  current_slot;
  logic [47:0] current_addr;
  logic [1:0]  current_size;
  logic        read_ack;
  logic        done_go;
  logic        done;
  logic        take_go;

  assign done_go = read_ready & (read_index == current_size - 2'd1);
  assign take_go = (~current_valid | done_go) & ((queue_count != 2'd0) | hdr_rvalid);
  assign read_ack = read_ready & ~sector_stall;
  assign done = done_go & ~sector_stall;
  assign take = take_go & ~sector_stall;
  assign read_valid = current_valid;

  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      read_tile <= 6'd0;
      read_index <= 2'd0;
    end else begin
      if (take_go) begin
        current_valid <= 1'b1;
      end else if (done_go) begin
        current_valid <= 1'b0;
      end
      if (done_go) begin
        read_tile <= read_tile + 6'd1;
        read_index <= 2'd0;
      end else if (read_ready) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : ram_copy
    (* keep *) logic ram;

    always_ff @(posedge advance_clk) begin
      if (!rst_n) begin
        ram <= 1'b0;
      end else if (done_go) begin
        ram <= ~ram;
      end
    end

    assign read_ram_copy[s] = ram;
  end

  // With the queue empty the arriving header is written at the head in the take cycle.
  always_ff @(posedge advance_clk) begin
    if (take_go) begin
      current_slot <= queue_head;
      current_size <= (queue_count != 2'd0) ? queue_size[queue_head] : hdr_size;
    end
  end

  assign current_addr = queue_addr[current_slot];

  // SLOT HANDSHAKE
  // A tile counts until its last packed word is read, which is after its header was read.
  // Both counts are formed ahead of the stall, which picks one.
  logic [5:0] outstanding;
  logic [5:0] outstanding_kept;
  logic [5:0] outstanding_done;

  assign outstanding_kept = outstanding + {5'd0, p2_start};
  assign outstanding_done = outstanding_kept - 6'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 6'd0;
      p2_start_ok <= 1'b1;
    end else if (done) begin
      outstanding <= outstanding_done;
      p2_start_ok <= outstanding_done < 6'd32;
    end else begin
      outstanding <= outstanding_kept;
      p2_start_ok <= outstanding_kept < 6'd32;
    end
  end

  // READ DATA STAGE
  logic [1:0]  delivered_index;
  logic [1:0]  delivered_size;
  logic [47:0] delivered_addr;

  always_ff @(posedge path_clk) begin
    if (!rst_n) begin
      delivered <= 1'b0;
    end else begin
      delivered <= read_ack;
    end
  end

  always_ff @(posedge path_clk) begin
    delivered_index <= read_index;
    delivered_size <= current_size;
    delivered_addr <= current_addr;
  end

  // HOLDING STAGE
  // Holds the word of a read that was issued in the cycle before a stall. A stalled reader
  // issues nothing, so the stage is always empty again when a new word arrives.
  logic        hold_valid;
  logic [1:0]  hold_index;
  logic [1:0]  hold_size;
  logic [47:0] hold_addr;

  always_ff @(posedge path_clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= sector_stall & (hold_valid | delivered);
    end
  end

  always_ff @(posedge path_clk) begin
    hold_index <= delivered_index;
    hold_size <= delivered_size;
    hold_addr <= delivered_addr;
  end

  // OUTPUT REGISTER
  // The hold flag is copied per 32-bit slice of the sector data.
  always_ff @(posedge advance_clk) begin
    if (!rst_n) begin
      sector_valid <= 1'b0;
    end else begin
      sector_valid <= hold_valid | delivered;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : data_slice
    (* keep *) logic slice_hold;
    logic [31:0]     slice_data;

    always_ff @(posedge path_clk) begin
      if (!rst_n) begin
        slice_hold <= 1'b0;
      end else begin
        slice_hold <= sector_stall & (hold_valid | delivered);
      end
    end

    always_ff @(posedge advance_clk) begin
      slice_data <= slice_hold ? hold_data[32*s +: 32] : read_data[32*s +: 32];
    end

    assign sector_data[32*s +: 32] = slice_data;
  end

  always_ff @(posedge advance_clk) begin
    sector_addr <= hold_valid ? hold_addr : delivered_addr;
    sector_index <= hold_valid ? hold_index : delivered_index;
    sector_size <= hold_valid ? hold_size : delivered_size;
  end

endmodule
