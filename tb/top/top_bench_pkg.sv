package top_bench_pkg;
  import interp_ref_pkg::*;

  // REPORTING
  int error_count = 0;
  localparam int ERROR_LIMIT = 20;

  function automatic void fail(string message);
    error_count++;
    $display("ERROR %0t: %s", $realtime, message);
  endfunction

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus the same whatever seeds the simulator's own generator.
  longint unsigned random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h2545_f491_4f6c_dd1d ^ (longint'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return int'((random_state * 64'h2545_f491_4f6c_dd1d) >> 32);
  endfunction

  function automatic int random_below(int n);
    if (n <= 1) return 0;
    return int'(random32() % n);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit random_chance(int per_mille);
    return random_below(1000) < per_mille;
  endfunction

  // REGISTER MAP
  localparam int REG_CONTROL        = 8'h00;
  localparam int REG_STATUS         = 8'h04;
  localparam int REG_PREV_BASE      = 8'h08;
  localparam int REG_CUR_BASE       = 8'h0C;
  localparam int REG_FWD_BASE       = 8'h10;
  localparam int REG_BWD_BASE       = 8'h14;
  localparam int REG_FRAME_STRIDE   = 8'h18;
  localparam int REG_VEC_STRIDE     = 8'h1C;
  localparam int REG_FRAME_SIZE     = 8'h20;
  localparam int REG_PHASE_SEQ0     = 8'h24;
  localparam int REG_PHASE_SEQ1     = 8'h28;
  localparam int REG_SEQ_LEN        = 8'h2C;
  localparam int REG_THRESH         = 8'h30;
  localparam int REG_FG_DIST        = 8'h34;
  localparam int REG_OVERRUN_COUNT  = 8'h38;
  localparam int REG_AXI_ERR_COUNT  = 8'h3C;
  localparam int REG_EXCLUDED_COUNT = 8'h40;
  localparam int REG_FRAME_COUNT    = 8'h44;
  localparam int REG_REVISION       = 8'h48;
  localparam int REGISTER_WORDS     = 19;

  localparam logic [31:0] CONTROL_ENABLE  = 32'h1;
  localparam logic [31:0] CONTROL_APPLY   = 32'h2;
  localparam logic [31:0] CONTROL_RESTART = 32'h4;

  // Fields that a ring write stores and a read returns; CONTROL.apply reads 0
  function automatic logic [31:0] register_mask(int address);
    case (address)
      REG_CONTROL:      return 32'h0000_0005;
      REG_PREV_BASE,
      REG_CUR_BASE:     return 32'hFFFF_FFC0;
      REG_FWD_BASE,
      REG_BWD_BASE:     return 32'hFFFF_FE00;
      REG_FRAME_STRIDE: return 32'hFFFF_FFC0;
      REG_VEC_STRIDE:   return 32'hFFFF_FE00;
      REG_FRAME_SIZE:   return 32'h1FFF_1FFF;
      REG_PHASE_SEQ0,
      REG_PHASE_SEQ1:   return 32'hFFFF_FFFF;
      REG_SEQ_LEN:      return 32'h0000_000F;
      REG_THRESH:       return 32'h1FFF_0FFF;
      REG_FG_DIST:      return 32'h0000_0FFF;
      default:          return 32'h0;
    endcase
  endfunction

  // Low bits of bases and strides are the host's to keep zero, so the bench never sets them
  function automatic logic [31:0] register_unset(int address);
    case (address)
      REG_PREV_BASE, REG_CUR_BASE, REG_FRAME_STRIDE: return 32'h0000_003F;
      REG_FWD_BASE, REG_BWD_BASE, REG_VEC_STRIDE:    return 32'h0000_01FF;
      default:                                       return 32'h0;
    endcase
  endfunction

  // Every base and metal release changes REVISION, so a run that reads it is given the value as +revision=HEX.
  function automatic logic [31:0] expected_revision();
    logic [31:0] value;
    if (!$value$plusargs("revision=%h", value))
      $fatal(1, "bench: REVISION is read, but the run has no +revision=HEX argument to check it against");
    return value;
  endfunction

  // Read-only registers that hold a constant; the others read 0 after reset
  function automatic logic [31:0] register_constant(int address);
    return (address == REG_REVISION) ? expected_revision() : 32'h0;
  endfunction

  function automatic bit register_writable(int address);
    return register_mask(address) != 0;
  endfunction

  function automatic bit register_present(int address);
    return (address % 4 == 0) && address >= 0 && address < 4 * REGISTER_WORDS;
  endfunction

  function automatic logic [31:0] register_default(int address);
    case (address)
      REG_FRAME_STRIDE: return 32'h0000_7800;
      REG_VEC_STRIDE:   return 32'h0000_0800;
      REG_FRAME_SIZE:   return {3'b0, 13'd4320, 3'b0, 13'd7680};
      REG_PHASE_SEQ0:   return 32'h0000_0080;
      REG_SEQ_LEN:      return 32'h0000_0001;
      REG_THRESH:       return {3'b0, 13'd16, 4'b0, 12'd64};
      REG_FG_DIST:      return 32'h0000_0008;
      default:          return 32'h0;
    endcase
  endfunction

  // SCENES
  // Source pixels are worked out once per scene: the reference model and the memory model read each of them
  // many times, and the patches of a large scene make every read slow.
  class cached_scene extends interp_scene;
    logic [30:0] known [];                 // bit 30 set once the pixel is worked out

    function new(int frame_width, int frame_height, int unsigned scene_seed);
      super.new(frame_width, frame_height, scene_seed);
      // Cleared here, since a run from a random start state fills new arrays with random values
      known = new[2 * frame_width * frame_height];
      foreach (known[n]) known[n] = '0;
    endfunction

    virtual function logic [29:0] pixel(int frame, int x, int y);
      int index;
      if (x < 0 || x >= width || y < 0 || y >= height) return super.pixel(frame, x, y);
      index = (frame * height + y) * width + x;
      if (!known[index][30]) known[index] = {1'b1, super.pixel(frame, x, y)};
      return known[index][29:0];
    endfunction
  endclass

  // Blocks that crowd the caches' regions. Each block takes one of a set of random vectors, inconsistent with
  // its backward entry. Forward match errors rise by 2 per block to the east and to the south, so that in each
  // block the north-west neighbour is cheapest at its corner and each of the four others wins along its own
  // edge. One block in ten is covered.
  class crowded_scene extends cached_scene;
    int vector_x [$];
    int vector_y [$];

    function new(int frame_width, int frame_height, int unsigned scene_seed, int vectors, int x_limit, int y_limit);
      super.new(frame_width, frame_height, scene_seed);
      for (int n = 0; n < vectors; n++) begin
        vector_x.push_back(int'(hash4(seed, n, 0, 31) % (2 * x_limit)) - x_limit);
        vector_y.push_back(int'(hash4(seed, n, 0, 32) % (2 * y_limit)) - y_limit);
      end
    endfunction

    virtual function vector_t fwd(int bx, int by);
      int n;
      n = int'(hash4(seed, bx, by, 33) % vector_x.size());
      return make_vector(vector_x[n], vector_y[n], 100 + 2 * (bx + by));
    endfunction

    virtual function vector_t bwd(int bx, int by);
      vector_t v;
      int dx, dy;
      v = fwd(bx, by);
      dx = 24 + int'(hash4(seed, bx, by, 34) % 57);
      if (hash4(seed, bx, by, 35) & 1) dx = -dx;
      dy = int'(hash4(seed, bx, by, 36) % 17) - 8;
      return make_vector(-v.x + dx, -v.y + dy, (hash4(seed, bx, by, 37) % 10 == 0) ? 0 : 1000);
    endfunction
  endclass

  // Blocks set one by one for the current-frame cache at phase 0, where the offset is the whole vector. A set
  // vector moves by whole tile columns and far up or down, so each of its footprints clamps to the frame's
  // top or bottom line pair and its keys are one or two tile columns of that pair. A low match error makes a
  // neighbour a winner, and a high one never wins. Every other block is consistent and points past the
  // frame's top left corner.
  class placed_scene extends cached_scene;
    vector_t forward [int];
    bit      inconsistent_block [int];

    function new(int frame_width, int frame_height, int unsigned scene_seed);
      super.new(frame_width, frame_height, scene_seed);
    endfunction

    function void place(int bx, int by, int columns, bit bottom, bit winner, bit inconsistent);
      forward[by * 1024 + bx] = make_vector(64 * columns, bottom ? 511 : -512, winner ? 100 : 1000);
      inconsistent_block[by * 1024 + bx] = inconsistent;
    endfunction

    virtual function vector_t fwd(int bx, int by);
      if (forward.exists(by * 1024 + bx)) return forward[by * 1024 + bx];
      return make_vector(-1024, -512, 1000);
    endfunction

    virtual function vector_t bwd(int bx, int by);
      vector_t v;
      v = fwd(bx, by);
      if (inconsistent_block.exists(by * 1024 + bx) && inconsistent_block[by * 1024 + bx])
        return make_vector(0, 0, 1023);
      return make_vector(-v.x, -v.y, 1023);
    endfunction
  endclass

  // The same scene as a return that drops bit 30 of every vector entry would deliver it: bit 9 of each match
  // error cleared
  class error_bit_dropped extends interp_scene;
    interp_scene original;

    function new(interp_scene scene);
      super.new(scene.width, scene.height, scene.seed);
      original = scene;
    endfunction

    virtual function logic [29:0] pixel(int frame, int x, int y);
      return original.pixel(frame, x, y);
    endfunction

    virtual function vector_t fwd(int bx, int by);
      vector_t v;
      v = original.fwd(bx, by);
      v.err = v.err & 511;
      return v;
    endfunction

    virtual function vector_t bwd(int bx, int by);
      vector_t v;
      v = original.bwd(bx, by);
      v.err = v.err & 511;
      return v;
    endfunction
  endclass

  // CONFIGURATION AS THE CORE TAKES IT
  class frame_setup;
    logic [31:0] registers [REGISTER_WORDS];
    interp_scene scene;
    int phase;                     // of a started frame

    function new();
      for (int n = 0; n < REGISTER_WORDS; n++) registers[n] = register_default(4 * n);
      scene = null;
      phase = 0;
    endfunction

    function frame_setup copy();
      frame_setup other;
      other = new();
      other.registers = registers;
      other.scene = scene;
      other.phase = phase;
      return other;
    endfunction

    function logic [31:0] get(int address);
      return registers[address / 4];
    endfunction

    function bit enabled();
      return registers[0][0];
    endfunction

    function bit restart();
      return registers[0][2];
    endfunction

    function int width();
      return int'(registers[REG_FRAME_SIZE / 4][12:0]);
    endfunction

    function int height();
      return int'(registers[REG_FRAME_SIZE / 4][28:16]);
    endfunction

    function longint prev_base();
      return longint'(registers[REG_PREV_BASE / 4]);
    endfunction

    function longint cur_base();
      return longint'(registers[REG_CUR_BASE / 4]);
    endfunction

    function longint fwd_base();
      return longint'(registers[REG_FWD_BASE / 4]);
    endfunction

    function longint bwd_base();
      return longint'(registers[REG_BWD_BASE / 4]);
    endfunction

    function longint frame_stride();
      return longint'(registers[REG_FRAME_STRIDE / 4]);
    endfunction

    function longint vec_stride();
      return longint'(registers[REG_VEC_STRIDE / 4]);
    endfunction

    function int sequence_length();
      int length;
      length = int'(registers[REG_SEQ_LEN / 4][3:0]);
      if (length == 0) return 1;
      if (length > 8) return 8;
      return length;
    endfunction

    function int phase_at(int index);
      logic [63:0] phases;
      phases = {registers[REG_PHASE_SEQ1 / 4], registers[REG_PHASE_SEQ0 / 4]};
      return int'(phases[8*index +: 8]);
    endfunction

    // Reference model configuration of stripe s at phase a
    function frame_config_t stripe_config(int s, int phase);
      frame_config_t cfg;
      cfg = default_config(width(), height(), phase);
      cfg.err_thresh = int'(registers[REG_THRESH / 4][11:0]);
      cfg.cons_thresh = int'(registers[REG_THRESH / 4][28:16]);
      cfg.fg_dist = int'(registers[REG_FG_DIST / 4][11:0]);
      cfg.x0 = s * width() / 4;
      cfg.cols = width() / 64;
      cfg.rows = height() / 16;
      return cfg;
    endfunction
  endclass

  // FRAMES EXPECTED ON THE AXI PORT
  // The bench lists the configurations that a started frame may use; the first vector row read decides.
  frame_setup axi_candidates[$];
  frame_setup axi_frame = null;
  bit axi_frame_open = 0;
  int axi_frame_resolutions = 0;
  int axi_candidates_left = 0;    // waiters poll this count: a poll of the handle itself is not seen to change

  // RETURN STORE
  localparam int STORE_BEATS = 32;
  localparam int VECTOR_QUEUE_BEATS = 4;

  // AXI MEMORY BEHAVIOUR
  int  axi_read_latency = 120;      // cycles from the AR handshake to the first beat
  int  axi_latency_jitter = 0;      // extra cycles per burst, same ID kept in order
  bit  axi_interleave = 0;          // beats of different IDs mixed
  int  axi_arready_per_mille = 1000;
  int  axi_error_per_mille = 0;
  int  axi_favour_id = -1;               // ID held back, then sent back to back ahead of the others
  int  axi_favour_hold_beats = 32;       // its ready beats that end the hold
  int  axi_favour_hold_cycles = 300;     // or the wait of its oldest ready beat
  int  axi_favour_error_per_mille = 0;   // error responses on its beats
  bit  axi_vectors_first = 0;            // vector beats ahead of tile beats
  int  axi_stray_per_mille = 0;          // beats with an ARID above 9
  int  axi_inject_errors = 0;            // stray beats with an error response, each sent once R is free
  bit  axi_trace = 0;

  // AXI STATISTICS
  longint axi_beats = 0;
  longint axi_error_beats = 0;
  longint axi_bursts = 0;
  longint axi_tile_requests = 0;
  longint axi_vector_beats = 0;
  longint axi_stray_beats = 0;
  longint axi_one_line_tiles = 0;
  longint axi_two_line_tiles = 0;
  longint axi_first_request_cycle = -1;
  longint axi_last_beat_cycle = 0;
  realtime axi_error_handshake_time = 0;  // R handshake of the last error response

  function automatic void axi_statistics_clear();
    axi_beats = 0;
    axi_bursts = 0;
    axi_tile_requests = 0;
    axi_vector_beats = 0;
    axi_stray_beats = 0;
    axi_one_line_tiles = 0;
    axi_two_line_tiles = 0;
    axi_first_request_cycle = -1;
    axi_last_beat_cycle = 0;
  endfunction

endpackage
