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
  // The registered out_ready is copied for each engine column and for the east port, because
  // one register cannot reach engines 200 um apart within the cycle. The copies have no reset.
  // They only copy out_ready, and every valid bit below is cleared in reset whatever their value.
  (* keep *) logic stall_west;  // engines 0 and 2
  (* keep *) logic stall_east;  // engines 1 and 3
  (* keep *) logic stall_port;  // packed registers, east register and skid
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

  // EAST REGISTER AND SKID
  // The stall lands one cycle after out_ready falls, and the sectors that move in that cycle go to
  // the skid. While the skid is full the stall is still set, so nothing else arrives.
  // out_ready comes late in the cycle, so it selects the east register's inputs and reaches no
  // clock gate. The gates open on registered signals only, and the valid bits run on the free clock.
  logic [3:0]    skid_valid;
  logic [3:0]    east_valid;
  logic [3:0]    skid_valid_next;
  logic [3:0]    east_valid_next;
  sector_t [3:0] skid_sector;
  sector_t [3:0] east_sector;
  logic          skid_full;
  logic          east_full;
  logic          skid_drain;
  logic          skid_fill;
  logic          east_load;
  logic          east_drain;
  logic          skid_open;
  logic          east_open;

  assign skid_full = skid_valid[0];
  assign east_full = east_valid[0];
  assign skid_drain = skid_full & out_ready;
  assign skid_fill = ~skid_full & port_advance & east_full & ~out_ready;
  assign east_load = ~skid_full & port_advance & (~east_full | out_ready);
  assign east_drain = ~skid_full & ~port_advance & out_ready;
  assign skid_open = ~skid_full & port_advance & east_full;
  assign east_open = skid_full | port_advance;

  always_comb begin
    skid_valid_next = skid_valid;
    east_valid_next = east_valid;
    if (skid_fill) begin
      skid_valid_next = packed_valid;
    end else if (skid_drain) begin
      skid_valid_next = '0;
    end
    if (skid_drain) begin
      east_valid_next = skid_valid;
    end else if (east_load) begin
      east_valid_next = packed_valid;
    end else if (east_drain) begin
      east_valid_next = '0;
    end
    if (spine_reset) begin
      skid_valid_next = '0;
      east_valid_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    skid_valid <= skid_valid_next;
    east_valid <= east_valid_next;
  end

  for (genvar l = 0; l < 4; l++) begin : g_east
    logic east_clk;
    logic skid_clk;

    czc_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (east_open),
      .test_enable (scan_en),
      .gated_clk   (east_clk)
    );

    czc_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_open),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_sector[l] <= packed_sector[l];
    end

    // Each 32-bit slice keeps its own copies of the stall, the compacted lane 0 valid bit and the
    // east and skid full states, and works out their next states itself. out_ready then meets
    // local gates only, and no gate drives more than one slice.
    for (genvar s = 0; s < 10; s++) begin : g_slice
      localparam int LOW = 32 * s;
      localparam int HIGH = (LOW + 32 > $bits(sector_t)) ? $bits(sector_t) : LOW + 32;
      (* keep *) logic stall;      // stall_port
      (* keep *) logic arriving;   // packed_valid[0]
      (* keep *) logic east_held;  // east_full
      (* keep *) logic skid_held;  // skid_full
      logic take;

      always_ff @(posedge clk) begin
        stall <= ~out_ready;
        if (packed_open) begin
          arriving <= ~spine_reset & lane_valid[0];
        end
        east_held <= ~spine_reset & (skid_held | (east_held & ~out_ready) | (~stall & arriving));
        skid_held <= ~spine_reset & ~out_ready & (skid_held | (~stall & east_held & arriving));
      end

      assign take = out_ready | (~east_held & ~skid_held);

      always_ff @(posedge east_clk) begin
        if (take) begin
          east_sector[l][HIGH-1:LOW] <= skid_held ? skid_sector[l][HIGH-1:LOW] : packed_sector[l][HIGH-1:LOW];
        end
      end
    end

    assign out_valid[l] = east_valid[l];
    assign out_data[256*l +: 256] = east_sector[l].data;
    assign out_addr[48*l +: 48] = east_sector[l].addr;
    assign out_sector[2*l +: 2] = east_sector[l].index;
    assign out_size[2*l +: 2] = east_sector[l].size;
  end

endmodule
