// Sector registers, lane compaction and the east port.
module czc_egress (
  input  logic          clk,
  input  logic          spine_reset,
  input  logic          scan_en,

  // ENGINE SECTOR PORTS
  input  logic [3:0]    sector_valid,
  input  logic [1023:0] sector_data,
  input  logic [191:0]  sector_addr,
  input  logic [7:0]    sector_index,
  input  logic [7:0]    sector_size,
  output logic [3:0]    sector_stall,

  // EAST PORT
  output logic [3:0]    out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic [191:0]  out_addr,
  output logic [7:0]    out_sector,
  output logic [7:0]    out_size
);

  typedef struct packed {
    logic [1:0]   size;
    logic [1:0]   index;
    logic [47:0]  addr;
    logic [255:0] data;
  } sector_t;

  // STALL
  // The registered out_ready is copied for each engine column and for the east queue, because
  // one register cannot reach engines 200 um apart within the cycle. The copies have no reset.
  // They only copy out_ready, and every gate below is open in reset whatever their value.
  (* keep *) logic stall_west;  // engines 0 and 2
  (* keep *) logic stall_east;  // engines 1 and 3
  (* keep *) logic stall_queue; // packed registers and east queue
  logic [3:0] advance;
  logic [3:0] stage_open;
  logic       queue_advance;
  logic       packed_open;

  always_ff @(posedge clk) begin
    stall_west <= ~out_ready;
    stall_east <= ~out_ready;
    stall_queue <= ~out_ready;
  end

  assign sector_stall = {stall_east, stall_west, stall_east, stall_west};
  assign advance = ~sector_stall;
  assign queue_advance = ~stall_queue;

  // A synchronous reset needs a running clock, so every gate on this path is held open in reset.
  assign stage_open = advance | {4{spine_reset}};
  assign packed_open = queue_advance | spine_reset;

  // SECTOR REGISTERS
  logic [3:0]    spine_valid;
  sector_t [3:0] spine_sector;

  for (genvar e = 0; e < 4; e++) begin : g_engine
    logic spine_clk;

    czc_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_open[e]),
      .test_enable (scan_en),
      .gated_clk   (spine_clk)
    );

    always_ff @(posedge spine_clk) begin
      spine_valid[e] <= ~spine_reset & sector_valid[e];
      spine_sector[e].size <= sector_size[2*e +: 2];
      spine_sector[e].index <= sector_index[2*e +: 2];
      spine_sector[e].addr <= sector_addr[48*e +: 48];
      spine_sector[e].data <= sector_data[256*e +: 256];
    end
  end

  // COMPACTION
  // Lane l takes the l-th valid sector in engine order, as an AND-OR of
  // one-hot selects made from the sector valid registers. A lane without a
  // sector may carry any data, so the last candidate of each lane takes
  // whatever the others leave.
  logic [3:0]    lane_valid;
  sector_t [3:0] lane_sector;
  logic [3:0]    pick0;
  logic [3:1]    pick1;
  logic [3:2]    pick2;

  function automatic sector_t masked(logic select, sector_t value);
    return {$bits(sector_t){select}} & value;
  endfunction

  assign pick0[0] = spine_valid[0];
  assign pick0[1] = ~spine_valid[0] & spine_valid[1];
  assign pick0[2] = ~spine_valid[0] & ~spine_valid[1] & spine_valid[2];
  assign pick0[3] = ~(spine_valid[0] | spine_valid[1] | spine_valid[2]);

  assign pick1[1] = spine_valid[0] & spine_valid[1];
  assign pick1[2] = (spine_valid[0] ^ spine_valid[1]) & spine_valid[2];
  assign pick1[3] = ~(pick1[1] | pick1[2]);

  assign pick2[2] = spine_valid[0] & spine_valid[1] & spine_valid[2];
  assign pick2[3] = ~pick2[2];

  assign lane_valid[0] = |spine_valid;
  assign lane_valid[1] = pick1[1] | ((spine_valid[0] | spine_valid[1]) & (spine_valid[2] | spine_valid[3])) | (spine_valid[2] & spine_valid[3]);
  assign lane_valid[2] = pick2[2] | ((pick1[1] | pick1[2]) & spine_valid[3]);
  assign lane_valid[3] = &spine_valid;

  assign lane_sector[0] = masked(pick0[0], spine_sector[0]) | masked(pick0[1], spine_sector[1]) | masked(pick0[2], spine_sector[2]) | masked(pick0[3], spine_sector[3]);
  assign lane_sector[1] = masked(pick1[1], spine_sector[1]) | masked(pick1[2], spine_sector[2]) | masked(pick1[3], spine_sector[3]);
  assign lane_sector[2] = masked(pick2[2], spine_sector[2]) | masked(pick2[3], spine_sector[3]);
  assign lane_sector[3] = spine_sector[3];

  // COMPACTED REGISTER
  logic [3:0]    packed_valid;
  sector_t [3:0] packed_sector;

  for (genvar l = 0; l < 4; l++) begin : g_packed
    logic packed_clk;

    czc_clock_gate u_gate (
      .clk         (clk),
      .enable      (packed_open),
      .test_enable (scan_en),
      .gated_clk   (packed_clk)
    );

    always_ff @(posedge packed_clk) begin
      packed_valid[l] <= ~spine_reset & lane_valid[l];
      packed_sector[l] <= lane_sector[l];
    end
  end

  // EAST QUEUE
  // Two entries in place of an east register with a skid, so that no clock gate waits for
  // out_ready. A compacted set is written whenever the stall copy allows it, and at most one
  // entry is then full, because a set written while out_ready was low stalls the next cycle.
  // out_ready only moves the read pointer and the entry valid bits.
  logic [1:0][3:0] entry_valid;
  sector_t [1:0][3:0] entry_sector;
  logic        write_pointer;
  logic        read_pointer;
  logic        write;
  logic        read;
  logic [3:0]  head_valid;

  assign write = queue_advance & packed_valid[0];
  assign head_valid = entry_valid[read_pointer];
  assign read = head_valid[0] & out_ready;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      entry_valid <= '0;
    end else begin
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (read) begin
        read_pointer <= ~read_pointer;
      end
      for (int n = 0; n < 2; n++) begin
        if (write && write_pointer == 1'(n)) begin
          entry_valid[n] <= packed_valid;
        end else if (read && read_pointer == 1'(n)) begin
          entry_valid[n] <= '0;
        end
      end
    end
  end

  for (genvar n = 0; n < 2; n++) begin : g_entry
    logic entry_clk;

    czc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_pointer == 1'(n)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_sector[n] <= packed_sector;
    end
  end

  // EAST PORT
  // The read pointer is copied for each 32-bit slice of a lane, so that no copy drives more than
  // one slice of output selects.
  for (genvar l = 0; l < 4; l++) begin : g_east
    sector_t head;

    for (genvar s = 0; s < 10; s++) begin : g_slice
      localparam int LOW = 32 * s;
      localparam int HIGH = (LOW + 32 > $bits(sector_t)) ? $bits(sector_t) : LOW + 32;
      (* keep *) logic select;

      always_ff @(posedge clk) begin
        if (spine_reset) begin
          select <= 1'b0;
        end else if (read) begin
          select <= ~read_pointer;
        end
      end

      assign head[HIGH-1:LOW] = select ? entry_sector[1][l][HIGH-1:LOW] : entry_sector[0][l][HIGH-1:LOW];
    end

    assign out_valid[l] = head_valid[l];
    assign out_data[256*l +: 256] = head.data;
    assign out_addr[48*l +: 48] = head.addr;
    assign out_sector[2*l +: 2] = head.index;
    assign out_size[2*l +: 2] = head.size;
  end

endmodule
