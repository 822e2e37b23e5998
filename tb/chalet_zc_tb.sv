module chalet_zc_tb;

  // PORTS
  bit            clk;
  logic          rst_n;
  logic [3:0]    in_valid;
  wire  [3:0]    in_ready;
  logic [3:0]    in_cfg;
  logic [3:0]    in_last;
  logic [1023:0] in_data;
  logic [191:0]  in_addr;
  wire  [3:0]    out_valid;
  logic          out_ready;
  wire  [1023:0] out_data;
  wire  [191:0]  out_addr;
  wire  [7:0]    out_sector;
  wire  [7:0]    out_size;
  logic          scan_en;
  logic [35:0]   scan_in;
  wire  [35:0]   scan_out;

  chalet_zc dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_cfg     (in_cfg),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_addr    (in_addr),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .out_sector (out_sector),
    .out_size   (out_size),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // TYPES
  typedef struct packed {
    logic          recipe;    // a tile still to be generated, from kind, param and seed
    logic [2:0]    kind;
    logic [15:0]   param;
    logic [63:0]   seed;      // 0 draws a new seed
    logic          cfg;
    logic          last;
    logic [7:0]    tag;
    logic [47:0]   addr;
    logic [255:0]  data;
  } beat_t;

  typedef struct packed {
    logic [767:0]  bits;      // compressed bit string, first three sectors
    logic [47:0]   counts;
    logic [31:0]   anchor;
    logic [31:0]   gx;
    logic [31:0]   gy;
    logic [10:0]   length;
    logic [2:0]    sectors;
  } code_t;

  typedef struct packed {
    logic [1023:0] samples;
    logic [767:0]  bits;
    logic [47:0]   addr;
    logic [47:0]   counts;
    logic [1:0]    size;
    logic [2:0]    sectors;
    logic          raw;
    logic [31:0]   first_cycle;
    logic [7:0]    tag;
  } tile_t;

  // Tags mark the tiles that the workload and pair runs measure.
  localparam logic [7:0] TAG_NONE   = 8'd0;
  localparam logic [7:0] TAG_IDLE   = 8'd1;
  localparam logic [7:0] TAG_RAW    = 8'd2;
  localparam logic [7:0] TAG_MIXED  = 8'd3;
  localparam logic [7:0] TAG_STALL  = 8'd4;
  localparam logic [7:0] TAG_PAIR   = 8'd5;
  localparam logic [7:0] TAG_LEVEL  = 8'd6;

  localparam int READY_HIGH   = 0;
  localparam int READY_LOW    = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_FIFTH  = 3;
  localparam int READY_SHORT  = 4;

  localparam int KIND_RANDOM  = 0;
  localparam int KIND_SIZED   = 1;
  localparam int KIND_SUM     = 2;
  localparam int KIND_SPECIAL = 3;
  localparam int KIND_PAIR    = 4;

  localparam int MEASURE_TILES = 128;
  localparam int MEASURE_SKIP  = 16;
  localparam int ERROR_LIMIT   = 20;

  // RUN STATE
  real         period_ns;
  string       test_name;
  int          seed;
  logic [63:0] rng_state;
  int          cycle;
  int          cycle_limit;
  int          errors;
  bit          checking;
  logic [3:0]  reset_history;   // rst_n at the last four edges, newest in bit 0
  int          reset_edges;

  // DRIVER STATE
  beat_t       send_q [4][$];
  beat_t       current [4];
  bit   [3:0]  offering;
  bit   [3:0]  accepted;
  int          gap_percent [4];
  bit   [3:0]  hold_stream;
  bit          idle_junk;
  int          ready_mode;
  int          ready_percent;
  int          ready_run;
  bit          ready_state;
  logic [21:0] frame_number [4];

  // INPUT MODEL
  logic        cfg_enable [4];
  logic [1:0]  cfg_max [4];
  int          frame_length [4];
  logic [1023:0] frame_data [4];
  logic [47:0] frame_addr [4];
  logic        frame_enable [4];
  logic [1:0]  frame_max [4];
  int          frame_cycle [4];
  logic [7:0]  frame_tag [4];

  // OUTPUT MODEL
  tile_t       expected [4][$];
  int          next_sector [4];
  logic [767:0] received [4];
  int          done_at [32][$];
  bit          hold_pending;
  logic [3:0]  hold_valid;
  logic [1023:0] hold_data;
  logic [191:0] hold_addr;
  logic [7:0]  hold_sector;
  logic [7:0]  hold_size;

  // COUNTS
  int          tiles_sent;
  int          frames_sent_bad;
  int          tiles_accepted;
  int          tiles_checked;
  int          sectors_checked;
  int          frames_dropped;
  int          packets_taken;
  int          packets_ignored;
  int          tiles_lost_to_reset;
  int          resets_seen;
  int          size_seen [4];
  int          latency_max [8];
  int          latency_all_max;
  int          ready_low_cycles;
  int          bus_ready_cycles;
  int          bus_sectors;
  bit          bus_window;
  int          idle_cycles;

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random(inout logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32];
  endfunction

  function automatic logic [63:0] next_seed(inout logic [63:0] state);
    logic [31:0] high;
    logic [31:0] low;
    high = next_random(state);
    low = next_random(state);
    return {high, low};
  endfunction

  function automatic int random_below(inout logic [63:0] state, input int n);
    return int'(next_random(state) % 32'(n));
  endfunction

  function automatic logic [31:0] rand32();
    return next_random(rng_state);
  endfunction

  function automatic logic [63:0] seed64();
    return next_seed(rng_state);
  endfunction

  function automatic int rand_below(int n);
    return random_below(rng_state, n);
  endfunction

  function automatic logic [255:0] random_beat(logic [63:0] seed);
    logic [63:0]  state;
    logic [255:0] v;
    state = seed;
    for (int i = 0; i < 8; i++)
      v[32*i +: 32] = next_random(state);
    return v;
  endfunction

  function automatic logic [255:0] rand256();
    return random_beat(seed64());
  endfunction

  function automatic logic [47:0] rand48();
    return {16'(rand32()), rand32()};
  endfunction

  // ERRORS
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= ERROR_LIMIT) begin
      $display("BENCH FAIL stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  // COMPRESSION MODEL
  function automatic logic [31:0] to_ordered(logic [31:0] s);
    return s[31] ? ~s : (s ^ 32'h8000_0000);
  endfunction

  function automatic logic [31:0] from_ordered(logic [31:0] u);
    return u[31] ? (u ^ 32'h8000_0000) : ~u;
  endfunction

  function automatic logic [5:0] bit_length(logic [31:0] v);
    for (int b = 31; b >= 0; b--)
      if (v[b])
        return 6'(b + 1);
    return 6'd0;
  endfunction

  function automatic logic [31:0] low_mask(int w);
    return (w >= 32) ? 32'hffff_ffff : ((32'd1 << w) - 32'd1);
  endfunction

  function automatic logic [31:0] predict(logic [31:0] a, logic [31:0] gx, logic [31:0] gy, int i);
    return a + 32'(i % 8) * gx + 32'(i / 8) * gy;
  endfunction

  function automatic code_t encode(logic [1023:0] samples);
    code_t       c;
    logic [31:0] u [32];
    logic [31:0] r [32];
    int          sum;
    int          position;
    int          w;

    for (int i = 0; i < 32; i++)
      u[i] = to_ordered(samples[32*i +: 32]);
    c.anchor = u[0];
    c.gx = u[1] - u[0];
    c.gy = u[8] - u[0];
    for (int i = 0; i < 32; i++)
      r[i] = u[i] ^ predict(c.anchor, c.gx, c.gy, i);

    sum = 0;
    for (int g = 0; g < 8; g++) begin
      c.counts[6*g +: 6] = bit_length(r[4*g] | r[4*g+1] | r[4*g+2] | r[4*g+3]);
      sum += int'(c.counts[6*g +: 6]);
    end
    c.length = 11'(144 + 4 * sum);
    c.sectors = 3'((int'(c.length) + 255) / 256);

    c.bits = '0;
    c.bits[47:0] = c.counts;
    c.bits[79:48] = c.anchor;
    c.bits[111:80] = c.gx;
    c.bits[143:112] = c.gy;
    position = 144;
    for (int i = 0; i < 32; i++) begin
      w = int'(c.counts[6*(i/4) +: 6]);
      if (w > 0 && position + w <= 768)
        c.bits = c.bits | (768'(r[i] & low_mask(w)) << position);
      position += w;
    end
    return c;
  endfunction

  // DECOMPRESSOR
  typedef struct packed {
    logic [1023:0] samples;
    logic [31:0]   length;
    logic          header_ok;
  } decoded_t;

  function automatic decoded_t decode(logic [767:0] bits);
    logic [1023:0] samples;
    bit            header_ok;
    logic [31:0]   a;
    logic [31:0]   gx;
    logic [31:0]   gy;
    logic [31:0]   r;
    int            w [8];
    int            position;
    int            length;

    header_ok = 1;
    for (int g = 0; g < 8; g++) begin
      w[g] = int'(bits[6*g +: 6]);
      if (w[g] > 32)
        header_ok = 0;
    end
    a = bits[79:48];
    gx = bits[111:80];
    gy = bits[143:112];
    samples = '0;
    position = 144;
    if (header_ok) begin
      for (int i = 0; i < 32; i++) begin
        r = 32'(bits >> position) & low_mask(w[i/4]);
        position += w[i/4];
        samples[32*i +: 32] = from_ordered(r ^ predict(a, gx, gy, i));
      end
    end
    length = 144;
    for (int g = 0; g < 8; g++)
      length += 4 * w[g];
    return {samples, 32'(length), header_ok};
  endfunction

  // TILE GENERATORS
  // Plane counts travel packed, w[g] in bits 6g+5 to 6g as in the header.
  function automatic logic [1023:0] plane_tile(logic [47:0] w, logic [31:0] a, logic [31:0] gx, logic [31:0] gy,
                                              logic [63:0] seed);
    logic [63:0]   state;
    logic [1023:0] samples;
    logic [31:0]   r [32];
    int            top;
    int            width;

    state = seed;
    for (int i = 0; i < 32; i++) begin
      r[i] = next_random(state) & low_mask(int'(w[6*(i/4) +: 6]));
      if (i == 0 || i == 1 || i == 8)
        r[i] = 32'd0;
    end
    for (int g = 0; g < 8; g++) begin
      top = (g == 0) ? 2 : (g == 2) ? 9 : 4 * g + random_below(state, 4);
      width = int'(w[6*g +: 6]);
      if (width != 0)
        r[top] = r[top] | (32'd1 << (width - 1));
    end
    for (int i = 0; i < 32; i++)
      samples[32*i +: 32] = from_ordered(predict(a, gx, gy, i) ^ r[i]);
    return samples;
  endfunction

  // Anchor near a depth in (0, 1) and small gradients, as a rasterized plane gives.
  function automatic logic [1023:0] depth_tile(logic [47:0] w, logic [63:0] seed);
    logic [63:0] state;
    logic [31:0] a;
    logic [31:0] gx;
    logic [31:0] gy;
    state = seed;
    a = to_ordered({9'b0_0111_1110, 23'(next_random(state))});
    gx = 32'(signed'(18'(next_random(state))));
    gy = 32'(signed'(18'(next_random(state))));
    return plane_tile(w, a, gx, gy, next_seed(state));
  endfunction

  function automatic logic [47:0] spread_planes(int sum, logic [63:0] seed);
    logic [63:0] state;
    logic [47:0] w;
    int          g;
    state = seed;
    w = '0;
    for (int k = 0; k < sum; k++) begin
      g = random_below(state, 8);
      while (w[6*g +: 6] == 6'd32)
        g = (g + 1) % 8;
      w[6*g +: 6] = w[6*g +: 6] + 6'd1;
    end
    return w;
  endfunction

  function automatic logic [1023:0] sum_tile(int sum, logic [63:0] seed);
    logic [63:0] state;
    state = seed;
    return depth_tile(spread_planes(sum, next_seed(state)), next_seed(state));
  endfunction

  // Sizes 1 to 3 compress, size 4 needs more than three sectors.
  function automatic logic [1023:0] sized_tile(int sectors, logic [63:0] seed);
    logic [63:0] state;
    int          sum;
    state = seed;
    case (sectors)
      1:       sum = random_below(state, 29);
      2:       sum = 29 + random_below(state, 64);
      3:       sum = 93 + random_below(state, 64);
      default: sum = 157 + random_below(state, 100);
    endcase
    return sum_tile(sum, next_seed(state));
  endfunction

  function automatic logic [1023:0] random_tile(logic [63:0] seed);
    logic [63:0]   state;
    logic [1023:0] samples;
    state = seed;
    for (int i = 0; i < 32; i++)
      samples[32*i +: 32] = next_random(state);
    return samples;
  endfunction

  function automatic logic [1023:0] fill_tile(logic [127:0] pattern, int shuffle, logic [63:0] seed);
    logic [63:0]   state;
    logic [1023:0] samples;
    state = seed;
    for (int i = 0; i < 32; i++)
      samples[32*i +: 32] = pattern[32 * (shuffle ? random_below(state, 4) : i % 4) +: 32];
    return samples;
  endfunction

  function automatic logic [1023:0] special_tile(int kind, logic [63:0] seed);
    logic [63:0]   state;
    logic [1023:0] samples;
    state = seed;
    case (kind)
      0:  return fill_tile({32'h0000_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0000}, 0, seed);
      1:  return fill_tile({32'h8000_0000, 32'h8000_0000, 32'h8000_0000, 32'h8000_0000}, 0, seed);
      2:  return fill_tile({32'h0000_0000, 32'h8000_0000, 32'h0000_0000, 32'h8000_0000}, 0, seed);
      3:  return fill_tile({32'h8000_0000, 32'h0000_0000, 32'h8000_0000, 32'h0000_0000}, 1, seed);
      4:  return fill_tile({32'h7fc0_0000, 32'h7fc0_0000, 32'h7fc0_0000, 32'h7fc0_0000}, 0, seed);
      5:  return fill_tile({32'h7fc0_0000, 32'hffff_ffff, 32'h7f80_0001, 32'hffc0_0001}, 1, seed);
      6:  return fill_tile({32'h7f80_0000, 32'hff80_0000, 32'h7f80_0000, 32'hff80_0000}, 0, seed);
      7:  return fill_tile({32'h7f80_0000, 32'h7f80_0000, 32'h7f80_0000, 32'h7f80_0000}, 0, seed);
      8:  return fill_tile({32'h0000_0001, 32'h0000_0002, 32'h0000_0003, 32'h0000_0004}, 0, seed);
      9:  return fill_tile({32'h807f_ffff, 32'h0000_0001, 32'h8000_0001, 32'h007f_ffff}, 1, seed);
      10: return random_tile(seed);
      11: begin
        samples = random_tile(seed);
        for (int i = 0; i < 32; i++)
          samples[32*i+23 +: 8] = 8'h00;
        return samples;
      end
      // Prediction wraps through zero upward and downward.
      12: return plane_tile(spread_planes(20, seed), 32'hffff_fff0, 32'h0000_0005, 32'h0000_0009, next_seed(state));
      13: return plane_tile(spread_planes(40, seed), 32'h0000_0010, 32'hffff_fff9, 32'hffff_fff3, next_seed(state));
      14: return plane_tile(48'd0, 32'h7fff_fff0, 32'h3000_0000, 32'h9000_0000, seed);
      15: return plane_tile(48'd0, 32'hffff_ffff, 32'hffff_ffff, 32'h8000_0000, seed);
      16: return plane_tile(spread_planes(100, seed), 32'h0000_0000, 32'hffff_ffff, 32'h0000_0001, next_seed(state));
      17: return depth_tile({8{6'd32}}, seed);
      18: return depth_tile({6'd1, 6'd1, 6'd32, 6'd1, 6'd32, 6'd1, 6'd32, 6'd1}, seed);
      default: return sum_tile(random_below(state, 257), next_seed(state));
    endcase
  endfunction

  localparam int SPECIAL_KINDS = 20;

  // SENDER
  function automatic logic [47:0] next_address(int s);
    frame_number[s] = frame_number[s] + 22'd1;
    return {2'(s), frame_number[s], 24'(rand32())};
  endfunction

  // TILE SOURCES
  // Tiles are generated in two places only, because Verilator inlines every call: the driver expands queued
  // recipes, and a server process makes the sized tiles that a run splits around configuration beats.
  bit            tile_request;
  int            request_kind;
  int            request_param;
  logic [1023:0] request_samples;

  function automatic logic [1023:0] generate_tile(int kind, int param, logic [63:0] seed);
    case (kind)
      KIND_SIZED:   return sized_tile(param, seed);
      KIND_SUM:     return sum_tile(param, seed);
      KIND_SPECIAL: return special_tile(param, seed);
      KIND_PAIR:    return depth_tile({6'd32, 6'd32, 6'd0, 6'd0, 6'd0, 6'd0, 6'd32, 6'd32}, seed);
      default:      return random_tile(seed);
    endcase
  endfunction

  function automatic void make_beats(int s, logic [1023:0] samples, logic [7:0] tag, output beat_t beats [4]);
    for (int k = 0; k < 4; k++) begin
      beats[k] = '0;
      beats[k].last = (k == 3);
      beats[k].tag = tag;
      beats[k].addr = (k == 0) ? next_address(s) : rand48();
      beats[k].data = samples[256*k +: 256];
    end
  endfunction

  function automatic void expand_recipe(int s);
    beat_t       recipe;
    beat_t       beats [4];
    logic [63:0] tile_seed;
    recipe = send_q[s].pop_front();
    if (recipe.seed != '0)
      tile_seed = recipe.seed;
    else
      tile_seed = seed64();
    make_beats(s, generate_tile(int'(recipe.kind), int'(recipe.param), tile_seed), recipe.tag, beats);
    for (int k = 3; k >= 0; k--)
      send_q[s].push_front(beats[k]);
  endfunction

  initial begin
    tile_request = 0;
    forever begin
      wait (tile_request);
      request_samples = sized_tile(request_param, seed64());
      tile_request = 0;
    end
  end

  task automatic tile_beats(int s, int sectors, output beat_t beats [4]);
    request_param = sectors;
    tile_request = 1;
    wait (!tile_request);
    make_beats(s, request_samples, TAG_NONE, beats);
    tiles_sent++;
  endtask

  function automatic void send_tile(int s, int kind, int param, logic [7:0] tag = TAG_NONE,
                                    logic [63:0] tile_seed = '0);
    beat_t recipe;
    recipe = '0;
    recipe.recipe = 1'b1;
    recipe.kind = 3'(kind);
    recipe.param = 16'(param);
    recipe.seed = tile_seed;
    recipe.tag = tag;
    send_q[s].push_back(recipe);
    tiles_sent++;
  endfunction

  function automatic void send_frame(int s, int length);
    beat_t b;
    b = '0;
    for (int k = 0; k < length; k++) begin
      b.last = (k == length - 1);
      b.addr = (k == 0) ? next_address(s) : rand48();
      b.data = rand256();
      send_q[s].push_back(b);
    end
    frames_sent_bad++;
  endfunction

  function automatic beat_t config_beat(logic enable, logic [1:0] max_sectors, logic last = 1'b1);
    beat_t b;
    b = '0;
    b.cfg = 1'b1;
    b.last = last;
    b.addr = rand48();
    b.data = rand256();
    b.data[2:0] = {max_sectors, enable};
    return b;
  endfunction

  function automatic void send_config(int s, logic enable, logic [1:0] max_sectors, logic last = 1'b1);
    send_q[s].push_back(config_beat(enable, max_sectors, last));
  endfunction

  function automatic bit inputs_idle();
    for (int s = 0; s < 4; s++)
      if (send_q[s].size() != 0 || offering[s])
        return 0;
    return 1;
  endfunction

  function automatic bit outputs_idle();
    for (int s = 0; s < 4; s++)
      if (expected[s].size() != 0)
        return 0;
    return 1;
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    clk = 1'b0;
    forever
      #(period_ns * 0.5ns) clk = ~clk;
  end

  // INPUT AND OUTPUT MODEL
  function automatic void take_beat(int s);
    logic [255:0] data;
    tile_t        t;
    code_t        c;

    data = in_data[256*s +: 256];
    if (in_cfg[s]) begin
      if (in_last[s]) begin
        cfg_enable[s] = data[0];
        cfg_max[s] = data[2:1];
        packets_taken++;
      end
      else
        packets_ignored++;
      return;
    end

    if (frame_length[s] == 0) begin
      frame_addr[s] = in_addr[48*s +: 48];
      frame_enable[s] = cfg_enable[s];
      frame_max[s] = cfg_max[s];
      frame_cycle[s] = cycle;
      frame_tag[s] = current[s].tag;
    end
    if (frame_length[s] < 4)
      frame_data[s][256*frame_length[s] +: 256] = data;
    if (frame_length[s] < 1000)
      frame_length[s]++;
    if (!in_last[s])
      return;

    if (frame_length[s] == 4) begin
      c = encode(frame_data[s]);
      t.samples = frame_data[s];
      t.bits = c.bits;
      t.addr = frame_addr[s];
      t.counts = c.counts;
      t.raw = !(frame_enable[s] && c.sectors <= 3'(frame_max[s]));
      t.sectors = t.raw ? 3'd4 : c.sectors;
      t.size = t.sectors[1:0];
      t.first_cycle = 32'(frame_cycle[s]);
      t.tag = frame_tag[s];
      expected[s].push_back(t);
      tiles_accepted++;
    end
    else
      frames_dropped++;
    frame_length[s] = 0;
  endfunction

  function automatic void finish_tile(int s);
    tile_t         t;
    logic [1023:0] decoded;
    int            length;
    bit            header_ok;
    decoded_t      d;

    t = expected[s][0];
    if (!t.raw) begin
      d = decode(received[s]);
      decoded = d.samples;
      length = int'(d.length);
      header_ok = d.header_ok;
      if (!header_ok)
        fail($sformatf("stream %0d tile %h: plane count above 32 in header %h", s, t.addr, received[s][47:0]));
      else if (received[s][47:0] != t.counts)
        fail($sformatf("stream %0d tile %h: plane counts %h, model %h", s, t.addr, received[s][47:0], t.counts));
      else if (decoded != t.samples) begin
        for (int i = 0; i < 32; i++)
          if (decoded[32*i +: 32] != t.samples[32*i +: 32]) begin
            fail($sformatf("stream %0d tile %h: sample %0d decodes to %h, sent %h", s, t.addr, i,
                           decoded[32*i +: 32], t.samples[32*i +: 32]));
            break;
          end
      end
      else if ((length + 255) / 256 != int'(t.sectors))
        fail($sformatf("stream %0d tile %h: %0d bits in %0d sectors", s, t.addr, length, t.sectors));
      else if ((received[s] >> length) != '0)
        fail($sformatf("stream %0d tile %h: padding after bit %0d is not zero", s, t.addr, length));
    end
    done_at[(int'(t.tag) % 8) * 4 + s].push_back(cycle);
    size_seen[t.size]++;
    tiles_checked++;
    expected[s].pop_front();
    next_sector[s] = 0;
    received[s] = '0;
  endfunction

  function automatic void check_lanes();
    int           previous;
    bit           gap;
    logic [47:0]  addr;
    logic [255:0] data;
    logic [255:0] want;
    logic [1:0]   sector;
    logic [1:0]   size;
    int           s;
    int           latency;
    tile_t        t;

    previous = -1;
    gap = 0;
    for (int l = 0; l < 4; l++) begin
      if (!out_valid[l]) begin
        gap = 1;
        continue;
      end
      if (gap)
        fail($sformatf("lane %0d valid above an empty lane (out_valid %b)", l, out_valid));
      addr = out_addr[48*l +: 48];
      data = out_data[256*l +: 256];
      sector = out_sector[2*l +: 2];
      size = out_size[2*l +: 2];
      s = int'(addr[47:46]);
      if (s <= previous)
        fail($sformatf("lane %0d carries stream %0d after stream %0d", l, s, previous));
      previous = s;
      if (expected[s].size() == 0) begin
        fail($sformatf("lane %0d: sector %0d of tile %h, but stream %0d has no tile to send", l, sector, addr, s));
        continue;
      end
      t = expected[s][0];
      if (addr != t.addr) begin
        fail($sformatf("lane %0d: tile %h, expected tile %h of stream %0d (sector %0d)", l, addr, t.addr, s,
                       next_sector[s]));
        continue;
      end
      if (size != t.size)
        fail($sformatf("lane %0d stream %0d tile %h: size code %0d, model %0d", l, s, addr, size, t.size));
      if (int'(sector) != next_sector[s])
        fail($sformatf("lane %0d stream %0d tile %h: sector %0d, expected %0d", l, s, addr, sector, next_sector[s]));
      want = t.raw ? t.samples[256*next_sector[s] +: 256] : t.bits[256*next_sector[s] +: 256];
      if (data != want) begin
        for (int b = 0; b < 256; b++)
          if (data[b] != want[b]) begin
            fail($sformatf("lane %0d stream %0d tile %h %s sector %0d: data bit %0d is %b", l, s, addr,
                           t.raw ? "raw" : "compressed", next_sector[s], b, data[b]));
            break;
          end
      end

      if (!out_ready)
        continue;
      if (next_sector[s] == 0) begin
        latency = cycle - int'(t.first_cycle);
        if (latency > latency_max[int'(t.tag) % 8])
          latency_max[int'(t.tag) % 8] = latency;
        if (latency > latency_all_max)
          latency_all_max = latency;
      end
      if (next_sector[s] < 3)
        received[s][256*next_sector[s] +: 256] = data;
      next_sector[s]++;
      sectors_checked++;
      if (next_sector[s] == int'(t.sectors))
        finish_tile(s);
    end
  endfunction

  function automatic void check_hold();
    if (!hold_pending)
      return;
    if (out_valid != hold_valid) begin
      fail($sformatf("out_valid changed from %b to %b while out_ready was low", hold_valid, out_valid));
      return;
    end
    for (int l = 0; l < 4; l++)
      if (hold_valid[l] && (out_data[256*l +: 256] != hold_data[256*l +: 256] ||
                            out_addr[48*l +: 48] != hold_addr[48*l +: 48] ||
                            out_sector[2*l +: 2] != hold_sector[2*l +: 2] ||
                            out_size[2*l +: 2] != hold_size[2*l +: 2]))
        fail($sformatf("lane %0d changed while out_ready was low", l));
  endfunction

  function automatic void flush_model();
    for (int s = 0; s < 4; s++) begin
      tiles_lost_to_reset += expected[s].size();
      expected[s].delete();
      next_sector[s] = 0;
      received[s] = '0;
      frame_length[s] = 0;
      cfg_enable[s] = 1'b1;
      cfg_max[s] = 2'd3;
    end
  endfunction

  // Values are sampled at the rising edge. The spine is in reset at an edge when rst_n was low at any of the
  // four edges before it (stage 0, the spine stage, the engine stage and the further stage).
  always @(posedge clk) begin
    bit spine_reset;

    cycle++;
    spine_reset = !(&reset_history);

    if (checking) begin
      for (int s = 0; s < 4; s++)
        if (spine_reset && in_ready[s])
          fail($sformatf("in_ready[%0d] high while the spine is in reset", s));
      check_hold();
      check_lanes();
      if (bus_window && out_ready) begin
        bus_ready_cycles++;
        for (int l = 0; l < 4; l++)
          bus_sectors += int'(out_valid[l]);
      end
    end
    hold_pending = checking && !spine_reset && out_valid != 4'd0 && !out_ready;
    hold_valid = out_valid;
    hold_data = out_data;
    hold_addr = out_addr;
    hold_sector = out_sector;
    hold_size = out_size;

    accepted = in_valid & in_ready;
    if (checking && !spine_reset)
      for (int s = 0; s < 4; s++)
        if (accepted[s])
          take_beat(s);
    for (int s = 0; s < 4; s++)
      if (checking && offering[s] && !in_ready[s])
        ready_low_cycles++;

    if (spine_reset) begin
      flush_model();
      reset_edges++;
      if (reset_edges == 2)
        checking = 1;
    end
    else if (reset_edges != 0) begin
      if (reset_edges >= 2)
        resets_seen++;
      reset_edges = 0;
    end
    reset_history = {reset_history[2:0], rst_n};

    if (accepted != 4'd0 || (out_valid != 4'd0 && out_ready) || inputs_idle() && outputs_idle() || ready_mode == READY_LOW)
      idle_cycles = 0;
    else
      idle_cycles++;
    if (idle_cycles > 2000) begin
      fail("no transfer on either edge for 2000 cycles with work pending");
      $finish;
    end
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      $finish;
    end
  end

  // DRIVERS
  always @(negedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (offering[s] && accepted[s])
        offering[s] = 1'b0;
      if (!offering[s] && !hold_stream[s] && send_q[s].size() != 0)
        if (gap_percent[s] == 0 || rand_below(100) >= gap_percent[s]) begin
          if (send_q[s][0].recipe)
            expand_recipe(s);
          current[s] = send_q[s].pop_front();
          offering[s] = 1'b1;
        end
      if (offering[s]) begin
        in_cfg[s] = current[s].cfg;
        in_last[s] = current[s].last;
        in_data[256*s +: 256] = current[s].data;
        in_addr[48*s +: 48] = current[s].addr;
      end
      else if (idle_junk) begin
        in_cfg[s] = 1'(rand32());
        in_last[s] = 1'(rand32());
        in_data[256*s +: 256] = rand256();
        in_addr[48*s +: 48] = rand48();
      end
    end
    accepted = 4'd0;
    in_valid = offering;

    case (ready_mode)
      READY_HIGH:  out_ready = 1'b1;
      READY_LOW:   out_ready = 1'b0;
      READY_FIFTH: out_ready = (cycle % 5) != 0;
      READY_SHORT: begin
        if (ready_run == 0) begin
          ready_state = !ready_state;
          ready_run = ready_state ? 1 + rand_below(12) : 1 + rand_below(3);
        end
        ready_run--;
        out_ready = ready_state;
      end
      default: begin
        if (ready_run == 0) begin
          ready_state = rand_below(100) < ready_percent;
          ready_run = 1 + rand_below(6);
        end
        ready_run--;
        out_ready = ready_state;
      end
    endcase
  end

  // SEQUENCER TASKS
  task automatic step(int n = 1);
    repeat (n)
      @(posedge clk);
    #(period_ns * 0.25ns);
  endtask

  task automatic wait_inputs(int limit = 20000);
    int waited;
    waited = 0;
    while (!inputs_idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!inputs_idle())
      fail("the inputs never took every beat offered");
  endtask

  task automatic drain(int limit = 4000);
    int waited;
    wait_inputs();
    waited = 0;
    while (!outputs_idle() && waited < limit) begin
      step();
      waited++;
    end
    for (int s = 0; s < 4; s++)
      if (expected[s].size() != 0)
        fail($sformatf("stream %0d: %0d accepted tiles never left, first %h", s, expected[s].size(),
                       expected[s][0].addr));
    step(40);
  endtask

  task automatic pulse_reset(int length);
    rst_n = 1'b0;
    step(length);
    rst_n = 1'b1;
  endtask

  task automatic set_gaps(int percent);
    for (int s = 0; s < 4; s++)
      gap_percent[s] = percent;
  endtask

  // Streams start s cycles apart, so a reset finds each at a different beat of its tile.
  task automatic stagger_start();
    hold_stream = 4'b1111;
    for (int s = 0; s < 4; s++) begin
      hold_stream[s] = 1'b0;
      step();
    end
  endtask

  function automatic void send_mixed(int s, int count);
    int kind;
    for (int i = 0; i < count; i++) begin
      kind = rand_below(5);
      if (kind == 0)
        send_tile(s, KIND_RANDOM, 0);
      else
        send_tile(s, KIND_SIZED, kind);
    end
  endfunction

  // Each stream's rate over 128 tiles, from tile 16 or from the first tile completed after cycle 'after'.
  function automatic real phase_rate(logic [7:0] tag, int after, string name);
    real rate;
    int  k;
    int  span;
    int  list;

    rate = 0.0;
    for (int s = 0; s < 4; s++) begin
      list = int'(tag) * 4 + s;
      k = MEASURE_SKIP;
      if (after >= 0) begin
        k = 0;
        while (k < done_at[list].size() && done_at[list][k] <= after)
          k++;
      end
      if (k + MEASURE_TILES >= done_at[list].size()) begin
        fail($sformatf("%s: stream %0d completed %0d tiles, too few to measure from %0d", name, s,
                       done_at[list].size(), k));
        continue;
      end
      span = done_at[list][k + MEASURE_TILES] - done_at[list][k];
      rate += 128.0 * MEASURE_TILES / span;
      if (span > 4 * MEASURE_TILES)
        fail($sformatf("%s: stream %0d took %0d cycles for %0d tiles (%0d expected)", name, s, span,
                       MEASURE_TILES, 4 * MEASURE_TILES));
    end
    $display("%s: %0.3f bytes per cycle", name, rate);
    return rate;
  endfunction

  // RUNS
  task automatic run_workload();
    int          release_cycle;
    real         incompressible;
    real         mixed;
    real         recovery;
    real         lowest;
    int          latency;
    logic [63:0] raw_seed;
    logic [63:0] mixed_seed [4];
    logic [63:0] stall_seed;

    send_tile(0, KIND_SIZED, 1, TAG_IDLE);
    drain();

    // Each stream repeats the same tiles in a phase, under new addresses. Fresh tiles of one size
    // move a compressed tile's last sector with its plane counts, and the rate then jitters.
    for (int s = 0; s < 4; s++) begin
      raw_seed = seed64();
      for (int k = 0; k < 4; k++)
        mixed_seed[k] = seed64();
      stall_seed = seed64();

      for (int i = 0; i < MEASURE_SKIP + MEASURE_TILES + 4; i++)
        send_tile(s, KIND_RANDOM, 0, TAG_RAW, raw_seed);
      for (int i = 0; i < MEASURE_SKIP + MEASURE_TILES + 4; i++)
        send_tile(s, KIND_SIZED, i % 4 + 1, TAG_MIXED, mixed_seed[i % 4]);
      for (int i = 0; i < 200; i++)
        send_tile(s, KIND_RANDOM, 0, TAG_STALL, stall_seed);
    end
    while (done_at[TAG_MIXED * 4 + 0].size() + done_at[TAG_MIXED * 4 + 1].size() +
           done_at[TAG_MIXED * 4 + 2].size() + done_at[TAG_MIXED * 4 + 3].size() < 4 * (MEASURE_SKIP + MEASURE_TILES + 4))
      step();
    ready_mode = READY_LOW;
    step(300);
    ready_mode = READY_HIGH;
    release_cycle = cycle;
    drain();

    incompressible = phase_rate(TAG_RAW, -1, "incompressible");
    mixed = phase_rate(TAG_MIXED, -1, "mixed");
    recovery = phase_rate(TAG_STALL, release_cycle, "stall and release");
    lowest = incompressible;
    if (mixed < lowest)
      lowest = mixed;
    if (recovery < lowest)
      lowest = recovery;
    latency = latency_max[TAG_IDLE];
    if (latency_max[TAG_RAW] > latency)
      latency = latency_max[TAG_RAW];
    if (latency_max[TAG_MIXED] > latency)
      latency = latency_max[TAG_MIXED];
    $display("latency: idle %0d, incompressible %0d, mixed %0d", latency_max[TAG_IDLE], latency_max[TAG_RAW],
             latency_max[TAG_MIXED]);
    if (latency > 32)
      fail($sformatf("latency %0d cycles is above 32", latency));
    $display("FIGURE tile_bytes_per_cycle %0.3f", lowest);
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic run_random();
    int kind;
    for (int s = 0; s < 4; s++)
      gap_percent[s] = rand_below(50);
    ready_mode = READY_RANDOM;
    ready_percent = 60 + rand_below(30);
    idle_junk = 1;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 1000; i++) begin
        kind = rand_below(100);
        if (kind < 5)
          send_config(s, rand_below(5) != 0, (rand_below(2) != 0) ? 2'd3 : 2'(rand_below(4)));
        else if (kind < 7)
          send_config(s, 1'(rand32()), 2'(rand_below(4)), 1'b0);
        else if (kind < 10)
          send_frame(s, (rand_below(2) != 0) ? 1 + rand_below(3) : 5 + rand_below(4));
        else if (kind < 15)
          send_tile(s, KIND_SPECIAL, rand_below(SPECIAL_KINDS));
        else if (kind < 35)
          send_tile(s, KIND_RANDOM, 0);
        else
          send_tile(s, KIND_SIZED, 1 + rand_below(4));
      end
    for (int k = 0; k < 16; k++) begin
      step(300);
      set_gaps(rand_below(40));
      ready_percent = 50 + rand_below(45);
    end
    drain();
  endtask

  task automatic run_special();
    int sums [8] = '{0, 28, 29, 92, 93, 156, 157, 256};
    logic [1:0] limits [5] = '{2'd1, 2'd2, 2'd3, 2'd3, 2'd0};
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < SPECIAL_KINDS; k++)
        send_tile(s, KIND_SPECIAL, (k + 5 * s) % SPECIAL_KINDS);
      for (int c = 0; c < 5; c++) begin
        send_config(s, c != 3, limits[c]);
        for (int k = 0; k < 8; k++)
          send_tile(s, KIND_SUM, sums[(k + s) % 8]);
      end
      send_config(s, 1'b1, 2'd3);
      for (int k = 0; k < SPECIAL_KINDS; k++)
        send_tile(s, KIND_SPECIAL, k);
    end
    drain();
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    set_gaps(20);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 3 * SPECIAL_KINDS; k++)
        send_tile(s, KIND_SPECIAL, rand_below(SPECIAL_KINDS));
    drain();
  endtask

  task automatic run_config_pass();
    beat_t beats [4];

    // own settings per stream
    send_config(0, 1'b0, 2'd3);
    send_config(1, 1'b1, 2'd1);
    send_config(2, 1'b1, 2'd2);
    send_config(3, 1'b1, 2'd3);
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        send_tile(s, KIND_SIZED, k % 4 + 1);
    wait_inputs();

    // same cycle on every stream
    for (int s = 0; s < 4; s++)
      send_config(s, 1'b1, 2'(3 - s));
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 8; k++)
        send_tile(s, KIND_SIZED, k % 4 + 1);
    wait_inputs();

    for (int s = 0; s < 4; s++) begin
      // packet after beat 1 disables, and the tile keeps compressing
      send_config(s, 1'b1, 2'd3);
      tile_beats(s, 1, beats);
      send_q[s].push_back(beats[0]);
      send_q[s].push_back(beats[1]);
      send_config(s, 1'b0, 2'd3);
      send_q[s].push_back(beats[2]);
      send_q[s].push_back(beats[3]);
      send_tile(s, KIND_SIZED, 1);

      // packet after beat 0 enables, and the tile stays raw
      tile_beats(s, 2, beats);
      send_q[s].push_back(beats[0]);
      send_config(s, 1'b1, 2'd2);
      for (int k = 1; k < 4; k++)
        send_q[s].push_back(beats[k]);
      send_tile(s, KIND_SIZED, 2);

      // packet before beat 3 lowers the limit
      tile_beats(s, 2, beats);
      for (int k = 0; k < 3; k++)
        send_q[s].push_back(beats[k]);
      send_config(s, 1'b1, 2'd1);
      send_q[s].push_back(beats[3]);
      send_tile(s, KIND_SIZED, 2);
      send_tile(s, KIND_SIZED, 1);

      // beats with in_cfg and no in_last are ignored, inside and between tiles
      send_config(s, 1'b0, 2'd0, 1'b0);
      send_tile(s, KIND_SIZED, 1);
      tile_beats(s, 1, beats);
      send_q[s].push_back(beats[0]);
      send_q[s].push_back(config_beat(1'b0, 2'd0, 1'b0));
      send_q[s].push_back(config_beat(1'b0, 2'd0, 1'b0));
      for (int k = 1; k < 4; k++)
        send_q[s].push_back(beats[k]);

      // the last of two packets wins, and a limit of 0 keeps every tile raw
      send_config(s, 1'b0, 2'd3);
      send_config(s, 1'b1, 2'd3);
      send_tile(s, KIND_SIZED, 3);
      send_config(s, 1'b1, 2'd0);
      send_tile(s, KIND_SIZED, 1);
      send_config(s, 1'b1, 2'd3);
      send_tile(s, KIND_SIZED, 1);
    end
    drain();
  endtask

  task automatic run_config();
    run_config_pass();
    set_gaps(30);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    idle_junk = 1;
    run_config_pass();
  endtask

  task automatic run_resume(int length);
    for (int s = 0; s < 4; s++)
      send_mixed(s, 30);
    stagger_start();
    step(37);
    pulse_reset(length);
    wait_inputs();
    drain();
  endtask

  task automatic run_framing();
    beat_t beats [4];
    int    lengths [7] = '{1, 2, 3, 5, 6, 7, 9};

    // short and long frames
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 7; k++) begin
        send_frame(s, lengths[(k + s) % 7]);
        send_tile(s, KIND_SIZED, 1 + (k % 4));
      end
    drain();

    // configuration beats inside tiles and inside a long frame
    for (int s = 0; s < 4; s++) begin
      tile_beats(s, 1, beats);
      send_q[s].push_back(beats[0]);
      send_q[s].push_back(beats[1]);
      send_config(s, 1'b1, 2'd2);
      send_q[s].push_back(beats[2]);
      send_config(s, 1'b0, 2'd0, 1'b0);
      send_q[s].push_back(beats[3]);
      tile_beats(s, 3, beats);
      beats[3].last = 1'b0;
      tiles_sent--;
      frames_sent_bad++;
      for (int k = 0; k < 3; k++)
        send_q[s].push_back(beats[k]);
      send_config(s, 1'b1, 2'd3);
      send_q[s].push_back(beats[3]);
      send_q[s].push_back(beats[0]);
      send_q[s].push_back(beats[3]);
      send_tile(s, KIND_SIZED, 3);
    end
    drain();

    // hundreds of bad frames on stream 1 beside normal traffic
    set_gaps(10);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    for (int k = 0; k < 300; k++)
      send_frame(1, lengths[k % 7]);
    for (int k = 0; k < 200; k++)
      send_tile(1, KIND_SIZED, 1 + (k % 4));
    send_mixed(0, 150);
    send_mixed(2, 150);
    send_mixed(3, 150);
    drain();

    // sender resumes in mid-tile after a reset
    set_gaps(0);
    ready_mode = READY_HIGH;
    run_resume(1);
    run_resume(3);
  endtask

  task automatic run_reset();
    // one-cycle and long pulses in mid-tile on every stream
    run_resume(1);
    run_resume(25);

    // two pulses close together
    for (int s = 0; s < 4; s++)
      send_mixed(s, 30);
    stagger_start();
    step(30);
    pulse_reset(1);
    step(2);
    pulse_reset(1);
    drain();

    // reset during an east stall, released later and released at once
    ready_mode = READY_LOW;
    for (int s = 0; s < 4; s++)
      send_mixed(s, 40);
    step(150);
    pulse_reset(1);
    step(12);
    ready_mode = READY_HIGH;
    for (int s = 0; s < 4; s++)
      send_mixed(s, 10);
    drain();
    ready_mode = READY_LOW;
    for (int s = 0; s < 4; s++)
      send_mixed(s, 40);
    step(150);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    ready_mode = READY_HIGH;
    drain();

    // one-cycle pulses while raw tiles stream, with a one-sector tile first after each
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 4; s++) begin
        for (int i = 0; i < 12; i++)
          send_tile(s, KIND_RANDOM, 0);
        for (int i = 0; i < 8; i++)
          send_tile(s, KIND_SIZED, 1);
      end
      step(50 + k);
      pulse_reset(1);
      drain();
    end

    // beats offered from the first cycle after reset, and during it
    hold_stream = 4'b0111;
    rst_n = 1'b0;
    step();
    send_tile(3, KIND_SIZED, 1);
    step(5);
    rst_n = 1'b1;
    hold_stream = 4'b0000;
    send_tile(0, KIND_SIZED, 2);
    send_config(1, 1'b0, 2'd3);
    send_tile(1, KIND_SIZED, 1);
    send_config(2, 1'b1, 2'd1);
    send_tile(2, KIND_SIZED, 2);
    send_tile(2, KIND_SIZED, 1);
    drain();
    if (tiles_checked == 0)
      fail("no tile checked");

    // resets at random points of random traffic
    set_gaps(15);
    ready_mode = READY_RANDOM;
    ready_percent = 75;
    idle_junk = 1;
    for (int s = 0; s < 4; s++)
      send_mixed(s, 150);
    for (int k = 0; k < 12; k++) begin
      step(20 + rand_below(150));
      if (rand_below(3) == 0)
        ready_mode = READY_LOW;
      pulse_reset(1 + rand_below(6));
      step(rand_below(8));
      ready_mode = READY_RANDOM;
    end
    drain();

    // traffic at full rate on both sides after the last reset
    set_gaps(0);
    ready_mode = READY_HIGH;
    for (int s = 0; s < 4; s++)
      send_mixed(s, 20);
    drain();
  endtask

  task automatic run_pair();
    real rate;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < MEASURE_SKIP + MEASURE_TILES + 4; i++)
        send_tile(s, KIND_PAIR, 0, TAG_PAIR);
    drain();
    rate = phase_rate(TAG_PAIR, -1, "pair");
    if (latency_max[TAG_PAIR] > 32)
      fail($sformatf("latency %0d cycles is above 32", latency_max[TAG_PAIR]));
    $display("pair rate %0.3f bytes per cycle", rate);
  endtask

  task automatic run_stalls();
    int quiet;
    int accepted_before;
    int release_cycle;

    // out_ready low from power-up until storage is full
    for (int s = 0; s < 4; s++)
      send_mixed(s, 120);
    quiet = 0;
    while (quiet < 60 && !inputs_idle()) begin
      accepted_before = tiles_accepted;
      step();
      quiet = (tiles_accepted == accepted_before) ? quiet + 1 : 0;
    end
    $display("stalled from reset: %0d tiles accepted before the inputs stopped", tiles_accepted);
    ready_mode = READY_HIGH;
    drain();

    // raw tiles at full rate, out_ready low one cycle in five
    ready_mode = READY_FIFTH;
    ready_low_cycles = 0;
    for (int s = 0; s < 4; s++)
      for (int i = 0; i < 480; i++)
        send_tile(s, KIND_RANDOM, 0);
    step(300);
    bus_window = 1;
    step(1200);
    bus_window = 0;
    drain();
    $display("one stall in five: %0d sectors in %0d ready cycles, input held back for %0d stream cycles",
             bus_sectors, bus_ready_cycles, ready_low_cycles);
    if (ready_low_cycles == 0)
      fail("the input was never throttled under one stall in five");
    $display("one stall in five: %0.3f sectors per ready cycle", real'(bus_sectors) / real'(bus_ready_cycles));

    // random short stalls
    ready_mode = READY_SHORT;
    set_gaps(5);
    for (int s = 0; s < 4; s++)
      send_mixed(s, 150);
    drain();

    // raw tiles after a release, packer level with the reader
    // After a release the packer writes one cycle ahead of the sector reader on the same packed RAM, and each
    // three-sector tile ahead of the raw tiles moves its writes one cycle later. With one, every change of
    // packed RAM meets a full write buffer. Two cover a pass 2 that is one stage shorter.
    set_gaps(0);
    for (int shift = 1; shift <= 2; shift++) begin
      ready_mode = READY_LOW;
      for (int s = 0; s < 4; s++) begin
        send_tile(s, KIND_RANDOM, 0);
        for (int k = 0; k < shift; k++)
          send_tile(s, KIND_SIZED, 3);
        for (int i = 0; i < MEASURE_TILES + 8; i++)
          send_tile(s, KIND_RANDOM, 0, TAG_LEVEL);
      end
      quiet = 0;
      while (quiet < 60) begin
        accepted_before = tiles_accepted;
        step();
        quiet = (tiles_accepted == accepted_before) ? quiet + 1 : 0;
      end
      ready_mode = READY_HIGH;
      release_cycle = cycle;
      drain();
      void'(phase_rate(TAG_LEVEL, release_cycle, $sformatf("level release %0d", shift)));
    end
  endtask

  // MAIN
  initial begin
    cycle = 0;
    errors = 0;
    reset_edges = 0;
    tiles_sent = 0;
    frames_sent_bad = 0;
    tiles_accepted = 0;
    tiles_checked = 0;
    sectors_checked = 0;
    frames_dropped = 0;
    packets_taken = 0;
    packets_ignored = 0;
    tiles_lost_to_reset = 0;
    resets_seen = 0;
    latency_all_max = 0;
    ready_low_cycles = 0;
    bus_ready_cycles = 0;
    bus_sectors = 0;
    idle_cycles = 0;
    cycle_limit = 5000;
    rst_n = 1'b0;
    in_valid = 4'd0;
    in_cfg = 4'd0;
    in_last = 4'd0;
    in_data = '0;
    in_addr = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    reset_history = 4'b1111;
    offering = 4'd0;
    accepted = 4'd0;
    hold_stream = 4'd0;
    hold_pending = 0;
    checking = 0;
    bus_window = 0;
    idle_junk = 0;
    ready_mode = READY_HIGH;
    ready_run = 0;
    ready_state = 1'b1;
    ready_percent = 100;
    for (int s = 0; s < 4; s++) begin
      gap_percent[s] = 0;
      frame_number[s] = '0;
      next_sector[s] = 0;
      received[s] = '0;
      frame_length[s] = 0;
      cfg_enable[s] = 1'b1;
      cfg_max[s] = 2'd3;
    end
    for (int t = 0; t < 8; t++)
      latency_max[t] = 0;
    for (int k = 0; k < 4; k++)
      size_seen[k] = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h0000_0100_0000_01b3);
    void'(rand32());

    if (test_name == "stall")
      out_ready = 1'b0;
    case (test_name)
      "workload": cycle_limit = 6000;
      "random":   cycle_limit = 20000;
      "reset":    cycle_limit = 8000;
      "framing":  cycle_limit = 8000;
      "stall":    cycle_limit = 10000;
      default:    cycle_limit = 5000;
    endcase

    if (test_name == "stall")
      ready_mode = READY_LOW;
    step(10);
    rst_n = 1'b1;
    step(8);

    case (test_name)
      "workload": run_workload();
      "random":   run_random();
      "special":  run_special();
      "config":   run_config();
      "framing":  run_framing();
      "reset":    run_reset();
      "r4":       run_pair();
      "stall":    run_stalls();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    $display("SUMMARY %s seed %0d: %0d tiles and %0d bad frames sent, %0d tiles accepted, %0d tiles and %0d sectors checked, sizes 1/2/3/raw %0d/%0d/%0d/%0d, %0d frames dropped, %0d packets (%0d ignored), %0d resets dropping %0d tiles, latency max %0d, %0d cycles",
             test_name, seed, tiles_sent, frames_sent_bad, tiles_accepted, tiles_checked, sectors_checked,
             size_seen[1], size_seen[2], size_seen[3], size_seen[0], frames_dropped, packets_taken, packets_ignored,
             resets_seen, tiles_lost_to_reset, latency_all_max, cycle);
    $display("FIGURE cycles %0d", cycle);
    if (tiles_checked == 0)
      fail("no tile was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule
