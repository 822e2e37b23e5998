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

  // The checks hold from the first reset on, because every flop powers up unknown. The flag feeds
  // only the assertions, so synthesis removes it.
  logic checks_armed = 1'b0;
  always_ff @(posedge clk) checks_armed <= checks_armed | spine_reset;

  typedef struct packed {
    logic [1:0]   size;
    logic [1:0]   index;
    logic [47:0]  addr;
    logic [255:0] data;
  } sector_t;

  // STALL
  // The registered out_ready is copied for each engine column and for the east port, because
  // one register cannot reach engines 200 um apart within the cycle. The copies have no reset.
  // They only copy out_ready, and every valid bit below is cleared in reset whatever their value.
  (* keep *) logic stall_west;  // engines 0 and 2
  (* keep *) logic stall_east;  // engines 1 and 3
  (* keep *) logic stall_port;  // compacted register and east slots
  logic [3:0] advance;
  logic [3:0] stage_open;
  logic       port_advance;
  logic       packed_open;

  always_ff @(posedge clk) begin
    stall_west <= ~out_ready;
    stall_east <= ~out_ready;
    stall_port <= ~out_ready;
  end

  assign sector_stall = {stall_east, stall_west, stall_east, stall_west};
  assign advance = ~sector_stall;
  assign port_advance = ~stall_port;

  // A synchronous reset needs a running clock, so every gate on this path is held open in reset.
  assign stage_open = advance | {4{spine_reset}};
  assign packed_open = port_advance | spine_reset;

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

  // EAST SLOTS
  // out_ready arrives late, so it reaches only the slot valid bits, the read pointer copies and the
  // stall copies, and the slot clock gates open on registered signals alone. Both slots are full
  // only after a cycle with out_ready low, and the stall then holds the next set back.
  logic [1:0][3:0] slot_valid;     // [slot][lane], slot 0 is A
  logic [1:0]      slot_fill;
  logic            arrival;
  logic            presented;
  (* keep *) logic write_slot;
  (* keep *) logic read_slot;      // for the valid bits and out_valid

  assign arrival = port_advance & packed_valid[0];
  assign slot_fill[0] = arrival & ~write_slot;
  assign slot_fill[1] = arrival & write_slot;
  assign presented = read_slot ? slot_valid[1][0] : slot_valid[0][0];

  always_ff @(posedge clk) begin
    write_slot <= ~spine_reset & (write_slot ^ arrival);
    read_slot <= ~spine_reset & (read_slot ^ (out_ready & presented));
  end

  for (genvar b = 0; b < 2; b++) begin : g_valid
    always_ff @(posedge clk) begin
      if (spine_reset) begin
        slot_valid[b] <= '0;
      end else if (slot_fill[b]) begin
        slot_valid[b] <= packed_valid;
      end else if (out_ready & (read_slot == b)) begin
        slot_valid[b] <= '0;
      end
    end
  end

  assign out_valid = read_slot ? slot_valid[1] : slot_valid[0];

  // SLOT REGISTERS AND PORT SELECT
  sector_t [3:0] east_sector;

  for (genvar l = 0; l < 4; l++) begin : g_east
    sector_t [1:0] slot_sector;

    for (genvar b = 0; b < 2; b++) begin : g_slot
      logic slot_clk;

      czc_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_fill[b]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        slot_sector[b] <= packed_sector[l];
      end
    end

    // Each 32-bit slice keeps its own read pointer copy for its selects, and works out the copy's
    // next state from that copy alone.
    for (genvar s = 0; s < 10; s++) begin : g_slice
      localparam int LOW = 32 * s;
      localparam int HIGH = (LOW + 32 > $bits(sector_t)) ? $bits(sector_t) : LOW + 32;
      (* keep *) logic read_copy;  // read_slot

      always_ff @(posedge clk) begin
        read_copy <= ~spine_reset & (read_copy ^ (out_ready & (read_copy ? slot_valid[1][0] : slot_valid[0][0])));
      end

      assign east_sector[l][HIGH-1:LOW] = read_copy ? slot_sector[1][HIGH-1:LOW] : slot_sector[0][HIGH-1:LOW];

      assert property (@(posedge clk) disable iff (spine_reset | ~checks_armed) read_copy == read_slot);
    end

    assign out_data[256*l +: 256] = east_sector[l].data;
    assign out_addr[48*l +: 48] = east_sector[l].addr;
    assign out_sector[2*l +: 2] = east_sector[l].index;
    assign out_size[2*l +: 2] = east_sector[l].size;
  end

  // CHECKS
  // A compacted set fills lanes from lane 0 and must find its slot empty.
  assert property (@(posedge clk) disable iff (spine_reset | ~checks_armed) packed_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111});
  assert property (@(posedge clk) disable iff (spine_reset | ~checks_armed) ~arrival | (slot_valid[write_slot] == 4'b0000));

endmodule
