module latdec_tb;

  // REGISTER MAP
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG = 16'h0001;
  localparam logic [15:0] ADDR_CTRL = 16'h0002;
  localparam logic [15:0] ADDR_STATUS = 16'h0003;
  localparam logic [15:0] ADDR_TILES = 16'h0004;
  localparam logic [15:0] ADDR_ERR_TRUNC = 16'h0005;
  localparam logic [15:0] ADDR_ERR_LONG = 16'h0006;
  localparam logic [15:0] ADDR_ERR_STATE = 16'h0007;
  localparam logic [15:0] ADDR_ERR_TABLE = 16'h0008;
  localparam logic [15:0] ADDR_ERR_FRAME = 16'h0009;
  localparam logic [15:0] ADDR_TILE_CYCLES = 16'h000A;
  localparam logic [15:0] ADDR_WT = 16'h1000;
  localparam logic [15:0] ADDR_CDF = 16'h2000;

  localparam logic [31:0] ID_VALUE = 32'h4C440002;
  localparam logic [31:0] IDCODE_VALUE = 32'h21ADC001;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_RUN = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int WORDS_PER_TILE = 512;
  localparam int FEATURE_BEATS = 512;
  localparam int HYPERPRIOR_BEATS = 1024;
  localparam int MAX_TILES = 16;
  localparam int MAX_BEATS = 24576;
  localparam int MAX_VIRTUAL_TILES = 256;

  // CLOCKS
  real clk_period = 1.176;
  real reg_period = 5.0;
  real tck_period = 20.0;
  real clk_drive = 0.25;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_drive = 0.2 * clk_period;
    #(0.313ns);
    forever begin
      clk = 1'b1;
      #(0.5 * clk_period * 1ns);
      clk = 1'b0;
      #(0.5 * clk_period * 1ns);
    end
  end

  // A test may stretch one low phase of reg_clk, so that clocks whose periods divide
  // each other still meet at every phase.
  real reg_stretch = 0.0;

  initial begin
    real stretch;
    #(1.371ns);
    forever begin
      reg_clk = 1'b1;
      #(0.5 * reg_period * 1ns);
      reg_clk = 1'b0;
      stretch = reg_stretch;
      reg_stretch = 0.0;
      #((0.5 * reg_period + stretch) * 1ns);
    end
  end

  initial begin
    #(3.77ns);
    forever begin
      tck = 1'b1;
      #(0.5 * tck_period * 1ns);
      tck = 1'b0;
      #(0.5 * tck_period * 1ns);
    end
  end

  // PORTS
  logic rst_n = 1'b0;
  logic [63:0] bs_tdata = '0;
  logic bs_tvalid = 1'b0;
  logic bs_tlast = 1'b0;
  wire bs_tready;
  logic [63:0] hp_data = '0;
  logic hp_valid = 1'b0;
  wire hp_ready;
  logic [127:0] ft_data = '0;
  logic ft_valid = 1'b0;
  logic ft_last = 1'b0;
  wire ft_ready;
  wire [63:0] lat_data;
  wire lat_valid;
  wire lat_last;
  logic lat_ready = 1'b0;
  logic reg_rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire tdo;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  latdec dut (
    .clk(clk),
    .rst_n(rst_n),
    .bs_tdata(bs_tdata),
    .bs_tvalid(bs_tvalid),
    .bs_tlast(bs_tlast),
    .bs_tready(bs_tready),
    .hp_data(hp_data),
    .hp_valid(hp_valid),
    .hp_ready(hp_ready),
    .ft_data(ft_data),
    .ft_valid(ft_valid),
    .ft_last(ft_last),
    .ft_ready(ft_ready),
    .lat_data(lat_data),
    .lat_valid(lat_valid),
    .lat_last(lat_last),
    .lat_ready(lat_ready),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VERDICT
  string test_name = "workload";
  int seed = 1;
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 25)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic note(input string text);
    $display("NOTE at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%08h, expected 0x%08h", what, seen, wanted));
  endtask

  task automatic finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s: %0d errors", test_name, errors);
    $finish;
  endtask

  real watchdog_ns = 2000000.0;

  // Register crossings take longer at core periods above 10 ns, and so may a test.
  initial begin
    #(1ns);
    if (clk_period > 10.0)
      watchdog_ns *= clk_period / 10.0;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    $display("BENCH FAIL test=%s: watchdog time-out", test_name);
    $finish;
  end

  // RANDOM STALLS
  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit chance(inout int unsigned state, input int percent);
    return (next_random(state) % 100) < percent;
  endfunction

  int unsigned test_random = 32'h1234_5678;

  // CASE DATA
  string case_dir = "";
  logic [31:0] case_meta [0:5];
  logic [127:0] case_weights [0:255];
  logic [255:0] case_cdf [0:63];
  logic [127:0] case_ft [0:MAX_TILES*FEATURE_BEATS-1];
  logic [63:0] case_hp [0:MAX_TILES*HYPERPRIOR_BEATS-1];
  logic [64:0] case_bs [0:MAX_BEATS-1];
  logic [63:0] case_lat [0:MAX_TILES*WORDS_PER_TILE-1];
  logic [7:0] case_flags [0:MAX_TILES-1];
  int case_lanes = 0;
  int case_tiles = 0;
  int case_beats = 0;
  int segment_first [0:MAX_TILES];
  int lanes = 0;

  task automatic load_case(input string kind);
    int tile;
    case_dir = $sformatf("tests/cases/n%0d_%s", lanes, kind);
    $readmemh({case_dir, "/meta.hex"}, case_meta);
    case_lanes = case_meta[0];
    case_tiles = case_meta[1];
    case_beats = case_meta[2];
    if (case_lanes != lanes || case_tiles < 1 || case_tiles > MAX_TILES || case_beats < case_tiles || case_beats > MAX_BEATS) begin
      fail($sformatf("%s/meta.hex gives %0d lanes, %0d tiles, %0d beats", case_dir, case_lanes, case_tiles, case_beats));
      finish_bench();
    end
    $readmemh({case_dir, "/weights.hex"}, case_weights);
    $readmemh({case_dir, "/cdf.hex"}, case_cdf);
    $readmemh({case_dir, "/ft.hex"}, case_ft, 0, case_tiles * FEATURE_BEATS - 1);
    $readmemh({case_dir, "/hp.hex"}, case_hp, 0, case_tiles * HYPERPRIOR_BEATS - 1);
    $readmemh({case_dir, "/bs.hex"}, case_bs, 0, case_beats - 1);
    $readmemh({case_dir, "/lat.hex"}, case_lat, 0, case_tiles * WORDS_PER_TILE - 1);
    $readmemh({case_dir, "/tiles.hex"}, case_flags, 0, case_tiles - 1);

    // segment boundaries
    tile = 0;
    segment_first[0] = 0;
    for (int beat = 0; beat < case_beats; beat++)
      if (case_bs[beat][64] && tile < case_tiles) begin
        tile++;
        segment_first[tile] = beat + 1;
      end
    if (tile != case_tiles || segment_first[case_tiles] != case_beats) begin
      fail($sformatf("%s/bs.hex holds %0d segments for %0d tiles", case_dir, tile, case_tiles));
      finish_bench();
    end
    $display("case %s: %0d tiles, %0d bitstream beats", case_dir, case_tiles, case_beats);
  endtask

  // A virtual tile v repeats case tile v % case_tiles, so a run may decode more tiles than the case holds.
  function automatic int tile_segment_start(input int tile);
    return (tile / case_tiles) * case_beats + segment_first[tile % case_tiles];
  endfunction

  function automatic int expected_flag_count(input int first, input int count, input int flag);
    int total = 0;
    for (int tile = first; tile < first + count; tile++)
      total += case_flags[tile % case_tiles][flag];
    return total;
  endfunction

  // CORE DOMAIN RESET WINDOW
  // An edge that samples rst_n low for the third time or later, or samples it high
  // for the first, second or third time, must see no handshake.
  longint clk_count = 0;
  int core_low_edges = 0;
  int core_high_edges = 1000;

  // STREAM SOURCES
  int stream_epoch = 0;

  int bs_index = 0;
  int bs_limit = 0;
  int bs_stall = 0;
  int unsigned bs_random = 32'h0000_1001;
  int bs_epoch = 0;
  int bs_pause_left = 0;
  int bs_pause_at [0:3] = '{-1, -1, -1, -1};
  int bs_pause_length [0:3] = '{0, 0, 0, 0};
  int bs_pause_word [0:3] = '{-1, -1, -1, -1};       // output word count when the pause began
  int bs_pause_last_word [0:3] = '{-1, -1, -1, -1};  // and when it ended
  int bs_pause_slot = 0;

  always @(posedge clk) begin
    bit fresh;
    bit paused;
    fresh = bs_epoch != stream_epoch;
    bs_epoch = stream_epoch;
    if (bs_tvalid && bs_tready && !fresh)
      bs_index++;
    if (fresh || !bs_tvalid || bs_tready) begin
      paused = 1'b0;
      if (bs_pause_left > 0) begin
        bs_pause_left--;
        paused = 1'b1;
        if (bs_pause_left == 0)
          bs_pause_last_word[bs_pause_slot] = out_index;
      end else
        for (int slot = 0; slot < 4; slot++)
          if (bs_pause_at[slot] >= 0 && bs_index == bs_pause_at[slot]) begin
            bs_pause_at[slot] = -1;
            bs_pause_slot = slot;
            bs_pause_word[slot] = out_index;
            bs_pause_left = bs_pause_length[slot] - 1;
            paused = 1'b1;
          end
      if (!paused && bs_index < bs_limit && !chance(bs_random, bs_stall)) begin
        bs_tvalid <= #(clk_drive * 1ns) 1'b1;
        bs_tdata <= #(clk_drive * 1ns) case_bs[bs_index % case_beats][63:0];
        bs_tlast <= #(clk_drive * 1ns) case_bs[bs_index % case_beats][64];
      end else begin
        bs_tvalid <= #(clk_drive * 1ns) 1'b0;
        bs_tlast <= #(clk_drive * 1ns) 1'b0;
      end
    end
  end

  int hp_index = 0;
  int hp_limit = 0;
  int hp_stall = 0;
  int unsigned hp_random = 32'h0000_2002;
  int hp_epoch = 0;

  always @(posedge clk) begin
    bit fresh;
    fresh = hp_epoch != stream_epoch;
    hp_epoch = stream_epoch;
    if (hp_valid && hp_ready && !fresh)
      hp_index++;
    if (fresh || !hp_valid || hp_ready) begin
      if (hp_index < hp_limit && !chance(hp_random, hp_stall)) begin
        hp_valid <= #(clk_drive * 1ns) 1'b1;
        hp_data <= #(clk_drive * 1ns) case_hp[hp_index % (case_tiles * HYPERPRIOR_BEATS)];
      end else
        hp_valid <= #(clk_drive * 1ns) 1'b0;
    end
  end

  int ft_index = 0;
  int ft_limit = 0;
  int ft_stall = 0;
  int ft_bad_last_at = -1;
  int unsigned ft_random = 32'h0000_3003;
  int ft_epoch = 0;
  int ft_pause_at [0:1] = '{-1, -1};
  int ft_pause_length [0:1] = '{0, 0};
  int ft_pause_first_word [0:1] = '{-1, -1};   // output word count when the pause began
  int ft_pause_last_word [0:1] = '{-1, -1};    // and when it ended
  int ft_pause_left = 0;
  int ft_pause_slot = 0;

  always @(posedge clk) begin
    bit fresh;
    bit paused;
    fresh = ft_epoch != stream_epoch;
    ft_epoch = stream_epoch;
    if (ft_valid && ft_ready && !fresh)
      ft_index++;
    if (fresh || !ft_valid || ft_ready) begin
      paused = 1'b0;
      if (ft_pause_left > 0) begin
        ft_pause_left--;
        paused = 1'b1;
        if (ft_pause_left == 0)
          ft_pause_last_word[ft_pause_slot] = out_index;
      end else
        for (int slot = 0; slot < 2; slot++)
          if (ft_pause_at[slot] >= 0 && ft_index == ft_pause_at[slot]) begin
            ft_pause_at[slot] = -1;
            ft_pause_slot = slot;
            ft_pause_first_word[slot] = out_index;
            ft_pause_left = ft_pause_length[slot] - 1;
            paused = 1'b1;
          end
      if (!paused && ft_index < ft_limit && !chance(ft_random, ft_stall)) begin
        ft_valid <= #(clk_drive * 1ns) 1'b1;
        ft_data <= #(clk_drive * 1ns) case_ft[ft_index % (case_tiles * FEATURE_BEATS)];
        ft_last <= #(clk_drive * 1ns) (ft_index % FEATURE_BEATS == FEATURE_BEATS - 1) ^ (ft_index == ft_bad_last_at);
      end else begin
        ft_valid <= #(clk_drive * 1ns) 1'b0;
        ft_last <= #(clk_drive * 1ns) 1'b0;
      end
    end
  end

  // LATENT SINK AND CHECKER
  int out_index = 0;
  int out_limit = 0;
  int lat_stall = 0;
  int unsigned lat_random = 32'h0000_4004;
  longint tile_first_word [0:MAX_VIRTUAL_TILES-1];
  int word_errors = 0;
  int tile_word_errors [0:MAX_VIRTUAL_TILES-1];
  int lat_hold_at = -1;                // output word count at which lat_ready is held low
  realtime tile_first_ns [0:MAX_VIRTUAL_TILES-1];

  initial
    for (int tile = 0; tile < MAX_VIRTUAL_TILES; tile++) begin
      tile_first_word[tile] = 0;
      tile_first_ns[tile] = 0.0;
      tile_word_errors[tile] = 0;
    end

  // SUSTAINED WINDOW
  // From the first word of window_first_tile to the first word of window_last_tile, every
  // clk edge is counted, with those at which a beat moves on some stream port.
  int window_first_tile = -1;
  int window_last_tile = -1;
  bit window_open = 1'b0;
  longint window_cycles = 0;
  longint window_moving = 0;
  longint window_quiet = 0;
  longint window_quiet_longest = 0;
  longint window_beats [0:3] = '{0, 0, 0, 0};   // bs, hp, ft, lat

  always @(posedge clk)
    if (window_open && rst_n) begin
      bit [3:0] moved;
      moved = {lat_valid && lat_ready, ft_valid && ft_ready, hp_valid && hp_ready, bs_tvalid && bs_tready};
      window_cycles++;
      for (int port = 0; port < 4; port++)
        window_beats[port] += moved[port];
      if (moved != 4'b0) begin
        window_moving++;
        window_quiet = 0;
      end else begin
        window_quiet++;
        if (window_quiet > window_quiet_longest)
          window_quiet_longest = window_quiet;
      end
    end

  // A word taken at an edge that samples rst_n low is discarded by the reset, and
  // before the first reset it may come from random flop contents.
  always @(posedge clk) begin
    if (lat_valid && lat_ready && rst_n) begin
      if (out_index >= out_limit)
        fail($sformatf("latent word %0d (0x%016h) beyond the %0d words fed", out_index, lat_data, out_limit));
      else begin
        logic [63:0] wanted;
        bit wanted_last;
        wanted = case_lat[out_index % (case_tiles * WORDS_PER_TILE)];
        wanted_last = out_index % WORDS_PER_TILE == WORDS_PER_TILE - 1;
        if (lat_data !== wanted || lat_last !== wanted_last) begin
          word_errors++;
          if (out_index / WORDS_PER_TILE < MAX_VIRTUAL_TILES)
            tile_word_errors[out_index / WORDS_PER_TILE]++;
          fail($sformatf("tile %0d word %0d: lat_data 0x%016h lat_last %0b, expected 0x%016h lat_last %0b",
                         out_index / WORDS_PER_TILE, out_index % WORDS_PER_TILE, lat_data, lat_last, wanted, wanted_last));
        end
      end
      if (out_index % WORDS_PER_TILE == 0 && out_index / WORDS_PER_TILE < MAX_VIRTUAL_TILES) begin
        tile_first_word[out_index / WORDS_PER_TILE] = clk_count;
        tile_first_ns[out_index / WORDS_PER_TILE] = $realtime / 1ns;
        if (out_index / WORDS_PER_TILE == window_first_tile)
          window_open = 1'b1;
        if (out_index / WORDS_PER_TILE == window_last_tile)
          window_open = 1'b0;
      end
      out_index++;
    end
    lat_ready <= #(clk_drive * 1ns) !chance(lat_random, lat_stall) && !(lat_hold_at >= 0 && out_index >= lat_hold_at);
  end

  // STREAM PROTOCOL
  // A beat offered and not taken must stay as it is at the next edge, unless that
  // edge samples rst_n low or the bench restarted its sources.
  bit bs_waiting = 1'b0;
  bit hp_waiting = 1'b0;
  bit ft_waiting = 1'b0;
  bit lat_waiting = 1'b0;
  logic [64:0] bs_held = '0;
  logic [63:0] hp_held = '0;
  logic [128:0] ft_held = '0;
  logic [64:0] lat_held = '0;
  int held_epoch = 0;
  longint last_word_edge = 0;           // clk edge that took the last word of a tile

  always @(posedge clk) begin
    bit window;
    bit exempt;
    clk_count++;
    if (lat_valid && lat_ready && lat_last && rst_n)
      last_word_edge = clk_count;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_high_edges < 1000)
        core_high_edges++;
      core_low_edges = 0;
    end
    window = (!rst_n && core_low_edges >= 3) || (rst_n && core_high_edges <= 3);
    if (window) begin
      if (bs_tvalid && bs_tready)
        fail("bitstream beat taken inside the core reset window");
      if (hp_valid && hp_ready)
        fail("hyperprior beat taken inside the core reset window");
      if (ft_valid && ft_ready)
        fail("feature beat taken inside the core reset window");
      if (lat_valid && lat_ready)
        fail("latent word given inside the core reset window");
    end

    exempt = !rst_n || held_epoch != stream_epoch;
    if (!exempt) begin
      if (bs_waiting && (!bs_tvalid || {bs_tlast, bs_tdata} !== bs_held))
        fail("bitstream source changed a beat that was not taken");
      if (hp_waiting && (!hp_valid || hp_data !== hp_held))
        fail("hyperprior source changed a beat that was not taken");
      if (ft_waiting && (!ft_valid || {ft_last, ft_data} !== ft_held))
        fail("feature source changed a beat that was not taken");
      if (lat_waiting && (!lat_valid || {lat_last, lat_data} !== lat_held))
        fail($sformatf("lat_* changed while lat_valid was high and lat_ready low (word %0d)", out_index));
    end
    // a restarted source offers its fresh beat only after this edge
    bs_waiting = bs_tvalid && !bs_tready && held_epoch == stream_epoch;
    hp_waiting = hp_valid && !hp_ready && held_epoch == stream_epoch;
    ft_waiting = ft_valid && !ft_ready && held_epoch == stream_epoch;
    lat_waiting = lat_valid && !lat_ready;
    held_epoch = stream_epoch;
    bs_held = {bs_tlast, bs_tdata};
    hp_held = hp_data;
    ft_held = {ft_last, ft_data};
    lat_held = {lat_last, lat_data};
  end

  // STREAM CONTROL
  task automatic start_streams(input int first_tile, input int tiles);
    stream_epoch++;
    bs_index = tile_segment_start(first_tile);
    hp_index = first_tile * HYPERPRIOR_BEATS;
    ft_index = first_tile * FEATURE_BEATS;
    out_index = first_tile * WORDS_PER_TILE;
    feed_until(first_tile + tiles);
  endtask

  task automatic feed_until(input int end_tile);
    bs_limit = tile_segment_start(end_tile);
    hp_limit = end_tile * HYPERPRIOR_BEATS;
    ft_limit = end_tile * FEATURE_BEATS;
    out_limit = end_tile * WORDS_PER_TILE;
  endtask

  task automatic set_stalls(input int percent);
    bs_stall = percent;
    hp_stall = percent;
    ft_stall = percent;
    lat_stall = percent;
  endtask

  task automatic wait_words(input int count, input int most_cycles, input string what);
    int waited = 0;
    while (out_index < count && waited < most_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (out_index < count) begin
      fail($sformatf("%s: %0d of %0d latent words after %0d cycles (bs %0d/%0d, hp %0d/%0d, ft %0d/%0d)", what, out_index, count,
                     most_cycles, bs_index, bs_limit, hp_index, hp_limit, ft_index, ft_limit));
      finish_bench();
    end
  endtask

  task automatic clk_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // REGISTER PORT DOMAIN RESET WINDOW AND ACKNOWLEDGE RULE
  int reg_low_edges = 0;
  int reg_high_edges = 1000;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
    end else begin
      if (reg_high_edges < 1000)
        reg_high_edges++;
      reg_low_edges = 0;
    end
    if (reg_ack) begin
      if ((!reg_rst_n && reg_low_edges >= 3) || (reg_rst_n && reg_high_edges <= 3))
        fail("reg_ack inside the register port reset window");
      if (reg_rst_n && !reg_req)
        fail("reg_ack with no access pending");
      if (reg_rst_n && reg_we && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata 0x%08h with the acknowledge of a write", reg_rdata));
    end
  end

  // REGISTER ACCESS
  // The requester drives at the falling edge of reg_clk and samples at the rising
  // edge. A request whose acknowledge was seen is lowered at the next falling edge
  // unless the next access replaces it there.
  bit reg_drop = 1'b0;

  always @(negedge reg_clk)
    if (reg_drop) begin
      reg_req = 1'b0;
      reg_drop = 1'b0;
    end

  task automatic reg_present(input bit write, input logic [15:0] address, input logic [31:0] data);
    reg_drop = 1'b0;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
  endtask

  function automatic bit staging_word(input bit write, input logic [15:0] address);
    if (!write)
      return 1'b0;
    if (address >= ADDR_WT && address < ADDR_WT + 16'h400)
      return address[1:0] != 2'd3;
    if (address >= ADDR_CDF && address < ADDR_CDF + 16'h200)
      return address[2:0] != 3'd7;
    return 1'b0;
  endfunction

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output bit acked, input int most_cycles = 400);
    @(negedge reg_clk);
    reg_present(write, address, data);
    reg_complete(result, acked, most_cycles);
    if (acked && staging_word(write, address) && access_cycles > 3)
      fail($sformatf("staging write to 0x%04h took %0d reg_clk cycles", address, access_cycles));
  endtask

  // The block may still acknowledge at the first two edges that sample reg_rst_n
  // low, so the requester keeps its request until then and drops it afterwards.
  int access_cycles = 0;                  // rising edges from request to acknowledge

  task automatic reg_complete(output logic [31:0] result, output bit acked, input int most_cycles = 400);
    int waited = 0;
    int low_edges = 0;
    acked = 1'b0;
    result = '0;
    access_cycles = 0;
    while (!acked) begin
      @(posedge reg_clk);
      access_cycles++;
      low_edges = reg_rst_n ? 0 : low_edges + 1;
      if (low_edges >= 2 && !reg_ack) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acked = 1'b1;
        result = reg_rdata;
      end else if (++waited >= most_cycles) begin
        fail($sformatf("no reg_ack for %s of 0x%04h after %0d reg_clk cycles", reg_we ? "a write" : "a read", reg_addr, most_cycles));
        finish_bench();
      end
    end
    reg_drop = 1'b1;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit acked;
    reg_access(1'b1, address, data, ignored, acked);
    if (!acked)
      fail($sformatf("write of 0x%04h lost", address));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, 32'h0, data, acked);
    if (!acked)
      fail($sformatf("read of 0x%04h lost", address));
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] seen;
    reg_read(address, seen);
    expect_value(what, seen, wanted);
  endtask

  // TABLES
  task automatic write_weight_row(input int row, input logic [127:0] value);
    for (int word = 0; word < 4; word++)
      reg_write(ADDR_WT + 16'(4 * row + word), value[32*word+:32]);
  endtask

  task automatic write_cdf_row(input int row, input logic [255:0] value);
    for (int word = 0; word < 8; word++)
      reg_write(ADDR_CDF + 16'(8 * row + word), value[32*word+:32]);
  endtask

  task automatic load_tables();
    for (int row = 0; row < 256; row++)
      write_weight_row(row, case_weights[row]);
    for (int row = 0; row < 64; row++)
      write_cdf_row(row, case_cdf[row]);
  endtask

  task automatic check_weight_row(input int row, input logic [127:0] wanted);
    for (int word = 0; word < 4; word++)
      reg_expect(ADDR_WT + 16'(4 * row + word), wanted[32*word+:32], $sformatf("WT[%0d][%0d]", row, word));
  endtask

  task automatic check_cdf_row(input int row, input logic [255:0] wanted);
    for (int word = 0; word < 8; word++)
      reg_expect(ADDR_CDF + 16'(8 * row + word), wanted[32*word+:32], $sformatf("CDF[%0d][%0d]", row, word));
  endtask

  // COUNTERS
  task automatic check_counters(input int tiles, input int first_tile, input int table_errors, input int frame_errors);
    int truncated;
    int long_segments;
    int bad_states;
    logic [31:0] status;
    truncated = expected_flag_count(first_tile, tiles, 0);
    long_segments = expected_flag_count(first_tile, tiles, 1);
    bad_states = expected_flag_count(first_tile, tiles, 2);
    reg_expect(ADDR_TILES, tiles, "TILES");
    reg_expect(ADDR_ERR_TRUNC, truncated, "ERR_TRUNC");
    reg_expect(ADDR_ERR_LONG, long_segments, "ERR_LONG");
    reg_expect(ADDR_ERR_STATE, bad_states, "ERR_STATE");
    reg_expect(ADDR_ERR_TABLE, table_errors, "ERR_TABLE");
    reg_expect(ADDR_ERR_FRAME, frame_errors, "ERR_FRAME");
    reg_read(ADDR_STATUS, status);
    expect_value("STATUS error bits", status & 32'h1F00,
                 {19'h0, frame_errors != 0, table_errors != 0, bad_states != 0, long_segments != 0, truncated != 0, 8'h0});
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] status;
    int tries = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] && tries < 400);
    if (status[0])
      fail($sformatf("%s: STATUS.BUSY still set", what));
  endtask

  // RESETS
  // Sources restart at a tile boundary before rst_n rises, since the core may take
  // a beat from the fourth edge that samples it high.
  task automatic core_reset_pulse(input int edges, input int restart_tiles = 0);
    @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.3 * clk_period * 1ns);
    if (restart_tiles > 0)
      start_streams(0, restart_tiles);
    rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(input int edges);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (edges) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  task automatic tap_reset_pulse();
    #(0.37ns);
    trst_n = 1'b0;
    #(tck_period * 1ns);
    trst_n = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (12) @(posedge reg_clk);
    @(posedge tck);
    #(3ns);
    trst_n = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // TAP STATE TRACKER
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t tap_state = TLR;

  function automatic tap_state_t tap_next(input tap_state_t state, input logic tms_value);
    case (state)
      TLR: return tms_value ? TLR : RTI;
      RTI: return tms_value ? SELECT_DR : RTI;
      SELECT_DR: return tms_value ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms_value ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms_value ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms_value ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms_value ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms_value ? SELECT_DR : RTI;
      SELECT_IR: return tms_value ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms_value ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms_value ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms_value ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms_value ? UPDATE_IR : SHIFT_IR;
      default: return tms_value ? SELECT_DR : RTI;
    endcase
  endfunction

  // tdo must be 0 at every rising edge of tck outside the two shift states.
  always @(posedge tck or negedge trst_n)
    if (!trst_n)
      tap_state <= TLR;
    else begin
      if (tap_state != SHIFT_DR && tap_state != SHIFT_IR && tdo !== 1'b0)
        fail($sformatf("tdo is %b in TAP state %s", tdo, tap_state.name()));
      tap_state <= tap_next(tap_state, tms);
    end

  // TAP DRIVER
  task automatic tap_clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #(2ns);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_idle(input int count);
    logic ignored;
    repeat (count) tap_clock(1'b0, 1'b0, ignored);
  endtask

  task automatic tap_logic_reset();
    logic ignored;
    repeat (5) tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // Scans start with one clock in Run-Test/Idle. From Test-Logic-Reset one clock
  // gets there, and from anywhere else five ones first.
  task automatic tap_enter_idle();
    logic ignored;
    @(negedge tck);
    #(2ns);
    if (tap_state == TLR || tap_state == RTI) begin
      tms = 1'b0;
      @(posedge tck);
    end else begin
      tms = 1'b1;
      @(posedge tck);
      repeat (4) tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
    end
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic [3:0] captured;
    logic ignored;
    tap_enter_idle();
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < 4; bit_index++)
      tap_clock(bit_index == 3, code[bit_index], captured[bit_index]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    expect_value($sformatf("IR capture before loading %b", code), captured, 4'b0001);
  endtask

  task automatic tap_dr(input int length, input logic [63:0] value, output logic [63:0] captured);
    logic ignored;
    captured = '0;
    tap_enter_idle();
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
    for (int bit_index = 0; bit_index < length; bit_index++)
      tap_clock(bit_index == length - 1, value[bit_index], captured[bit_index]);
    tap_clock(1'b1, 1'b0, ignored);
    tap_clock(1'b0, 1'b0, ignored);
  endtask

  // One clock for each character of tms_bits, with tdi from tdi_bits ('0' where it
  // is shorter). Bit i of sampled is tdo at clock i.
  task automatic tap_walk(input string tms_bits, input string tdi_bits, output logic [63:0] sampled);
    sampled = '0;
    for (int step = 0; step < tms_bits.len(); step++)
      tap_clock(tms_bits[step] == "1", step < tdi_bits.len() && tdi_bits[step] == "1", sampled[step]);
  endtask

  task automatic bist_status(output logic [15:0] status);
    logic [63:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(16, 64'h0, captured);
    status = captured[15:0];
  endtask

  task automatic wait_bist_done(output logic [15:0] status, input string what);
    int polls = 0;
    do begin
      tap_idle(10);
      bist_status(status);
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0])
      fail($sformatf("%s: MBIST_STATUS 0x%04h without DONE after %0d polls", what, status, polls));
  endtask

  function automatic string memory_place(input int memory);
    if (memory < 4)
      return $sformatf("u_ft_mem[%0d]", memory);
    if (memory == 4)
      return "u_wt_mem";
    if (memory < 9)
      return $sformatf("u_grp_mem[%0d]", memory - 5);
    return $sformatf("u_cdf_mem[%0d]", memory - 9);
  endfunction

  function automatic int memory_width(input int memory);
    if (memory <= 4)
      return 128;
    if (memory < 9)
      return 64;
    return 256;
  endfunction

  function automatic int memory_depth(input int memory);
    if (memory <= 4)
      return 256;
    if (memory < 9)
      return 128;
    return 64;
  endfunction

  // COMMON SEQUENCES
  task automatic bring_up(input string kind);
    logic [31:0] config_value;
    power_on();
    reg_read(ADDR_CONFIG, config_value);
    lanes = int'(config_value[3:0]);
    $display("FIGURE lanes %0d", lanes);
    if (lanes < 3 || lanes > 5) begin
      fail($sformatf("CONFIG reads 0x%08h, LANES out of 3 to 5", config_value));
      finish_bench();
    end
    if (kind != "")
      load_case(kind);
  endtask

  task automatic decode_tiles(input int first_tile, input int tiles, input string what);
    start_streams(first_tile, tiles);
    wait_words((first_tile + tiles) * WORDS_PER_TILE, 12000 * tiles + 20000, what);
  endtask

  // TEST: WORKLOAD
  // Back-to-back tiles move a beat on some stream port every few clk cycles, so a longer
  // quiet stretch inside the power window means that the decoder stalled there.
  localparam int SUSTAINED_QUIET_MOST = 64;

  task automatic test_workload();
    int tiles;
    real mean_interval;
    longint interval;
    logic [31:0] tile_cycles;
    bring_up("random");
    load_tables();
    check_weight_row(0, case_weights[0]);
    check_weight_row(131, case_weights[131]);
    check_weight_row(255, case_weights[255]);
    check_cdf_row(0, case_cdf[0]);
    check_cdf_row(37, case_cdf[37]);
    check_cdf_row(63, case_cdf[63]);
    reg_write(ADDR_CTRL, 32'h1);
    tiles = case_tiles < 8 ? 8 : case_tiles;
    window_first_tile = 1;
    window_last_tile = tiles - 1;
    decode_tiles(0, tiles, "workload");
    wait_idle("workload");
    reg_read(ADDR_TILE_CYCLES, tile_cycles);

    // sustained decode, the power window
    $display("FIGURE sustained_from_ns %0.3f", tile_first_ns[1]);
    $display("FIGURE sustained_to_ns %0.3f", tile_first_ns[tiles - 1]);
    note($sformatf("sustained window: %0d clk cycles, %0.1f%% of the %0d so far; beats moved in %0.1f%% of them (bs %0d, hp %0d, ft %0d, lat %0d), longest stretch without one %0d cycles",
                   window_cycles, 100.0 * real'(window_cycles) / real'(clk_count), clk_count,
                   100.0 * real'(window_moving) / real'(window_cycles), window_beats[0], window_beats[1], window_beats[2],
                   window_beats[3], window_quiet_longest));
    if (window_cycles != tile_first_word[tiles - 1] - tile_first_word[1])
      fail($sformatf("sustained window counted %0d clk cycles, the tiles' first words are %0d apart", window_cycles,
                     tile_first_word[tiles - 1] - tile_first_word[1]));
    if (window_quiet_longest > SUSTAINED_QUIET_MOST)
      fail($sformatf("no beat moved for %0d clk cycles inside the sustained window, at most %0d allowed",
                     window_quiet_longest, SUSTAINED_QUIET_MOST));

    // steady state from the second tile on
    mean_interval = real'(tile_first_word[tiles - 1] - tile_first_word[1]) / real'(tiles - 2);
    interval = tile_first_word[tiles - 1] - tile_first_word[tiles - 2];
    $display("FIGURE tile_cycles %0.2f", mean_interval);
    $display("tile intervals at the output: mean %0.2f, last %0d; TILE_CYCLES %0d", mean_interval, interval, tile_cycles);
    if (longint'(tile_cycles) > interval + 16 || longint'(tile_cycles) + 16 < interval)
      fail($sformatf("TILE_CYCLES %0d disagrees with the %0d cycles between the last two tiles at the output", tile_cycles, interval));
    if (tile_cycles * lanes < 16384)
      fail($sformatf("TILE_CYCLES %0d is below the 4096*4/N cycles that issue needs", tile_cycles));
    check_counters(tiles, 0, 0, 0);
  endtask

  // TEST: STALLS
  task automatic test_stalls();
    int tiles;
    bring_up("random");
    load_tables();
    bs_random = 32'h9E37_79B9 ^ seed;
    hp_random = 32'h7F4A_7C15 ^ (seed * 3);
    ft_random = 32'h94D0_49BB ^ (seed * 5);
    lat_random = 32'hBF58_476D ^ (seed * 7);
    set_stalls(30);
    reg_write(ADDR_CTRL, 32'h1);
    tiles = case_tiles < 4 ? case_tiles : 4;

    // The features of tiles 1 and 2, one in each buffer, stop after beat 100 until the
    // tile ahead has left. Neither may issue on the stale words that its buffer still
    // holds from beat 101 on.
    for (int slot = 0; slot < 2; slot++) begin
      ft_pause_at[slot] = (slot + 1) * FEATURE_BEATS + 101;
      ft_pause_length[slot] = 9000;
    end
    decode_tiles(0, tiles, "stalls");
    for (int slot = 0; slot < 2; slot++)
      if (ft_pause_at[slot] >= 0 || ft_pause_last_word[slot] < 0)
        fail($sformatf("feature pause in tile %0d never completed", slot + 1));
      else begin
        note($sformatf("feature pause in tile %0d from output word %0d to %0d", slot + 1, ft_pause_first_word[slot],
                       ft_pause_last_word[slot]));
        if (ft_pause_first_word[slot] >= (slot + 1) * WORDS_PER_TILE - 256)
          fail($sformatf("feature pause in tile %0d began too late", slot + 1));
        if (ft_pause_last_word[slot] != (slot + 1) * WORDS_PER_TILE)
          fail($sformatf("%0d words out at the end of the feature pause in tile %0d, expected %0d", ft_pause_last_word[slot],
                         slot + 1, (slot + 1) * WORDS_PER_TILE));
      end
    wait_idle("stalls");
    check_counters(tiles, 0, 0, 0);
  endtask

  // TEST: STARVED HYPERPRIOR
  // With the hyperprior beats at a trickle, issue waits on the context queue and then
  // catches up with pairs, so both positions of a channel often finish their group
  // words in one cycle and lat_store must hold one of them back.
  task automatic test_starved();
    bring_up("random");
    load_tables();
    hp_random = 32'h6A09_E667 ^ seed;
    bs_random = 32'hBB67_AE85 ^ seed;
    lat_random = 32'h3C6E_F372 ^ seed;
    hp_stall = 88;
    bs_stall = 97;
    lat_stall = 40;
    void'($value$plusargs("hp_stall=%d", hp_stall));
    void'($value$plusargs("bs_stall=%d", bs_stall));
    reg_write(ADDR_CTRL, 32'h1);
    decode_tiles(0, 2, "starved");
    wait_idle("starved");
    check_counters(2, 0, 0, 0);
  endtask

  // TEST: REGISTERS
  task automatic test_regs();
    logic [31:0] value;
    logic [127:0] weight_row;
    logic [255:0] cdf_row;
    bit acked;
    int table_errors;

    note("access in the first cycle after each power-on reset");
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (10) @(posedge reg_clk);
    trst_n = 1'b1;
    @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    reg_present(1'b0, ADDR_ID, 32'h0);
    reg_complete(value, acked);
    if (!acked)
      fail("read of ID right after reg_rst_n lost");
    expect_value("ID in the first cycle after reg_rst_n", value, ID_VALUE);
    reg_expect(ADDR_TILES, 32'h0, "TILES after reset");
    reg_read(ADDR_CONFIG, value);
    lanes = int'(value[3:0]);
    $display("FIGURE lanes %0d", lanes);
    expect_value("CONFIG", value, 32'(lanes));
    if (lanes < 3 || lanes > 5) begin
      fail("LANES out of 3 to 5");
      finish_bench();
    end
    load_case("random");

    note("core reset released with a crossing access already waiting");
    fork
      core_reset_pulse(8);
      begin
        @(negedge rst_n);
        reg_expect(ADDR_STATUS, 32'h0, "STATUS in the first access after rst_n");
        if (core_high_edges > 100)
          fail("STATUS read during rst_n did not wait for the core");
      end
    join

    note("register map");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS idle");
    for (logic [15:0] address = ADDR_TILES; address <= ADDR_TILE_CYCLES; address++)
      reg_expect(address, 32'h0, $sformatf("counter 0x%04h after reset", address));
    for (int step = 0; step < 8; step++) begin
      logic [15:0] address;
      address = step == 0 ? 16'h000B : step == 1 ? 16'h000F : step == 2 ? 16'h0100 : step == 3 ? 16'h0FFF :
                step == 4 ? 16'h1400 : step == 5 ? 16'h2200 : step == 6 ? 16'h3000 : 16'hFFFF;
      reg_write(address, 32'hFFFF_FFFF);
      reg_expect(address, 32'h0, $sformatf("unlisted address 0x%04h", address));
    end
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_CONFIG, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_TILES, 32'h1234);
    reg_write(ADDR_TILE_CYCLES, 32'h1234);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_CONFIG, 32'(lanes), "CONFIG after a write");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
    reg_expect(ADDR_TILES, 32'h0, "TILES after a write");
    reg_expect(ADDR_TILE_CYCLES, 32'h0, "TILE_CYCLES after a write");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL.ENABLE");
    reg_write(ADDR_CTRL, 32'h3);
    reg_expect(ADDR_CTRL, 32'h1, "CTRL after ENABLE with CLEAR");
    reg_write(ADDR_CTRL, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL cleared");
    reg_expect(ADDR_ERR_TABLE, 32'h0, "ERR_TABLE while stopped");

    note("table windows");
    load_tables();
    check_weight_row(17, case_weights[17]);
    check_cdf_row(5, case_cdf[5]);
    weight_row = {32'h0102_0304, 32'hF1F2_F3F4, 32'h5566_7788, 32'h99AA_BBCC};
    write_weight_row(17, weight_row);
    check_weight_row(17, weight_row);
    reg_write(ADDR_WT + 16'(4 * 17 + 1), 32'h0BAD_CAFE);
    reg_expect(ADDR_WT + 16'(4 * 17 + 1), weight_row[63:32], "WT[17][1] before its row is written");
    reg_write(ADDR_WT + 16'(4 * 17 + 3), weight_row[127:96]);
    weight_row[63:32] = 32'h0BAD_CAFE;
    check_weight_row(17, weight_row);
    reg_write(ADDR_WT + 16'(4 * 40 + 0), 32'h1111_2222);
    reg_write(ADDR_WT + 16'(4 * 40 + 2), 32'h3333_4444);
    reg_write(ADDR_WT + 16'(4 * 17 + 3), 32'h5555_6666);
    weight_row[31:0] = 32'h1111_2222;
    weight_row[95:64] = 32'h3333_4444;
    weight_row[127:96] = 32'h5555_6666;
    check_weight_row(17, weight_row);
    check_weight_row(40, case_weights[40]);
    write_weight_row(17, case_weights[17]);
    check_weight_row(17, case_weights[17]);
    write_cdf_row(5, case_cdf[5]);
    cdf_row = case_cdf[5];
    cdf_row[32*4+:32] = 32'hDEAD_BEEF;
    reg_write(ADDR_CDF + 16'(8 * 5 + 4), 32'hDEAD_BEEF);
    reg_write(ADDR_CDF + 16'(8 * 5 + 7), case_cdf[5][255:224]);
    check_cdf_row(5, cdf_row);
    write_cdf_row(5, case_cdf[5]);
    check_cdf_row(5, case_cdf[5]);

    note("table accesses refused while the decoder is not stopped");
    reg_write(ADDR_CTRL, 32'h1);
    reg_expect(ADDR_WT + 16'(4 * 5 + 2), 32'h0, "WT read while enabled");
    reg_expect(ADDR_ERR_TABLE, 32'h1, "ERR_TABLE after a refused read");
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.TABLE", value & 32'h1F00, 32'h0800);
    write_weight_row(5, ~case_weights[5]);
    reg_expect(ADDR_ERR_TABLE, 32'h2, "ERR_TABLE after a refused row write");
    start_streams(0, 2);
    wait_words(1, 20000, "first word of tile 0");
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BUSY while decoding", value & 32'h3, 32'h1);
    reg_expect(ADDR_CDF + 16'(8 * 9 + 1), 32'h0, "CDF read while decoding");
    write_cdf_row(9, ~case_cdf[9]);
    reg_expect(ADDR_ERR_TABLE, 32'h4, "ERR_TABLE after refusals while decoding");

    note("ENABLE cleared mid-tile");
    reg_write(ADDR_CTRL, 32'h0);
    if (out_index >= WORDS_PER_TILE)
      fail("tile 0 ended before ENABLE was cleared");
    wait_words(WORDS_PER_TILE, 20000, "tile 0 after ENABLE fell");
    clk_cycles(8000);
    if (out_index != WORDS_PER_TILE)
      fail($sformatf("%0d words of tile 1 appeared with ENABLE clear", out_index - WORDS_PER_TILE));
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS after the tile with ENABLE clear", value & 32'h3, 32'h0);
    reg_expect(ADDR_TILES, 32'h1, "TILES after the tile with ENABLE clear");
    check_weight_row(5, case_weights[5]);
    check_cdf_row(9, case_cdf[9]);
    reg_expect(ADDR_ERR_TABLE, 32'h4, "ERR_TABLE after reads while stopped");
    reg_write(ADDR_CTRL, 32'h1);
    wait_words(2 * WORDS_PER_TILE, 20000, "tile 1 after ENABLE rose");
    wait_idle("regs");
    reg_write(ADDR_CTRL, 32'h0);
    check_counters(2, 0, 4, 0);
    reg_read(ADDR_TILE_CYCLES, value);
    begin
      longint interval;
      interval = tile_first_word[1] - tile_first_word[0];
      if (longint'(value) > interval + 16 || longint'(value) + 16 < interval)
        fail($sformatf("TILE_CYCLES %0d after the stop, but tile 1 left %0d cycles after tile 0", value, interval));
    end

    note("CLEAR");
    reg_write(ADDR_CTRL, 32'h2);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after CLEAR");
    for (logic [15:0] address = ADDR_TILES; address < ADDR_TILE_CYCLES; address++)
      reg_expect(address, 32'h0, $sformatf("counter 0x%04h after CLEAR", address));
    reg_expect(ADDR_TILE_CYCLES, value, "TILE_CYCLES, a measurement that CLEAR keeps");
    reg_expect(ADDR_STATUS, 32'h0, "STATUS after CLEAR");

    note("staging words complete during a core reset, other accesses wait for the core");
    reg_write(ADDR_WT + 16'(4 * 3 + 1), 32'h7777_1111);
    reg_write(ADDR_WT + 16'(4 * 3 + 2), 32'h7777_2222);
    fork
      begin
        @(posedge clk);
        #(0.3 * clk_period * 1ns);
        rst_n = 1'b0;
        clk_cycles(400);
        #(0.3 * clk_period * 1ns);
        rst_n = 1'b1;
      end
      begin
        clk_cycles(20);
        reg_access(1'b1, ADDR_WT + 16'(4 * 3), 32'hAAAA_5555, value, acked, 3);
        if (!acked || rst_n)
          fail("staging write during rst_n did not complete within three cycles");
        reg_read(ADDR_CONFIG, value);
        if (!rst_n)
          fail("CONFIG read completed while rst_n was low");
        expect_value("CONFIG read that waited for the core", value, 32'(lanes));
      end
    join
    reg_write(ADDR_WT + 16'(4 * 3 + 3), case_weights[3][127:96]);
    weight_row = {case_weights[3][127:96], 32'h7777_2222, 32'h7777_1111, 32'hAAAA_5555};
    check_weight_row(3, weight_row);
    write_weight_row(3, case_weights[3]);
    check_weight_row(3, case_weights[3]);

    note("ERR_FRAME from one feature beat with ft_last set early");
    stream_epoch++;
    ft_index = 0;
    ft_bad_last_at = 200;
    ft_limit = FEATURE_BEATS;
    begin
      int waited = 0;
      while (ft_index < ft_limit && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
    end
    if (ft_index < ft_limit)
      fail($sformatf("only %0d of 512 feature beats taken with ENABLE clear", ft_index));
    clk_cycles(50);
    reg_expect(ADDR_ERR_FRAME, 32'h1, "ERR_FRAME after one beat with a wrong ft_last");
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.FRAME", value & 32'h1F00, 32'h1000);
  endtask

  // TEST: RESETS
  task automatic test_resets();
    logic [31:0] value;
    logic [63:0] captured;
    logic [127:0] weight_row;
    bit acked;
    int tiles_done;
    bring_up("");
    load_case(lanes == 4 ? "reset" : "random");
    load_tables();
    reg_write(ADDR_CTRL, 32'h1);

    note("rst_n alone, mid-tile");
    start_streams(0, 2);
    wait_words(300, 20000, "tile 0 before rst_n");
    clk_cycles(next_random(test_random) % 700);
    core_reset_pulse(8, 2);
    reg_expect(ADDR_TILES, 32'h0, "TILES right after rst_n");
    wait_words(2 * WORDS_PER_TILE, 30000, "tiles after rst_n");
    wait_idle("after rst_n");
    check_counters(2, 0, 0, 0);

    // Each port is caught in a burst of beats, so the edges around the reset window
    // all see a beat offered and the port enable alone holds the handshake back.
    note("rst_n in a burst on each stream port");
    for (int port = 0; port < 4; port++) begin
      int waited = 0;
      bit moving = 1'b0;
      core_reset_pulse(8, 2);
      while (!moving && waited < 20000) begin
        @(posedge clk);
        waited++;
        case (port)
          0: moving = bs_tvalid && bs_tready;
          1: moving = hp_valid && hp_ready;
          2: moving = ft_valid && ft_ready;
          default: moving = lat_valid && lat_ready;
        endcase
      end
      if (!moving)
        fail($sformatf("stream port %0d never moved after rst_n", port));
      core_reset_pulse(8, 2);
      wait_words(2 * WORDS_PER_TILE, 30000, $sformatf("tiles after rst_n in a burst on port %0d", port));
      wait_idle("after rst_n in a burst");
      check_counters(2, 0, 0, 0);
    end

    note("reg_rst_n alone, mid-tile, with a crossing access in flight");
    feed_until(5);
    wait_words(2 * WORDS_PER_TILE + 200, 20000, "tile 2 before reg_rst_n");
    fork
      begin
        reg_access(1'b0, ADDR_TILES, 32'h0, value, acked);
        if (acked)
          fail("access in flight when reg_rst_n fell was acknowledged");
      end
      begin
        @(posedge reg_req);
        reg_reset_pulse(8);
      end
    join
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after reg_rst_n");
    wait_words(3 * WORDS_PER_TILE, 20000, "tile 2 after reg_rst_n");
    clk_cycles(6000);
    if (out_index != 3 * WORDS_PER_TILE)
      fail("a tile started after reg_rst_n cleared ENABLE");
    wait_idle("after reg_rst_n");
    reg_write(ADDR_CTRL, 32'h1);
    wait_words(5 * WORDS_PER_TILE, 30000, "tiles 3 and 4 after ENABLE");
    wait_idle("tile 4");
    check_counters(5, 0, 0, 0);

    note("staging registers cleared by reg_rst_n");
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_WT + 16'(4 * 9 + 0), 32'hFEED_0000);
    reg_write(ADDR_WT + 16'(4 * 9 + 1), 32'hFEED_0001);
    reg_write(ADDR_WT + 16'(4 * 9 + 2), 32'hFEED_0002);
    reg_reset_pulse(8);
    reg_write(ADDR_WT + 16'(4 * 9 + 3), case_weights[9][127:96]);
    weight_row = {case_weights[9][127:96], 96'h0};
    check_weight_row(9, weight_row);
    write_weight_row(9, case_weights[9]);
    check_weight_row(9, case_weights[9]);
    reg_write(ADDR_CTRL, 32'h1);

    note("trst_n alone, mid-tile, with the TAP in the middle of a scan");
    feed_until(7);
    wait_words(5 * WORDS_PER_TILE + 100, 20000, "tile 5 before trst_n");
    begin
      logic ignored;
      tap_ir(IR_BYPASS);
      tap_clock(1'b1, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      tap_clock(1'b0, 1'b0, ignored);
      tap_clock(1'b0, 1'b1, ignored);
      tap_reset_pulse();
      tap_dr(32, 64'h0, captured);
      expect_value("IDCODE after trst_n", captured[31:0], IDCODE_VALUE);
    end
    wait_words(7 * WORDS_PER_TILE, 20000, "tiles 5 and 6 across trst_n");
    wait_idle("after trst_n");
    check_counters(7, 0, 0, 0);

    // The sweep runs through the 48 cycles of a crossing several times over, so that the
    // reset edges also meet the register clock at many phases.
    note("core reset in each cycle of a register crossing");
    reg_write(ADDR_CTRL, 32'h0);
    for (int trial = 0; trial < 192; trial++) begin
      int offset;
      int row;
      int word;
      logic [15:0] address;
      logic [31:0] wanted;
      bit write;
      offset = trial % 48;
      row = (trial * 37) % 256;
      word = trial % 4;
      write = 1'b0;
      case (offset % 4)
        0: begin
          address = ADDR_CONFIG;
          wanted = 32'(lanes);
        end
        1: begin
          address = ADDR_WT + 16'(4 * row + word);
          wanted = case_weights[row][32*word+:32];
        end
        2: begin
          address = ADDR_CTRL;
          wanted = 32'h0;
          write = 1'b1;
        end
        default: begin
          address = ADDR_CDF + 16'(8 * (row % 64) + 2 * word + 1);
          wanted = case_cdf[row % 64][32*(2*word+1)+:32];
        end
      endcase
      fork
        begin
          reg_access(write, address, 32'h0, value, acked);
          if (!acked)
            fail($sformatf("access to 0x%04h lost to a core reset %0d cycles in", address, offset));
          else
            expect_value($sformatf("access to 0x%04h with a core reset %0d cycles in", address, offset), value, wanted);
        end
        begin
          @(negedge reg_clk);
          #(real'((trial / 48) * 1300) * 1ps);
          clk_cycles(offset);
          #(0.3 * clk_period * 1ns);
          rst_n = 1'b0;
          clk_cycles(8);
          #(0.3 * clk_period * 1ns);
          rst_n = 1'b1;
        end
      join
    end
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after the crossing sweep");

    note("all resets together from a random point of traffic");
    reg_write(ADDR_CTRL, 32'h1);
    start_streams(0, 2);
    wait_words(1, 20000, "traffic before all resets");
    clk_cycles(next_random(test_random) % 3000);
    fork
      begin
        reg_access(1'b0, ADDR_ERR_TABLE, 32'h0, value, acked);
      end
      begin
        logic ignored;
        tap_enter_idle();
        tap_clock(1'b1, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
        for (int step = 0; step < 40; step++)
          tap_clock(1'b0, step[1] ^ step[3], ignored);
      end
      begin
        #(real'(next_random(test_random) % 400) * 1ns);
        fork
          core_reset_pulse(8, 2);
          begin
            #(real'(next_random(test_random) % 5000) * 1ps);
            reg_reset_pulse(8);
          end
          begin
            #(real'(next_random(test_random) % 20000) * 1ps);
            tap_reset_pulse();
          end
        join
      end
    join
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after all resets");
    reg_write(ADDR_CTRL, 32'h1);
    tap_dr(32, 64'h0, captured);
    expect_value("IDCODE after all resets", captured[31:0], IDCODE_VALUE);
    wait_words(2 * WORDS_PER_TILE, 30000, "tiles after all resets");
    wait_idle("after all resets");
    check_counters(2, 0, 0, 0);
  endtask

  // TEST: PORT RESETS DURING A TABLE ROW WRITE
  localparam int HIT_REG = 0;
  localparam int HIT_CORE = 1;
  localparam int HIT_BOTH = 2;

  realtime clk_rise_at = 0.0;
  realtime reg_rise_at = 0.0;
  longint reg_count = 0;

  always @(posedge clk)
    clk_rise_at = $realtime;

  always @(posedge reg_clk) begin
    reg_rise_at = $realtime;
    reg_count++;
  end

  int port_row [0:1];                   // weight row, CDF row
  logic [255:0] port_row_now [0:1];     // as last read back
  int port_span [0:1];                  // reg_clk cycles of a whole row write
  int port_kept = 0;                    // cases that left the old row
  int port_taken = 0;                   // and that wrote the staged one
  int port_lost = 0;                    // cases with an access lost

  function automatic logic [15:0] row_address(input bit cdf, input int row, input int word);
    return cdf ? ADDR_CDF + 16'(8 * row + word) : ADDR_WT + 16'(4 * row + word);
  endfunction

  function automatic logic [31:0] fresh_word();
    logic [31:0] word;
    word = next_random(test_random);
    return word == 32'h0 ? 32'h1 : word;
  endfunction

  function automatic string row_text(input bit cdf, input logic [255:0] value);
    return cdf ? $sformatf("%064h", value) : $sformatf("%032h", value[127:0]);
  endfunction

  function automatic string reset_text(input int kind);
    string text;
    case (kind)
      HIT_REG: text = "reg_rst_n";
      HIT_CORE: text = "rst_n";
      default: text = "both resets";
    endcase
    return text;
  endfunction

  function automatic real reg_reset_minimum();
    return 8.0 * reg_period > 6.0 * clk_period ? 8.0 * reg_period : 6.0 * clk_period;
  endfunction

  // A reset that changes at a rising edge would race the window checks above, so each
  // reset edge keeps 0.3 ns from the edges of reg_clk and 15% of a period from those of clk.
  task automatic step_off_edges(input bit reg_side, input bit core_side);
    for (int step = 0; step < 400; step++) begin
      real reg_phase;
      real clk_phase;
      reg_phase = $realtime - reg_rise_at;
      clk_phase = ($realtime - clk_rise_at) / clk_period;
      if (!(reg_side && (reg_phase < 0.3 || reg_phase > reg_period - 0.3)) &&
          !(core_side && (clk_phase < 0.15 || clk_phase > 0.85)))
        return;
      #(0.05ns);
    end
  endtask

  task automatic port_reset_pulse(input bit reg_hit, input bit core_hit, input real reg_length, input real core_length);
    step_off_edges(reg_hit, core_hit);
    fork
      if (reg_hit) begin
        reg_rst_n = 1'b0;
        #(reg_length * 1ns);
        step_off_edges(1'b1, 1'b0);
        reg_rst_n = 1'b1;
      end
      if (core_hit) begin
        rst_n = 1'b0;
        #(core_length * 1ns);
        step_off_edges(1'b0, 1'b1);
        rst_n = 1'b1;
      end
    join
  endtask

  // Software gives up a row at the first access that the port loses.
  task automatic write_row_until_lost(input bit cdf, input int row, input logic [255:0] value, output int acked_words);
    acked_words = 0;
    for (int word = 0; word < (cdf ? 8 : 4); word++) begin
      logic [31:0] ignored;
      bit acked;
      reg_access(1'b1, row_address(cdf, row, word), value[32*word+:32], ignored, acked);
      if (!acked)
        return;
      acked_words++;
    end
  endtask

  task automatic read_row(input bit cdf, input int row, output logic [255:0] value);
    value = '0;
    for (int word = 0; word < (cdf ? 8 : 4); word++) begin
      logic [31:0] data;
      reg_read(row_address(cdf, row, word), data);
      value[32*word+:32] = data;
    end
  endtask

  task automatic port_reset_case(input bit cdf, input int kind, input int offset, input bit longer);
    int words;
    int row;
    int acked_words;
    bit reg_hit;
    bit core_hit;
    bit commit_acked;
    bit commit_presented;
    real reg_length;
    real core_length;
    real phase;
    string table_name;
    string length_name;
    string what;
    string expectation;
    logic [255:0] old_row;
    logic [255:0] staged;
    logic [255:0] seen;
    logic [255:0] wanted;
    logic [31:0] value;
    logic [31:0] last;
    bit acked;

    words = cdf ? 8 : 4;
    row = port_row[cdf];
    reg_hit = kind != HIT_CORE;
    core_hit = kind != HIT_REG;
    old_row = port_row_now[cdf];
    staged = '0;
    for (int word = 0; word < words; word++)
      staged[32*word+:32] = fresh_word();
    reg_length = reg_reset_minimum();
    core_length = 8.0 * clk_period;
    if (longer) begin
      reg_length += real'(1 + next_random(test_random) % 8) * reg_period;
      core_length += real'(1 + next_random(test_random) % 24) * clk_period;
    end
    phase = real'(next_random(test_random) % 1000) / 1000.0;
    table_name = "WT";
    if (cdf)
      table_name = "CDF";
    length_name = "minimum";
    if (longer)
      length_name = "longer";
    what = $sformatf("%s[%0d], %s %0.2f reg_clk cycles into the row write (%s length, clk %0.3f ns)", table_name, row,
                     reset_text(kind), real'(offset) + phase, length_name, clk_period);

    // row write meets the reset
    reg_stretch = real'(next_random(test_random) % 1000) / 1000.0 * clk_period;
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(negedge reg_clk);
    fork
      write_row_until_lost(cdf, row, staged, acked_words);
      begin
        @(negedge reg_clk);
        #((real'(offset) + phase) * reg_period * 1ns);
        port_reset_pulse(reg_hit, core_hit, reg_length, core_length);
      end
    join
    if (!reg_hit && acked_words != words)
      fail($sformatf("%s: word %0d lost", what, acked_words));

    // port window after the reset
    reg_access(1'b0, ADDR_ID, 32'h0, value, acked);
    if (!acked)
      fail($sformatf("%s: first read of ID after the reset lost", what));
    else
      expect_value($sformatf("%s: ID after the reset", what), value, ID_VALUE);

    // row after the reset
    commit_acked = acked_words == words;
    commit_presented = acked_words >= words - 1;
    read_row(cdf, row, seen);
    if (commit_acked)
      expectation = {"staged ", row_text(cdf, staged)};
    else if (commit_presented)
      expectation = {"old ", row_text(cdf, old_row), " or staged ", row_text(cdf, staged)};
    else
      expectation = {"old ", row_text(cdf, old_row)};
    if (commit_acked ? seen !== staged : commit_presented ? seen !== staged && seen !== old_row : seen !== old_row)
      fail($sformatf("%s: row reads %s, expected %s", what, row_text(cdf, seen), expectation));
    port_kept += seen === old_row;
    port_taken += seen === staged;
    port_lost += acked_words != words;

    // staging words after the reset
    last = fresh_word();
    reg_write(row_address(cdf, row, words - 1), last);
    wanted = reg_hit ? '0 : staged;
    wanted[32*(words-1)+:32] = last;
    read_row(cdf, row, seen);
    if (seen !== wanted)
      fail($sformatf("%s: row reads %s after its last word alone was written again, expected %s", what, row_text(cdf, seen),
                     row_text(cdf, wanted)));
    port_row_now[cdf] = seen;
  endtask

  task automatic test_port_resets();
    string table_name [0:1] = '{"WT", "CDF"};
    string length_name [0:1] = '{"minimum", "longer"};
    bring_up("");
    note($sformatf("port resets against table row writes at clk %0.3f ns, reg_clk %0.3f ns", clk_period, reg_period));

    // rows and their write spans
    port_row[0] = next_random(test_random) % 256;
    port_row[1] = next_random(test_random) % 64;
    for (int cdf = 0; cdf < 2; cdf++) begin
      logic [255:0] staged;
      logic [255:0] seen;
      longint start;
      int acked_words;
      staged = '0;
      for (int word = 0; word < (cdf ? 8 : 4); word++)
        staged[32*word+:32] = fresh_word();
      start = reg_count;
      write_row_until_lost(cdf[0], port_row[cdf], staged, acked_words);
      port_span[cdf] = int'(reg_count - start);
      read_row(cdf[0], port_row[cdf], seen);
      if (seen !== staged)
        fail($sformatf("%s[%0d] reads %s after a plain row write, expected %s", table_name[cdf], port_row[cdf],
                       row_text(cdf[0], seen), row_text(cdf[0], staged)));
      port_row_now[cdf] = seen;
      note($sformatf("%s row write takes %0d reg_clk cycles", table_name[cdf], port_span[cdf]));
    end

    // every cycle of each row write, for each reset and length
    for (int kind = HIT_REG; kind <= HIT_BOTH; kind++)
      for (int longer = 0; longer < 2; longer++)
        for (int cdf = 1; cdf >= 0; cdf--) begin
          note($sformatf("%s against %s row writes, %s length", reset_text(kind), table_name[cdf], length_name[longer]));
          port_kept = 0;
          port_taken = 0;
          port_lost = 0;
          for (int offset = 0; offset <= port_span[cdf] + 1; offset++)
            port_reset_case(cdf[0], kind, offset, longer[0]);
          note($sformatf("%0d cases: %0d left the old row, %0d wrote the staged row, %0d lost an access", port_span[cdf] + 2,
                         port_kept, port_taken, port_lost));
        end
  endtask

  // TEST: RESET ORDER
  // The register side keeps its request and CTRL.ENABLE until the fourth reg_clk edge of
  // reg_rst_n, while a core released from a minimum rst_n samples the crossing after three
  // clk edges. Each case leaves a crossing access waiting on a core held in rst_n, then drops
  // reg_rst_n and raises rst_n close together, so the core wakes up while the register side
  // still holds the abandoned access. Nothing may act on it.
  task automatic order_expect_quiet(input string what, input bit cdf, input int row, input logic [255:0] old_row,
                                    input logic [255:0] staged);
    logic [255:0] seen;
    string table_name;
    table_name = "WT";
    if (cdf)
      table_name = "CDF";
    reg_expect(ADDR_ERR_TABLE, 32'h0, {what, ": ERR_TABLE"});
    reg_expect(ADDR_STATUS, 32'h0, {what, ": STATUS"});
    reg_expect(ADDR_CTRL, 32'h0, {what, ": CTRL"});
    for (logic [15:0] address = ADDR_TILES; address <= ADDR_TILE_CYCLES; address++)
      if (address != ADDR_ERR_TABLE)
        reg_expect(address, 32'h0, $sformatf("%s: counter 0x%04h", what, address));
    read_row(cdf, row, seen);
    if (seen !== old_row)
      fail($sformatf("%s: %s[%0d] reads %s, expected the old row %s%s", what, table_name, row, row_text(cdf, seen),
                     row_text(cdf, old_row), seen === staged ? " (the abandoned row write was carried out)" : ""));
  endtask

  // rise_after is the time from the fall of reg_rst_n to the rise of rst_n, negative when
  // rst_n rises first.
  task automatic order_case(input string what, input bit enable, input bit cdf, input int row, input bit write,
                            input real rise_after);
    int words;
    bit acked;
    real reg_lead;
    real core_lead;
    logic [255:0] old_row;
    logic [255:0] staged;

    words = cdf ? 8 : 4;
    old_row = cdf ? case_cdf[row] : {128'h0, case_weights[row]};
    staged = '0;
    for (int word = 0; word < words; word++)
      staged[32*word+:32] = ~old_row[32*word+:32];
    note(what);
    reg_write(ADDR_CTRL, {31'h0, enable});

    // core held in reset
    @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b0;
    clk_cycles(8);

    // staged locally, the crossing access left waiting
    if (write)
      for (int word = 0; word < words - 1; word++)
        reg_write(row_address(cdf, row, word), staged[32*word+:32]);
    @(negedge reg_clk);
    reg_present(write, row_address(cdf, row, write ? words - 1 : 1), write ? staged[32*(words-1)+:32] : 32'h0);
    acked = 1'b0;
    repeat (6) begin
      @(posedge reg_clk);
      acked |= reg_ack;
    end
    if (acked)
      fail($sformatf("%s: access acknowledged while rst_n held the core", what));

    // reg_rst_n falls, rst_n rises
    reg_lead = rise_after < 0.0 ? -rise_after : 0.0;
    core_lead = rise_after > 0.0 ? rise_after : 0.0;
    @(negedge reg_clk);
    fork
      begin
        #(reg_lead * 1ns);
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #(reg_reset_minimum() * 1ns);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        #(core_lead * 1ns);
        step_off_edges(1'b0, 1'b1);
        rst_n = 1'b1;
      end
    join

    order_expect_quiet(what, cdf, row, old_row, staged);
  endtask

  // At power-on both resets fall together. Here a row write is in flight when they fall, and
  // rst_n is held for its minimum only, so the core is out of reset well before reg_rst_n has
  // cleared the register side.
  task automatic order_together(input string what, input int row);
    logic [255:0] old_row;
    logic [255:0] staged;
    bit acked;

    old_row = {128'h0, case_weights[row]};
    staged = {128'h0, ~case_weights[row]};
    note(what);
    reg_write(ADDR_CTRL, 32'h1);
    for (int word = 0; word < 3; word++)
      reg_write(row_address(1'b0, row, word), staged[32*word+:32]);

    // request raised at the third edge, after the resets fall
    @(negedge reg_clk);
    reg_present(1'b1, row_address(1'b0, row, 3), staged[127:96]);
    acked = 1'b0;
    repeat (2) begin
      @(posedge reg_clk);
      acked |= reg_ack;
    end
    if (acked)
      fail($sformatf("%s: row write acknowledged within two cycles", what));
    @(negedge reg_clk);
    step_off_edges(1'b1, 1'b1);
    fork
      begin
        reg_rst_n = 1'b0;
        reg_req = 1'b0;
        #(reg_reset_minimum() * 1ns);
        @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      begin
        rst_n = 1'b0;
        #(8.0 * clk_period * 1ns);
        step_off_edges(1'b0, 1'b1);
        rst_n = 1'b1;
      end
    join

    order_expect_quiet(what, 1'b0, row, old_row, staged);
  endtask

  task automatic test_reset_order();
    bring_up("random");
    note($sformatf("reset order at clk %0.3f ns, reg_clk %0.3f ns", clk_period, reg_period));
    load_tables();

    order_case("WT row write waiting, ENABLE 1, rst_n rises 0.3 clk cycles after reg_rst_n falls", 1'b1, 1'b0, 52, 1'b1,
               0.3 * clk_period);
    order_case("WT row write waiting, ENABLE 1, rst_n rises as reg_rst_n falls", 1'b1, 1'b0, 97, 1'b1, 0.0);
    order_case("WT row write waiting, ENABLE 1, rst_n rises 0.8 clk cycles before reg_rst_n falls", 1'b1, 1'b0, 140, 1'b1,
               -0.8 * clk_period);
    order_case("WT row write waiting, ENABLE 1, rst_n rises two reg_clk cycles after reg_rst_n falls", 1'b1, 1'b0, 203,
               1'b1, 2.0 * reg_period);
    order_case("WT row write waiting, ENABLE 0, rst_n rises 0.3 clk cycles after reg_rst_n falls", 1'b0, 1'b0, 11, 1'b1,
               0.3 * clk_period);
    order_case("CDF row write waiting, ENABLE 0, rst_n rises 0.8 clk cycles before reg_rst_n falls", 1'b0, 1'b1, 21, 1'b1,
               -0.8 * clk_period);
    order_case("WT read waiting, ENABLE 1, rst_n rises 0.3 clk cycles after reg_rst_n falls", 1'b1, 1'b0, 66, 1'b0,
               0.3 * clk_period);
    order_together("WT row write in flight, ENABLE 1, both resets fall together, rst_n at its minimum", 181);
  endtask

  // TEST: MALFORMED SEGMENTS
  task automatic test_malformed(input string kind);
    logic [31:0] status;
    int short_tile = 0;
    bring_up(kind);
    load_tables();
    reg_write(ADDR_CTRL, 32'h1);

    // A segment that the word FIFO holds whole lets the next one reach the parser head
    // before its own tile starts. Holding that tile's features back keeps the next
    // segment waiting there, and its states must not replace the ones the lanes still need.
    for (int tile = 1; tile < case_tiles; tile++)
      if (ft_pause_at[0] < 0 && segment_first[tile + 1] - segment_first[tile] <= 4) begin
        ft_pause_at[0] = tile * FEATURE_BEATS + 101;
        ft_pause_length[0] = 9000;
        short_tile = tile;
      end

    note("back to back");
    decode_tiles(0, case_tiles, kind);
    if (short_tile > 0) begin
      if (ft_pause_at[0] >= 0 || ft_pause_last_word[0] < 0)
        fail($sformatf("feature pause in tile %0d never completed", short_tile));
      else if (ft_pause_last_word[0] != short_tile * WORDS_PER_TILE)
        fail($sformatf("%0d words out at the end of the feature pause in tile %0d, expected %0d", ft_pause_last_word[0],
                       short_tile, short_tile * WORDS_PER_TILE));
      else
        note($sformatf("tile %0d with a short segment held back by its features", short_tile));
    end
    wait_idle(kind);
    check_counters(case_tiles, 0, 0, 0);
    expect_value("meta ERR_TRUNC", expected_flag_count(0, case_tiles, 0), case_meta[3]);
    expect_value("meta ERR_LONG", expected_flag_count(0, case_tiles, 1), case_meta[4]);
    expect_value("meta ERR_STATE", expected_flag_count(0, case_tiles, 2), case_meta[5]);

    note("one tile at a time, counters after each");
    if (kind == "malformed")
      for (int tile = case_tiles; tile < 2 * case_tiles; tile++) begin
        if (tile == case_tiles)
          start_streams(tile, 1);
        else
          feed_until(tile + 1);
        wait_words((tile + 1) * WORDS_PER_TILE, 30000, $sformatf("tile %0d alone", tile));
        clk_cycles(64);
        wait_idle($sformatf("tile %0d alone", tile));
        check_counters(tile + 1, 0, 0, 0);
      end
  endtask

  // TEST: CREDIT
  // In the credit case every segment but the last ends on three padding words, and every
  // tile after the first reads a word at its first symbol in each lane. The bitstream
  // pauses behind each segment's first line until the tile ahead has left, so that the
  // padding of the segment ahead sits in the FIFO while the next tile lacks words.
  task automatic credit_segments();
    int state_beats;
    bring_up("credit");
    load_tables();
    reg_write(ADDR_CTRL, 32'h1);
    state_beats = (2 * lanes + 3) / 4;
    for (int slot = 0; slot < case_tiles - 1; slot++) begin
      bs_pause_at[slot] = tile_segment_start(slot + 1) + state_beats;
      bs_pause_length[slot] = 2000;
    end
    for (int tile = 0; tile < case_tiles; tile++)
      tile_word_errors[tile] = 0;
    decode_tiles(0, case_tiles, "credit segments");

    // Each pause must cover the end of the tile ahead.
    for (int slot = 0; slot < case_tiles - 1; slot++)
      if (bs_pause_at[slot] >= 0 || bs_pause_last_word[slot] < 0)
        fail($sformatf("bitstream pause before tile %0d never completed", slot + 1));
      else begin
        note($sformatf("pause before tile %0d from output word %0d to %0d", slot + 1, bs_pause_word[slot],
                       bs_pause_last_word[slot]));
        if (bs_pause_word[slot] > slot * WORDS_PER_TILE + 3 * WORDS_PER_TILE / 4)
          fail($sformatf("pause before tile %0d began after the last group of tile %0d had started to leave", slot + 1, slot));
        if (bs_pause_last_word[slot] < (slot + 1) * WORDS_PER_TILE)
          fail($sformatf("pause before tile %0d ended before tile %0d had left", slot + 1, slot));
      end
    wait_idle("credit segments");
    check_counters(case_tiles, 0, 0, 0);
    for (int tile = 1; tile < case_tiles; tile++)
      if (tile_word_errors[tile] != 0)
        fail($sformatf("tile %0d: %0d latent words wrong after its segment paused behind the first line, as when credit counts the padding of the segment ahead",
                       tile, tile_word_errors[tile]));
  endtask

  task automatic test_credit();
    int tiles;
    int state_beats;
    bring_up("random");
    load_tables();
    reg_write(ADDR_CTRL, 32'h1);
    tiles = case_tiles < 4 ? case_tiles : 4;
    state_beats = (2 * lanes + 3) / 4;
    bs_pause_at[0] = tile_segment_start(1) + state_beats;
    bs_pause_length[0] = 6000;
    bs_pause_at[1] = tile_segment_start(2) + state_beats;
    bs_pause_length[1] = 2500;
    bs_pause_at[2] = tile_segment_start(3) + state_beats;
    bs_pause_length[2] = 700;
    decode_tiles(0, tiles, "credit");

    // Each pause must begin before the tile ahead of its segment has left.
    for (int slot = 0; slot < 3; slot++)
      if (bs_pause_at[slot] >= 0)
        fail($sformatf("bitstream pause %0d never reached", slot));
      else begin
        note($sformatf("pause before tile %0d began at output word %0d", slot + 1, bs_pause_word[slot]));
        if (bs_pause_word[slot] >= (slot + 1) * WORDS_PER_TILE)
          fail($sformatf("pause before tile %0d began after tile %0d had left", slot + 1, slot));
      end
    wait_idle("credit");
    check_counters(tiles, 0, 0, 0);

    credit_segments();
  endtask

  // TEST: TAP
  task automatic test_tap();
    power_on();
    fork
      begin
        logic [31:0] config_value;
        reg_read(ADDR_CONFIG, config_value);
        lanes = int'(config_value[3:0]);
        $display("FIGURE lanes %0d", lanes);
        load_case("random");
        load_tables();
        reg_write(ADDR_CTRL, 32'h1);
        decode_tiles(0, 2, "tap");
        wait_idle("tap");
        check_counters(2, 0, 0, 0);
      end
      begin
        logic [63:0] tap_captured;
        logic [15:0] pattern;
        logic ignored;

        note("IDCODE selected from the first cycle after trst_n");
        tap_dr(64, 64'h0000_0000_C3A5_0F96, tap_captured);
        expect_value("IDCODE after trst_n", tap_captured[31:0], IDCODE_VALUE);
        expect_value("IDCODE shift path", tap_captured[63:32], 32'hC3A5_0F96);

        tap_ir(IR_IDCODE);
        tap_dr(32, 64'h0, tap_captured);
        expect_value("IDCODE", tap_captured[31:0], IDCODE_VALUE);

        note("shift through Pause-DR");
        tap_clock(1'b1, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
        tap_captured = '0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          tap_clock(bit_index == 11 || bit_index == 31, 1'b0, tap_captured[bit_index]);
          if (bit_index == 11) begin
            tap_clock(1'b0, 1'b0, ignored);
            tap_clock(1'b0, 1'b0, ignored);
            tap_clock(1'b1, 1'b0, ignored);
            tap_clock(1'b0, 1'b0, ignored);
          end
        end
        tap_clock(1'b1, 1'b0, ignored);
        tap_clock(1'b0, 1'b0, ignored);
        expect_value("IDCODE through Pause-DR", tap_captured[31:0], IDCODE_VALUE);

        note("BYPASS and the codes that select it");
        for (int code = 0; code < 16; code++)
          if (code != IR_IDCODE && code != IR_MBIST_RUN && code != IR_MBIST_STATUS) begin
            pattern = 16'hB38F ^ 16'(code * 16'h1357);
            tap_ir(4'(code));
            tap_dr(17, {48'h0, pattern}, tap_captured);
            expect_value($sformatf("BYPASS with code %b", 4'(code)), tap_captured[16:0], {pattern, 1'b0});
          end

        note("IR scan through Pause-IR and Exit2-IR");
        tap_enter_idle();
        tap_walk("11000100100110", "00001100001100", tap_captured);
        expect_value("IR capture through Pause-IR", {tap_captured[11], tap_captured[10], tap_captured[5], tap_captured[4]}, 4'b0001);
        tap_dr(17, 64'h0_9C31, tap_captured);
        expect_value("BYPASS loaded through Pause-IR", tap_captured[16:0], 17'h1_3862);

        note("IR update without a shift loads the captured 0001");
        tap_enter_idle();
        tap_walk("11010110", "", tap_captured);
        tap_dr(32, 64'h0, tap_captured);
        expect_value("IDCODE after an IR update with no shift", tap_captured[31:0], IDCODE_VALUE);

        note("DR capture straight to Exit1-DR");
        tap_enter_idle();
        tap_walk("10110", "", tap_captured);
        tap_dr(32, 64'h0, tap_captured);
        expect_value("IDCODE after an empty DR scan", tap_captured[31:0], IDCODE_VALUE);

        note("Test-Logic-Reset by tms selects IDCODE");
        tap_logic_reset();
        tap_dr(32, 64'h0, tap_captured);
        expect_value("IDCODE after five tms ones", tap_captured[31:0], IDCODE_VALUE);

        note("MBIST_STATUS without a run");
        tap_ir(IR_MBIST_STATUS);
        tap_dr(32, 64'h5A5A, tap_captured);
        expect_value("MBIST_STATUS before any run", tap_captured[15:0], 16'h0);
        expect_value("MBIST_STATUS shift path", tap_captured[31:16], 16'h5A5A);
        tap_ir(IR_BYPASS);
      end
    join
  endtask

  // TEST: MBIST
  task automatic run_bist(output logic [15:0] status, input string what);
    logic [31:0] value;
    bit active_seen = 1'b0;
    tap_ir(IR_MBIST_RUN);
    for (int poll = 0; poll < 6 && !active_seen; poll++) begin
      reg_read(ADDR_STATUS, value);
      active_seen = value[1];
    end
    if (!active_seen)
      fail($sformatf("%s: STATUS.BIST_ACTIVE never seen", what));
    wait_bist_done(status, what);
    reg_read(ADDR_STATUS, value);
    expect_value($sformatf("%s: STATUS.BIST_ACTIVE after the run", what), value & 32'h2, 32'h0);
  endtask

  task automatic test_mbist();
    logic [15:0] status;
    logic [15:0] clean;
    logic [31:0] value;
    int memories;
    bring_up("random");
    memories = 9 + lanes;
    clean = 16'h0001;

    note("a whole run");
    tap_ir(IR_MBIST_RUN);
    clk_cycles(200);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BIST_ACTIVE during the run", value & 32'h3, 32'h2);
    reg_expect(ADDR_WT + 16'(4 * 7), 32'h0, "WT read during BIST");
    reg_expect(ADDR_ERR_TABLE, 32'h1, "ERR_TABLE after a read during BIST");
    clk_cycles(3600);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BIST_ACTIVE with MBIST_RUN still current after a whole run", value & 32'h2, 32'h0);
    wait_bist_done(status, "MBIST");
    expect_value("MBIST_STATUS", status, clean);
    reg_expect(ADDR_STATUS, 32'h0800, "STATUS after BIST");
    check_weight_row(0, 128'h0);
    check_weight_row(255, 128'h0);
    check_cdf_row(63, 256'h0);

    note("trst_n in mid-run: the run completes and keeps its status");
    tap_ir(IR_MBIST_RUN);
    clk_cycles(300);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BIST_ACTIVE of the second run", value & 32'h2, 32'h2);
    tap_reset_pulse();
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BIST_ACTIVE after trst_n", value & 32'h2, 32'h2);
    wait_bist_done(status, "MBIST after trst_n");
    expect_value("MBIST_STATUS after trst_n in mid-run", status, clean);

    note("rst_n in mid-run: the run stops and its status clears");
    tap_ir(IR_MBIST_RUN);
    tap_ir(IR_BYPASS);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS.BIST_ACTIVE of the third run", value & 32'h2, 32'h2);
    core_reset_pulse(8);
    bist_status(status);
    expect_value("MBIST_STATUS after rst_n in mid-run", status, 16'h0);
    reg_read(ADDR_STATUS, value);
    expect_value("STATUS after rst_n in mid-run", value, 32'h0);
    tap_ir(IR_BYPASS);

    note("tables again, then decoding");
    load_tables();
    check_cdf_row(11, case_cdf[11]);
    reg_write(ADDR_CTRL, 32'h1);
    decode_tiles(0, 2, "after BIST");
    wait_idle("after BIST");
    check_counters(2, 0, 0, 0);
    if (memories > 14)
      fail("more memories than MBIST_STATUS bits");
  endtask

  // TEST: MBIST WITH A PLANTED FAULT
  task automatic test_mbist_fault();
    string choice;
    int first;
    int last;
    logic [15:0] status;
    bring_up("");
    choice = "all";
    void'($value$plusargs("fault=%s", choice));
    if (choice == "all") begin
      first = 0;
      last = 8 + lanes;
    end else begin
      first = choice.atoi();
      last = first;
    end
    if (first < 0 || last > 8 + lanes) begin
      fail($sformatf("+fault=%s names no memory", choice));
      finish_bench();
    end
    for (int memory = first; memory <= last; memory++) begin
      latdec_tb_pkg::fault_place = memory_place(memory);
      latdec_tb_pkg::fault_address = (memory * 53 + 7) % memory_depth(memory);
      latdec_tb_pkg::fault_bit = (memory * 41 + 3) % memory_width(memory);
      latdec_tb_pkg::fault_value = memory[0];
      latdec_tb_pkg::fault_hits = 0;
      latdec_tb_pkg::fault_serial++;
      run_bist(status, $sformatf("MBIST with %s bit %0d stuck at %0d", memory_place(memory), latdec_tb_pkg::fault_bit,
                                 latdec_tb_pkg::fault_value));
      if (latdec_tb_pkg::fault_hits != 1)
        fail($sformatf("the fault %s was planted in %0d memory models", memory_place(memory), latdec_tb_pkg::fault_hits));
      expect_value($sformatf("MBIST_STATUS with memory %0d faulty", memory), status, 16'h0003 | (16'h4 << memory));
    end
    latdec_tb_pkg::fault_place = "";
    latdec_tb_pkg::fault_serial++;
    run_bist(status, "MBIST with no fault");
    expect_value("MBIST_STATUS after the fault is gone", status, 16'h0001);
  endtask

  // TEST: DEFERRED SELF-TEST
  // A run stopped by rst_n leaves the weight rows it has zeroed, which times its start to the
  // cycle. With STATUS.BIST_ACTIVE rising at edge B and rst_n falling after edge R, element
  // up(w0) has zeroed R - B + 3 rows. An idle request that becomes current between two clk
  // edges passes the core's two synchronizer edges, so the run starts with B four edges after
  // the update (three in release 1.2).
  localparam int PROBE_EDGES = 40;
  localparam int IDLE_START_EDGES = 4;
  localparam int RUN_CYCLES_LOW = 2450;       // BIST_ACTIVE seen set to seen clear, one run
  localparam int RUN_CYCLES_HIGH = 2700;

  longint tck_fall_clocks = 0;
  logic [31:0] probe_word [0:63];
  logic [15:0] bist_last = 16'h0;            // MBIST_STATUS of the last finished run
  int release_hp_limit = -1;
  int tiles_counted = 0;
  int count_first = 0;
  longint run_seen_at = 0;
  longint run_gone_at = 0;

  function automatic int rows_zeroed_for(input longint stop_edge, input longint active_edge);
    return int'(stop_edge - active_edge + 3);
  endfunction

  // The run may start once the request has been seen and the tile's last latent has left,
  // so BIST_ACTIVE rises at the later of the idle start and the edge after that word.
  function automatic longint finished_start(input longint update_edge, input longint last_edge);
    return last_edge + 1 > update_edge + IDLE_START_EDGES ? last_edge + 1 : update_edge + IDLE_START_EDGES;
  endfunction

  // The update edge is kept off the clk edges where the start is timed, so the request
  // reaches the core at the same edge on the RTL and on a netlist. A release, when asked
  // for, lets lat_ready and the held hyperprior beats go that many edges after the update.
  task automatic request_bist(input string what, input bit settle, input int release_after, output longint update_clocks);
    if (settle)
      for (int step = 0; step < 400; step++) begin
        real phase;
        @(negedge tck);
        phase = ($realtime - clk_rise_at) / clk_period;
        if (phase > 0.15 && phase < 0.75)
          break;
      end
    update_clocks = 0;
    fork
      tap_ir(IR_MBIST_RUN);
      begin
        do
          @(negedge tck);
        while (tap_state != UPDATE_IR);
        update_clocks = clk_count;
        if (release_after >= 0) begin
          while (clk_count < update_clocks + release_after)
            @(negedge clk);
          lat_hold_at = -1;
          if (release_hp_limit >= 0)
            hp_limit = release_hp_limit;
        end
      end
    join
    note($sformatf("%s: MBIST_RUN current after clk edge %0d, %0d latent words out", what, update_clocks, out_index));
  endtask

  // rst_n falls after the given edge and the sources restart at next_tile while it is low.
  task automatic stop_run_after(input longint stop_edge, input int next_tile, output longint stopped);
    @(negedge clk);
    while (clk_count < stop_edge)
      @(negedge clk);
    stopped = clk_count;
    rst_n = 1'b0;
    clk_cycles(8);
    #(0.3 * clk_period * 1ns);
    start_streams(next_tile, 0);
    rst_n = 1'b1;
    tiles_counted = 0;
    count_first = next_tile;
    bist_last = 16'h0;
  endtask

  task automatic count_zeroed(input string what, output int rows);
    logic [31:0] value;
    bit ended;
    ended = 1'b0;
    rows = 0;
    for (int row = 0; row < 64; row++) begin
      reg_read(ADDR_WT + 16'(4 * row), value);
      if (value === 32'h0 && !ended)
        rows = row + 1;
      else begin
        ended = 1'b1;
        if (value !== probe_word[row])
          fail($sformatf("%s: WT[%0d][0] reads 0x%08h after the stopped run, neither 0 nor the 0x%08h loaded", what, row, value,
                         probe_word[row]));
      end
    end
  endtask

  task automatic check_start(input string what, input int rows, input int wanted, input string reference);
    note($sformatf("%s: the stopped run had zeroed %0d weight rows, %0d for a start %s", what, rows, wanted, reference));
    if (rows > wanted)
      fail($sformatf("%s: the run started %0d clk cycles before %s", what, rows - wanted, reference));
    else if (rows < wanted)
      fail($sformatf("%s: the run started %0d clk cycles after %s", what, wanted - rows, reference));
  endtask

  task automatic expect_waiting(input string what, input int tile_end, input int cycles, input bit through_tap);
    logic [31:0] value;
    logic [15:0] status;
    longint stop_at;
    stop_at = clk_count + cycles;
    while (clk_count < stop_at) begin
      reg_read(ADDR_STATUS, value);
      if (value[1]) begin
        fail($sformatf("%s: STATUS.BIST_ACTIVE set while the request waits, %0d words of the tile still to leave", what,
                       tile_end - out_index));
        return;
      end
    end
    if (out_index >= tile_end)
      fail($sformatf("%s: the held tile finished", what));
    // DONE falls at the request edge, and the TAP reads 0x0000 while DONE is clear, so
    // the check only bites when the last run left DONE set.
    if (through_tap) begin
      if (!bist_last[0])
        fail($sformatf("%s: no finished run before the request, so MBIST_STATUS cannot show DONE falling", what));
      bist_status(status);
      expect_value($sformatf("%s: MBIST_STATUS while the request waits (0x%04h before it)", what, bist_last), status, 16'h0);
    end
  endtask

  // The tile's words leave first, then exactly one run starts and completes. BUSY must read
  // 1 while fewer than busy_words words are out.
  task automatic expect_run(input string what, input int tile_end, input int busy_words, input bit stop_decoder);
    logic [31:0] value;
    logic [15:0] status;
    longint give_up;
    longint quiet_until;
    bit seen;
    bit gone;
    seen = 1'b0;
    give_up = clk_count + 30000;
    while (!seen && clk_count < give_up) begin
      reg_read(ADDR_STATUS, value);
      if (out_index < tile_end) begin
        if (value[1])
          fail($sformatf("%s: STATUS.BIST_ACTIVE set with %0d words of the tile still to leave", what, tile_end - out_index));
        if (out_index < busy_words && !value[0])
          fail($sformatf("%s: STATUS.BUSY clear at word %0d of the tile in progress", what, out_index % WORDS_PER_TILE));
      end else if (give_up > clk_count + 6000)
        give_up = clk_count + 6000;
      seen = value[1];
    end
    if (!seen) begin
      fail($sformatf("%s: STATUS.BIST_ACTIVE never seen after the tile", what));
      return;
    end
    run_seen_at = clk_count;
    if (out_index != tile_end)
      fail($sformatf("%s: %0d latent words out when the run was seen, expected %0d", what, out_index, tile_end));
    if (stop_decoder)
      reg_write(ADDR_CTRL, 32'h0);

    gone = 1'b0;
    while (!gone && clk_count < run_seen_at + 6000) begin
      reg_read(ADDR_STATUS, value);
      gone = !value[1];
    end
    run_gone_at = clk_count;
    note($sformatf("%s: BIST_ACTIVE seen for %0d clk cycles", what, run_gone_at - run_seen_at));
    if (!gone || run_gone_at - run_seen_at > RUN_CYCLES_HIGH || run_gone_at - run_seen_at < RUN_CYCLES_LOW)
      fail($sformatf("%s: BIST_ACTIVE seen for %0d clk cycles, one run is %0d to %0d", what, run_gone_at - run_seen_at,
                     RUN_CYCLES_LOW, RUN_CYCLES_HIGH));

    // one run only
    quiet_until = clk_count + 3000;
    while (clk_count < quiet_until) begin
      reg_read(ADDR_STATUS, value);
      if (value[1]) begin
        fail($sformatf("%s: a second run followed the deferred one", what));
        break;
      end
    end
    if (out_index != tile_end)
      fail($sformatf("%s: %0d latent words out after the run, expected %0d", what, out_index, tile_end));
    bist_status(status);
    expect_value($sformatf("%s: MBIST_STATUS after the deferred run", what), status, 16'h0001);
    bist_last = status;
  endtask

  task automatic tables_again(input bit reset_core, input int next_tile);
    reg_write(ADDR_CTRL, 32'h0);
    if (reset_core) begin
      @(posedge clk);
      #(0.3 * clk_period * 1ns);
      rst_n = 1'b0;
      clk_cycles(8);
      #(0.3 * clk_period * 1ns);
      start_streams(next_tile, 0);
      rst_n = 1'b1;
      tiles_counted = 0;
      count_first = next_tile;
      bist_last = 16'h0;
    end
    load_tables();
    reg_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic stop_bitstream(input string what, input int tile);
    int waited;
    feed_until(tile + 1);
    bs_limit = tile_segment_start(tile) + (tile_segment_start(tile + 1) - tile_segment_start(tile)) / 2;
    waited = 0;
    while (bs_index < bs_limit && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    clk_cycles(3000);
    if (bs_index != bs_limit || out_index >= (tile + 1) * WORDS_PER_TILE)
      fail($sformatf("%s: tile %0d not held by its bitstream (%0d of %0d beats, %0d words out)", what, tile, bs_index, bs_limit,
                     out_index));
  endtask

  task automatic test_mbist_defer();
    longint update;
    longint stopped;
    longint last_word;
    int rows;
    int tile;
    logic [31:0] value;
    logic [15:0] status;
    bring_up("random");

    note("idle: start cycle");
    for (int row = 0; row < 64; row++) begin
      probe_word[row] = 32'hA5A5_0000 | 32'(row);
      write_weight_row(row, {4{probe_word[row]}});
    end
    request_bist("idle", 1'b1, -1, update);
    stop_run_after(update + PROBE_EDGES, 0, stopped);
    count_zeroed("idle", rows);
    check_start("idle", rows, rows_zeroed_for(stopped, update + IDLE_START_EDGES), "one cycle after the request");
    bist_status(status);
    expect_value("MBIST_STATUS after rst_n stopped the idle run", status, 16'h0);

    note("idle: a whole run");
    request_bist("idle run", 1'b0, -1, update);
    expect_run("idle run", out_index, 0, 1'b0);
    note($sformatf("idle run: BIST_ACTIVE seen set %0d and clear %0d clk cycles after the update", run_seen_at - update,
                   run_gone_at - update));
    check_weight_row(0, 128'h0);
    check_cdf_row(0, 256'h0);
    for (int row = 0; row < 64; row++)
      probe_word[row] = case_weights[row][31:0];
    tables_again(1'b0, 0);

    note("request in the first pass, with the next tile's inputs taken");
    start_streams(0, 2);
    do
      reg_read(ADDR_STATUS, value);
    while (!value[0] && out_index == 0);
    request_bist("first pass", 1'b0, -1, update);
    if (out_index != 0)
      fail("first pass: a word of tile 0 left before the request");
    expect_run("first pass", WORDS_PER_TILE, 3 * WORDS_PER_TILE / 4, 1'b1);
    check_counters(1, 0, 0, 0);
    tables_again(1'b1, 1);
    tile = 1;

    for (int group = 0; group < 3; group++) begin
      int words;
      note($sformatf("request at the last symbol of pass %0d, the hyperprior held there", group));
      words = tile * WORDS_PER_TILE + 128 * (group + 1);
      feed_until(tile + 1);
      hp_limit = tile * HYPERPRIOR_BEATS + 256 * (group + 1);
      wait_words(words, 20000, $sformatf("pass %0d of tile %0d", group, tile));
      clk_cycles(200);
      if (out_index != words)
        fail($sformatf("pass %0d: %0d words out with the hyperprior held, expected %0d", group, out_index, words));
      release_hp_limit = (tile + 1) * HYPERPRIOR_BEATS;
      request_bist($sformatf("pass %0d end", group), 1'b0, 2, update);
      release_hp_limit = -1;
      expect_run($sformatf("pass %0d end", group), (tile + 1) * WORDS_PER_TILE, tile * WORDS_PER_TILE + 384, 1'b0);
      tiles_counted++;
      check_counters(tiles_counted, count_first, 0, 0);
      tables_again(1'b0, 0);
      tile++;
    end

    note("request with the tile's last latent held on the port");
    feed_until(tile + 1);
    lat_hold_at = tile * WORDS_PER_TILE + WORDS_PER_TILE - 1;
    wait_words(lat_hold_at, 20000, "last latent held");
    clk_cycles(200);
    request_bist("last latent held", 1'b0, -1, update);
    expect_waiting("last latent held", (tile + 1) * WORDS_PER_TILE, 3000, 1'b0);
    lat_hold_at = -1;
    expect_run("last latent held", (tile + 1) * WORDS_PER_TILE, 0, 1'b0);
    tiles_counted++;
    check_counters(tiles_counted, count_first, 0, 0);
    tables_again(1'b0, 0);
    tile++;

    for (int release_after = 0; release_after < 6; release_after++) begin
      string what;
      what = $sformatf("last latent let go %0d edges after the update", release_after);
      note(what);
      feed_until(tile + 1);
      lat_hold_at = tile * WORDS_PER_TILE + WORDS_PER_TILE - 1;
      wait_words(lat_hold_at, 20000, what);
      clk_cycles(20);
      request_bist(what, 1'b1, release_after, update);
      while (out_index < (tile + 1) * WORDS_PER_TILE)
        @(negedge clk);
      last_word = last_word_edge;
      stop_run_after(last_word + PROBE_EDGES, tile + 1, stopped);
      tap_ir(IR_BYPASS);
      reg_write(ADDR_CTRL, 32'h0);
      count_zeroed(what, rows);
      check_start(what, rows, rows_zeroed_for(stopped, finished_start(update, last_word)), "its first cycle allowed");
      tables_again(1'b0, 0);
      tile++;
    end

    note("request late in a tile, output never stalled");
    feed_until(tile + 1);
    wait_words(tile * WORDS_PER_TILE + 200, 20000, "late request");
    request_bist("late request", 1'b1, -1, update);
    if (out_index >= (tile + 1) * WORDS_PER_TILE)
      fail("late request: the tile ended before the request");
    while (out_index < (tile + 1) * WORDS_PER_TILE)
      @(negedge clk);
    last_word = last_word_edge;
    stop_run_after(last_word + PROBE_EDGES, tile + 1, stopped);
    tap_ir(IR_BYPASS);
    reg_write(ADDR_CTRL, 32'h0);
    count_zeroed("late request", rows);
    check_start("late request", rows, rows_zeroed_for(stopped, finished_start(update, last_word)), "its first cycle allowed");
    tables_again(1'b0, 0);
    tile++;

    // The late request's run was stopped by rst_n, so one more run leaves DONE set for the next request.
    note("idle run before the output stall");
    request_bist("DONE set", 1'b0, -1, update);
    expect_run("DONE set", out_index, 0, 1'b0);
    tables_again(1'b0, 0);

    note("request with the output stalled mid-tile, MBIST_STATUS read while it waits");
    feed_until(tile + 1);
    lat_hold_at = tile * WORDS_PER_TILE + 300;
    wait_words(lat_hold_at, 20000, "output stalled");
    clk_cycles(200);
    request_bist("output stalled", 1'b0, -1, update);
    expect_waiting("output stalled", (tile + 1) * WORDS_PER_TILE, 4000, 1'b1);
    lat_hold_at = -1;
    expect_run("output stalled", (tile + 1) * WORDS_PER_TILE, 0, 1'b0);
    tiles_counted++;
    check_counters(tiles_counted, count_first, 0, 0);
    tables_again(1'b0, 0);
    tile++;

    note("request with the bitstream stopped mid-tile, then another instruction and ENABLE cleared");
    stop_bitstream("instruction changed", tile);
    request_bist("instruction changed", 1'b0, -1, update);
    expect_waiting("instruction changed", (tile + 1) * WORDS_PER_TILE, 4000, 1'b1);
    reg_write(ADDR_CTRL, 32'h0);
    tap_ir(IR_BYPASS);
    expect_waiting("instruction changed", (tile + 1) * WORDS_PER_TILE, 1000, 1'b0);
    feed_until(tile + 1);
    expect_run("instruction changed", (tile + 1) * WORDS_PER_TILE, 0, 1'b0);
    tiles_counted++;
    check_counters(tiles_counted, count_first, 0, 0);
    tables_again(1'b0, 0);
    tile++;

    note("trst_n while a request waits");
    stop_bitstream("trst_n", tile);
    request_bist("trst_n", 1'b0, -1, update);
    expect_waiting("trst_n", (tile + 1) * WORDS_PER_TILE, 1000, 1'b0);
    tap_reset_pulse();
    expect_waiting("trst_n", (tile + 1) * WORDS_PER_TILE, 2000, 1'b1);
    feed_until(tile + 1);
    expect_run("trst_n", (tile + 1) * WORDS_PER_TILE, 0, 1'b0);
    tiles_counted++;
    check_counters(tiles_counted, count_first, 0, 0);
    tables_again(1'b0, 0);
    tile++;

    note("a second request edge while one waits");
    stop_bitstream("second edge", tile);
    request_bist("second edge", 1'b0, -1, update);
    expect_waiting("second edge", (tile + 1) * WORDS_PER_TILE, 1000, 1'b0);
    tap_ir(IR_BYPASS);
    request_bist("second edge", 1'b0, -1, update);
    expect_waiting("second edge", (tile + 1) * WORDS_PER_TILE, 2000, 1'b0);
    feed_until(tile + 1);
    expect_run("second edge", (tile + 1) * WORDS_PER_TILE, 0, 1'b0);
    tiles_counted++;
    check_counters(tiles_counted, count_first, 0, 0);
    tables_again(1'b0, 0);
    tile++;

    // The tables stay loaded if no run has started, so the tile decodes again after the reset.
    note("rst_n clears a waiting request");
    stop_bitstream("rst_n", tile);
    request_bist("rst_n", 1'b0, -1, update);
    expect_waiting("rst_n", (tile + 1) * WORDS_PER_TILE, 2000, 1'b0);
    @(posedge clk);
    #(0.3 * clk_period * 1ns);
    rst_n = 1'b0;
    clk_cycles(8);
    #(0.3 * clk_period * 1ns);
    start_streams(tile, 1);
    rst_n = 1'b1;
    wait_words((tile + 1) * WORDS_PER_TILE, 20000, "tile after rst_n");
    expect_waiting("rst_n", (tile + 2) * WORDS_PER_TILE, 4000, 1'b0);
    bist_status(status);
    expect_value("MBIST_STATUS after rst_n cleared the waiting request", status, 16'h0);
    wait_idle("rst_n");
    check_counters(1, tile, 0, 0);
    tap_ir(IR_BYPASS);
  endtask

  // SEQUENCE
  task automatic run_test(input string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "starved": test_starved();
      "regs": test_regs();
      "resets": test_resets();
      "port_resets": test_port_resets();
      "reset_order": test_reset_order();
      "malformed": test_malformed("malformed");
      "skewed": test_malformed("skewed");
      "credit": test_credit();
      "tap": test_tap();
      "mbist": test_mbist();
      "mbist_fault": test_mbist_fault();
      "mbist_defer": test_mbist_defer();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // A run may name several tests, separated by commas, so that short tests can share one
  // of the twelve sign-off runs. Each test starts from its own power-on.
  initial begin
    int first;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    test_random = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (test_random == 0)
      test_random = 1;
    first = 0;
    for (int index = 0; index <= test_name.len(); index++)
      if (index == test_name.len() || test_name[index] == ",") begin
        run_test(test_name.substr(first, index - 1));
        first = index + 1;
      end
    clk_cycles(20);
    finish_bench();
  end

endmodule
