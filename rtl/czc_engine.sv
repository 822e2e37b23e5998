// Compression engine: two passes over each tile, staged in SRAM, packed into sectors.
module czc_engine (
  input  logic         clk,
  input  logic         rst_n,

  // TILE PORT
  input  logic         tile_valid,
  input  logic         tile_abort,
  input  logic [255:0] tile_data,
  input  logic [47:0]  tile_addr,
  input  logic         tile_enable,
  input  logic [1:0]   tile_max_sectors,
  output logic [2:0]   tile_credit,

  // SECTOR PORT
  output logic         sector_valid,
  output logic [255:0] sector_data,
  output logic [47:0]  sector_addr,
  output logic [1:0]   sector_index,
  output logic [1:0]   sector_size,
  input  logic         sector_stall,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Chains are stitched on the placed database.
  assign scan_out = 8'd0;

  // PASS 1 AND STAGING WRITES
  logic            engine_rst_n;
  logic            beat_valid;
  logic [1:0]      beat_index;
  logic [5:0]      beat_tile;
  logic [255:0]    beat_data;
  logic [47:0]     beat_addr;
  logic            beat_enable;
  logic [1:0]      beat_max_sectors;
  logic            abort;
  logic            write_valid;
  logic            write_force;
  logic            write_ram;
  logic [5:0]      write_word;
  logic [255:0]    write_data;
  logic            write_grant;
  logic            last_written;
  logic [1:0][4:0] staged_count;
  logic            read_done;
  logic            read_valid;
  logic            read_ram;
  logic            read_valid_next;
  logic            read_ram_next;
  logic [5:0]      read_word;
  logic            read_grant;
  logic [255:0]    read_data;

  czc_tile_in u_tile_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .engine_rst_n     (engine_rst_n),
    .tile_valid       (tile_valid),
    .tile_abort       (tile_abort),
    .tile_data        (tile_data),
    .tile_addr        (tile_addr),
    .tile_enable      (tile_enable),
    .tile_max_sectors (tile_max_sectors),
    .tile_credit      (tile_credit),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_tile        (beat_tile),
    .beat_data        (beat_data),
    .beat_addr        (beat_addr),
    .beat_enable      (beat_enable),
    .beat_max_sectors (beat_max_sectors),
    .abort            (abort),
    .write_valid      (write_valid),
    .write_force      (write_force),
    .write_ram        (write_ram),
    .write_word       (write_word),
    .write_data       (write_data),
    .write_grant      (write_grant),
    .last_written     (last_written),
    .staged_count     (staged_count),
    .read_valid       (read_valid),
    .read_ram         (read_ram),
    .read_valid_next  (read_valid_next),
    .read_ram_next    (read_ram_next),
    .read_done        (read_done)
  );

  logic         emit_next;
  logic         emit_valid;
  logic [5:0]   emit_tile;
  logic [50:0]  emit_plane;
  logic [49:0]  emit_header;
  logic [5:0]   done_tile;
  logic [5:0]   written_tile;

  czc_plane_stats u_plane_stats (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_index       (beat_index),
    .beat_tile        (beat_tile),
    .beat_data        (beat_data),
    .beat_addr        (beat_addr),
    .beat_enable      (beat_enable),
    .beat_max_sectors (beat_max_sectors),
    .abort            (abort),
    .abort_tile       (beat_tile),
    .emit_next        (emit_next),
    .emit_valid       (emit_valid),
    .emit_tile        (emit_tile),
    .emit_plane       (emit_plane),
    .emit_header      (emit_header),
    .done_tile        (done_tile)
  );

  czc_stage_buf u_stage_buf (
    .clk         (clk),
    .rst_n       (engine_rst_n),
    .scan_en     (scan_en),
    .write_valid (write_valid),
    .write_force (write_force),
    .write_ram   (write_ram),
    .write_word  (write_word),
    .write_data  (write_data),
    .write_grant (write_grant),
    .read_valid  (read_valid),
    .read_ram    (read_ram),
    .read_word   (read_word),
    .read_grant  (read_grant),
    .read_data   (read_data)
  );

  // METADATA
  logic         plane_ask;
  logic [5:0]   plane_ask_tile;
  logic         plane_grant;
  logic         plane_rvalid;
  logic [50:0]  plane_rdata;
  logic         hdr_req;
  logic [5:0]   hdr_tile;
  logic         hdr_grant;
  logic         hdr_rvalid;
  logic [47:0]  hdr_addr;
  logic [1:0]   hdr_size;

  czc_meta_buf u_meta_buf (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .emit_next      (emit_next),
    .emit_valid     (emit_valid),
    .emit_tile      (emit_tile),
    .emit_plane     (emit_plane),
    .emit_header    (emit_header),
    .written_tile   (written_tile),
    .plane_ask      (plane_ask),
    .plane_ask_tile (plane_ask_tile),
    .plane_grant    (plane_grant),
    .plane_rvalid   (plane_rvalid),
    .plane_rdata    (plane_rdata),
    .hdr_req        (hdr_req),
    .hdr_tile       (hdr_tile),
    .hdr_grant      (hdr_grant),
    .hdr_rvalid     (hdr_rvalid),
    .hdr_addr       (hdr_addr),
    .hdr_size       (hdr_size)
  );

  // PASS 2
  logic         p2_start;
  logic         p2_start_ok;
  logic         p2_valid;
  logic [1:0]   p2_beat;
  logic [5:0]   p2_tile;
  logic [255:0] p2_data;
  logic         p2_raw;
  logic [1:0]   p2_size;
  logic [47:0]  p2_counts;
  logic [3:0][5:0] p2_width;
  logic [31:0]  p2_anchor;
  logic [31:0]  p2_gx;
  logic [31:0]  p2_gy;

  czc_residual u_residual (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .scan_en        (scan_en),
    .staged_count   (staged_count),
    .staged_now     (last_written),
    .staged_ram     (write_ram),
    .read_valid     (read_valid),
    .read_ram       (read_ram),
    .read_valid_next(read_valid_next),
    .read_ram_next  (read_ram_next),
    .read_word      (read_word),
    .read_grant     (read_grant),
    .read_data      (read_data),
    .read_done      (read_done),
    .emit_valid     (emit_valid),
    .emit_tile      (emit_tile),
    .emit_plane     (emit_plane),
    .done_tile      (done_tile),
    .written_tile   (written_tile),
    .plane_ask      (plane_ask),
    .plane_ask_tile (plane_ask_tile),
    .plane_grant    (plane_grant),
    .plane_rvalid   (plane_rvalid),
    .plane_rdata    (plane_rdata),
    .p2_start       (p2_start),
    .p2_start_ok    (p2_start_ok),
    .p2_valid       (p2_valid),
    .p2_beat        (p2_beat),
    .p2_tile        (p2_tile),
    .p2_data        (p2_data),
    .p2_raw         (p2_raw),
    .p2_size        (p2_size),
    .p2_counts      (p2_counts),
    .p2_width       (p2_width),
    .p2_anchor      (p2_anchor),
    .p2_gx          (p2_gx),
    .p2_gy          (p2_gy)
  );

  // PACKER
  logic         chunk_valid;
  logic         chunk_first;
  logic         chunk_last;
  logic         chunk_raw;
  logic [5:0]   chunk_tile;
  logic [255:0] chunk_data;
  logic [10:0]  chunk_offset;
  logic [10:0]  chunk_end;
  logic [143:0] chunk_header;

  czc_group_pack u_group_pack (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .p2_valid     (p2_valid),
    .p2_beat      (p2_beat),
    .p2_tile      (p2_tile),
    .p2_data      (p2_data),
    .p2_raw       (p2_raw),
    .p2_counts    (p2_counts),
    .p2_width     (p2_width),
    .p2_anchor    (p2_anchor),
    .p2_gx        (p2_gx),
    .p2_gy        (p2_gy),
    .chunk_valid  (chunk_valid),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_raw    (chunk_raw),
    .chunk_tile   (chunk_tile),
    .chunk_data   (chunk_data),
    .chunk_offset (chunk_offset),
    .chunk_end    (chunk_end),
    .chunk_header (chunk_header)
  );

  logic         word_valid;
  logic [5:0]   word_tile;
  logic [1:0]   word_index;
  logic [255:0] word_data;
  logic         tail_valid;
  logic [5:0]   tail_tile;
  logic [1:0]   tail_index;
  logic [255:0] tail_data;
  logic [7:0][1:0] word_to_ram;
  logic [7:0][1:0] tail_to_ram;

  czc_window_pack u_window_pack (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .chunk_valid  (chunk_valid),
    .chunk_first  (chunk_first),
    .chunk_last   (chunk_last),
    .chunk_raw    (chunk_raw),
    .chunk_tile   (chunk_tile),
    .chunk_data   (chunk_data),
    .chunk_offset (chunk_offset),
    .chunk_end    (chunk_end),
    .chunk_header (chunk_header),
    .word_valid   (word_valid),
    .word_tile    (word_tile),
    .word_index   (word_index),
    .word_data    (word_data),
    .tail_valid   (tail_valid),
    .tail_tile    (tail_tile),
    .tail_index   (tail_index),
    .tail_data    (tail_data),
    .word_to_ram  (word_to_ram),
    .tail_to_ram  (tail_to_ram)
  );

  // PACKED RAMS AND SECTOR OUTPUT
  logic         reader_valid;
  logic [5:0]   read_tile;
  logic [1:0]   read_index;
  logic [7:0]   read_ram_copy;
  logic         read_ready;
  logic [255:0] packed_data;
  logic [255:0] hold_data;

  czc_packed_buf u_packed_buf (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .word_valid   (word_valid),
    .word_tile    (word_tile),
    .word_index   (word_index),
    .word_data    (word_data),
    .tail_valid   (tail_valid),
    .tail_tile    (tail_tile),
    .tail_index   (tail_index),
    .tail_data    (tail_data),
    .word_to_ram  (word_to_ram),
    .tail_to_ram  (tail_to_ram),
    .read_valid   (reader_valid),
    .read_stall   (sector_stall),
    .read_tile    (read_tile),
    .read_index   (read_index),
    .read_ram_copy(read_ram_copy),
    .read_ready   (read_ready),
    .read_data    (packed_data),
    .hold_data    (hold_data)
  );

  czc_sector_out u_sector_out (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .p2_valid     (p2_valid),
    .p2_beat      (p2_beat),
    .p2_tile      (p2_tile),
    .p2_start     (p2_start),
    .p2_start_ok  (p2_start_ok),
    .hdr_req      (hdr_req),
    .hdr_tile     (hdr_tile),
    .hdr_grant    (hdr_grant),
    .hdr_rvalid   (hdr_rvalid),
    .hdr_addr     (hdr_addr),
    .hdr_size     (hdr_size),
    .read_valid   (reader_valid),
    .read_tile    (read_tile),
    .read_index   (read_index),
    .read_ram_copy(read_ram_copy),
    .read_ready   (read_ready),
    .read_data    (packed_data),
    .hold_data    (hold_data),
    .sector_stall (sector_stall),
    .sector_valid (sector_valid),
    .sector_data  (sector_data),
    .sector_addr  (sector_addr),
    .sector_index (sector_index),
    .sector_size  (sector_size)
  );

endmodule
