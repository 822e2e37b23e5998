// Chalet-ZC top level: four engines on the west-to-east spine.
module chalet_zc (
  input  logic          clk,
  input  logic          rst_n,

  // WEST STREAMS
  input  logic [3:0]    in_valid,
  output logic [3:0]    in_ready,
  input  logic [3:0]    in_cfg,
  input  logic [3:0]    in_last,
  input  logic [1023:0] in_data,
  input  logic [191:0]  in_addr,

  // EAST BUS
  output logic [3:0]    out_valid,
  input  logic          out_ready,
  output logic [1023:0] out_data,
  output logic [191:0]  out_addr,
  output logic [7:0]    out_sector,
  output logic [7:0]    out_size,

  // SCAN
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  // RESET
  logic [3:0] engine_rst_n;
  logic spine_reset;
  logic ready_allow;

  czc_reset_pipe u_reset_pipe (
    .clk          (clk),
    .rst_n        (rst_n),
    .engine_rst_n (engine_rst_n),
    .spine_reset  (spine_reset),
    .ready_allow  (ready_allow)
  );

  // INGRESS
  logic [3:0]    tile_valid;
  logic [3:0]    tile_abort;
  logic [1023:0] tile_data;
  logic [191:0]  tile_addr;
  logic [3:0]    tile_enable;
  logic [7:0]    tile_max_sectors;
  logic [11:0]   tile_credit;

  for (genvar s = 0; s < 4; s++) begin : g_stream
    czc_ingress u_ingress (
      .clk              (clk),
      .spine_reset      (spine_reset),
      .ready_allow      (ready_allow),
      .scan_en          (scan_en),
      .in_valid         (in_valid[s]),
      .in_ready         (in_ready[s]),
      .in_cfg           (in_cfg[s]),
      .in_last          (in_last[s]),
      .in_data          (in_data[256*s +: 256]),
      .in_addr          (in_addr[48*s +: 48]),
      .tile_valid       (tile_valid[s]),
      .tile_abort       (tile_abort[s]),
      .tile_data        (tile_data[256*s +: 256]),
      .tile_addr        (tile_addr[48*s +: 48]),
      .tile_enable      (tile_enable[s]),
      .tile_max_sectors (tile_max_sectors[2*s +: 2]),
      .tile_credit      (tile_credit[3*s +: 3])
    );
  end

  // EGRESS
  logic [3:0]    sector_valid;
  logic [1023:0] sector_data;
  logic [191:0]  sector_addr;
  logic [7:0]    sector_index;
  logic [7:0]    sector_size;
  logic [3:0]    sector_stall;

  czc_egress u_egress (
    .clk          (clk),
    .spine_reset  (spine_reset),
    .scan_en      (scan_en),
    .sector_valid (sector_valid),
    .sector_data  (sector_data),
    .sector_addr  (sector_addr),
    .sector_index (sector_index),
    .sector_size  (sector_size),
    .sector_stall (sector_stall),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_data     (out_data),
    .out_addr     (out_addr),
    .out_sector   (out_sector),
    .out_size     (out_size)
  );

  // ENGINES
  czc_engine u_engine0 (
    .clk              (clk),
    .rst_n            (engine_rst_n[0]),
    .tile_valid       (tile_valid[0]),
    .tile_abort       (tile_abort[0]),
    .tile_data        (tile_data[255:0]),
    .tile_addr        (tile_addr[47:0]),
    .tile_enable      (tile_enable[0]),
    .tile_max_sectors (tile_max_sectors[1:0]),
    .tile_credit      (tile_credit[2:0]),
    .sector_valid     (sector_valid[0]),
    .sector_data      (sector_data[255:0]),
    .sector_addr      (sector_addr[47:0]),
    .sector_index     (sector_index[1:0]),
    .sector_size      (sector_size[1:0]),
    .sector_stall     (sector_stall[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (scan_out[7:0])
  );

  czc_engine u_engine1 (
    .clk              (clk),
    .rst_n            (engine_rst_n[1]),
    .tile_valid       (tile_valid[1]),
    .tile_abort       (tile_abort[1]),
    .tile_data        (tile_data[511:256]),
    .tile_addr        (tile_addr[95:48]),
    .tile_enable      (tile_enable[1]),
    .tile_max_sectors (tile_max_sectors[3:2]),
    .tile_credit      (tile_credit[5:3]),
    .sector_valid     (sector_valid[1]),
    .sector_data      (sector_data[511:256]),
    .sector_addr      (sector_addr[95:48]),
    .sector_index     (sector_index[3:2]),
    .sector_size      (sector_size[3:2]),
    .sector_stall     (sector_stall[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[15:8]),
    .scan_out         (scan_out[15:8])
  );

  czc_engine u_engine2 (
    .clk              (clk),
    .rst_n            (engine_rst_n[2]),
    .tile_valid       (tile_valid[2]),
    .tile_abort       (tile_abort[2]),
    .tile_data        (tile_data[767:512]),
    .tile_addr        (tile_addr[143:96]),
    .tile_enable      (tile_enable[2]),
    .tile_max_sectors (tile_max_sectors[5:4]),
    .tile_credit      (tile_credit[8:6]),
    .sector_valid     (sector_valid[2]),
    .sector_data      (sector_data[767:512]),
    .sector_addr      (sector_addr[143:96]),
    .sector_index     (sector_index[5:4]),
    .sector_size      (sector_size[5:4]),
    .sector_stall     (sector_stall[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[23:16]),
    .scan_out         (scan_out[23:16])
  );

  czc_engine u_engine3 (
    .clk              (clk),
    .rst_n            (engine_rst_n[3]),
    .tile_valid       (tile_valid[3]),
    .tile_abort       (tile_abort[3]),
    .tile_data        (tile_data[1023:768]),
    .tile_addr        (tile_addr[191:144]),
    .tile_enable      (tile_enable[3]),
    .tile_max_sectors (tile_max_sectors[7:6]),
    .tile_credit      (tile_credit[11:9]),
    .sector_valid     (sector_valid[3]),
    .sector_data      (sector_data[1023:768]),
    .sector_addr      (sector_addr[191:144]),
    .sector_index     (sector_index[7:6]),
    .sector_size      (sector_size[7:6]),
    .sector_stall     (sector_stall[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_in[31:24]),
    .scan_out         (scan_out[31:24])
  );

  // SPINE SCAN
  // The flow stitches the spine's four chains on scan_in and scan_out bits
  // 35 to 32, so the RTL leaves those inputs open and ties the outputs low.
  assign scan_out[35:32] = 4'd0;

endmodule
