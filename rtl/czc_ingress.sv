// West port, framing, configuration and credits for one stream.
module czc_ingress (
  input  logic         clk,
  input  logic         spine_reset,
  input  logic         ready_allow,
  input  logic         scan_en,

  // WEST PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_cfg,
  input  logic         in_last,
  input  logic [255:0] in_data,
  input  logic [47:0]  in_addr,

  // ENGINE TILE PORT
  output logic         tile_valid,
  output logic         tile_abort,
  output logic [255:0] tile_data,
  output logic [47:0]  tile_addr,
  output logic         tile_enable,
  output logic [1:0]   tile_max_sectors,
  input  logic [2:0]   tile_credit
);

  localparam logic [7:0] CREDITS = 8'd128;

  typedef struct packed {
    logic         abort_tile;
    logic         enable;
    logic [1:0]   max_sectors;
    logic [47:0]  addr;
    logic [255:0] data;
  } item_t;

  // WEST REGISTER
  // west_valid needs no reset term, because in_ready is low in every reset
  // cycle.
  logic         west_valid;
  logic         west_cfg;
  logic         west_last;
  logic [255:0] west_data;
  logic [47:0]  west_addr;

  always_ff @(posedge clk) begin
    west_valid <= in_valid & in_ready;
    west_cfg <= in_cfg;
    west_last <= in_last;
    west_data <= in_data;
    west_addr <= in_addr;
  end

  // CONFIGURATION
  logic       cfg_enable;
  logic [1:0] cfg_max_sectors;
  logic       packet;

  assign packet = west_valid & west_cfg & west_last;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      cfg_enable <= 1'b1;
      cfg_max_sectors <= 2'd3;
    end else if (packet) begin
      cfg_enable <= west_data[0];
      cfg_max_sectors <= west_data[2:1];
    end
  end

  // TILE FRAMING
  logic [1:0] beat_count;
  logic       dropping;
  logic       tile_beat;
  logic       fourth;
  logic       short_frame;
  logic       long_frame;
  logic       forward;
  logic       west_abort;

  assign tile_beat = west_valid & ~west_cfg;
  assign fourth = beat_count == 2'd3;
  assign short_frame = ~dropping & west_last & ~fourth;
  assign long_frame = ~dropping & ~west_last & fourth;
  assign forward = tile_beat & ~dropping & (west_last == fourth);

  // A short frame that ends on its first beat has sent nothing, so it needs
  // no abort.
  assign west_abort = tile_beat & (long_frame | (short_frame & (beat_count != 2'd0)));

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      beat_count <= 2'd0;
      dropping <= 1'b0;
    end else if (tile_beat) begin
      if (dropping | west_last | fourth)
        beat_count <= 2'd0;
      else
        beat_count <= beat_count + 2'd1;
      if (dropping)
        dropping <= ~west_last;
      else
        dropping <= long_frame;
    end
  end

  // ISSUE
  item_t      west_item;
  item_t      skid_head;
  item_t      skid_tail;
  logic [1:0] skid_count;
  logic       skid_any;
  logic       credit_ok;
  logic       west_send;
  logic       west_issue;
  logic       head_issue;
  logic       push;
  logic       pop;
  logic       issue;
  logic       spend;
  logic [7:0] credit;
  logic [2:0] credit_return;

  assign west_item.abort_tile = west_abort;
  assign west_item.enable = cfg_enable;
  assign west_item.max_sectors = cfg_max_sectors;
  assign west_item.addr = west_addr;
  assign west_item.data = west_data;

  // An abort queues behind the beats that it undoes and needs no credit.
  assign skid_any = skid_count != 2'd0;
  assign credit_ok = credit != 8'd0;
  assign west_send = forward | west_abort;
  assign west_issue = ~skid_any & west_send & (west_abort | credit_ok);
  assign head_issue = skid_head.abort_tile | credit_ok;
  assign pop = skid_any & head_issue;
  assign push = west_send & ~west_issue;
  assign issue = pop | west_issue;
  assign spend = issue & ~(skid_any ? skid_head.abort_tile : west_abort);

  // SKID BUFFER
  // Entries shift toward the head, so stage A selects from only two sources.
  logic       head_load;
  logic       tail_load;
  logic       head_clk;
  logic       tail_clk;
  logic [1:0] skid_count_next;

  assign head_load = (push & (~skid_any | pop)) | (skid_count[1] & pop);
  assign tail_load = push & skid_count[0] & ~pop;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  czc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  czc_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    skid_head <= skid_count[1] ? skid_tail : west_item;
  end

  always_ff @(posedge tail_clk) begin
    skid_tail <= west_item;
  end

  always_ff @(posedge clk) begin
    if (spine_reset)
      skid_count <= 2'd0;
    else
      skid_count <= skid_count_next;
  end

  // READY
  // in_ready is a register, so one more beat can arrive after it falls. It
  // stays high only while the skid has room for two beats, or for one when
  // in_ready is already low and the west register will be empty.
  always_ff @(posedge clk) begin
    in_ready <= ready_allow & ((skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~in_ready));
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      credit_return <= 3'd0;
      credit <= CREDITS;
    end else begin
      credit_return <= tile_credit;
      credit <= credit + {5'd0, credit_return} - {7'd0, spend};
    end
  end

  // STAGES TO THE ENGINE
  logic  stage_a_valid;
  logic  stage_b_valid;
  item_t stage_a;
  item_t stage_b;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
    end else begin
      stage_a_valid <= issue;
      stage_b_valid <= stage_a_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_a <= skid_any ? skid_head : west_item;
    stage_b <= stage_a;
  end

  assign tile_valid = stage_b_valid;
  assign tile_abort = stage_b.abort_tile;
  assign tile_data = stage_b.data;
  assign tile_addr = stage_b.addr;
  assign tile_enable = stage_b.enable;
  assign tile_max_sectors = stage_b.max_sectors;

endmodule
