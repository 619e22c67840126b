module interp_stripe_tb;
  import interp_ref_pkg::*;

  // A scene whose listed blocks take their entries from a table
  class table_scene extends interp_scene;
    vector_t table_fwd [int];
    vector_t table_bwd [int];

    function new(int frame_width, int frame_height, int unsigned scene_seed);
      super.new(frame_width, frame_height, scene_seed);
    endfunction

    function void set_block(int bx, int by, vector_t forward, vector_t backward);
      table_fwd[by * 4096 + bx] = forward;
      table_bwd[by * 4096 + bx] = backward;
    endfunction

    virtual function vector_t fwd(int bx, int by);
      if (table_fwd.exists(by * 4096 + bx)) return table_fwd[by * 4096 + bx];
      return super.fwd(bx, by);
    endfunction

    virtual function vector_t bwd(int bx, int by);
      if (table_bwd.exists(by * 4096 + bx)) return table_bwd[by * 4096 + bx];
      return super.bwd(bx, by);
    endfunction
  endclass

  // CLOCK
  real  period_ns;
  logic clk;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // DUT PORTS
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;
  logic         frame_start;
  logic [7:0]   frame_phase;
  logic [12:0]  frame_width;
  logic [12:0]  frame_height;
  logic [12:0]  frame_x0;
  logic [6:0]   frame_cols;
  logic [8:0]   frame_rows;
  logic         frame_busy;
  logic [11:0]  cfg_err_thresh;
  logic [12:0]  cfg_cons_thresh;
  logic [11:0]  cfg_fg_dist;
  logic [15:0]  cfg_excluded;
  logic         rd_req_valid;
  logic         rd_req_ready;
  logic         rd_req_frame;
  logic [8:0]   rd_req_col;
  logic [11:0]  rd_req_pair;
  logic [1:0]   rd_req_lines;
  logic         rd_ret_valid;
  logic         rd_ret_frame;
  logic [255:0] rd_ret_data;
  logic [1:0]   rd_ret_credit;
  logic         vec_valid;
  logic         vec_ready;
  logic [30:0]  vec_fwd;
  logic [30:0]  vec_bwd;
  logic         pix_valid;
  logic         pix_ready;
  logic [29:0]  pix_data;

  interp_stripe dut (.*);

  // RUN SETTINGS
  string  test_name;
  int     bg_candidates;
  int     landing_depth;        // LANDING_DEPTH of the stripe under test
  int     latency_min;          // frame memory, request to first beat
  int     latency_max;
  int     beat_gap_percent;
  int     request_ready_percent;
  int     vector_gap_percent;
  int     ready_mode;           // 0 high, 1 random, 2 long stalls
  int     ready_percent;
  bit     check_throughput;
  bit     print_workload;
  bit     measure_latency;
  bit     measure_readiness;    // fail where a block is ready later than specified
  bit     require_exclusion;    // the run fails unless the model excludes a candidate and the stripe counts it
  int     run_latency_min;
  int     run_latency_max;
  int     reset_after;          // mid-traffic reset this many cycles into the first frame, 0 for none
  longint max_cycles;

  interp_scene   frame_scene [$];
  frame_config_t frame_cfg [$];
  string         frame_note [$];
  int            frame_vector_lead [$];    // a block's beats wait for the first pixel of the block this many before it
  int            frame_centre_pause [$];   // cycles between a block's centre beat and its other eight
  int            frame_rate_percent [$];   // least share of 1/(1+f) positions per cycle, 0 for no check
  int            frame_latency_min [$];    // the frame's memory latency, -1 for the run's
  int            frame_latency_max [$];
  bit            frame_exact_requests [$]; // every request as the model gives it

  // BENCH RANDOM NUMBERS
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // ERRORS
  longint cycle;
  int     errors;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
  endfunction

  // SCENE BUILDERS
  function automatic frame_config_t stripe_config(int cols, int rows, int stripe, int phase);
    frame_config_t cfg;
    cfg = default_config(64 * cols, 16 * rows, phase);
    cfg.x0 = stripe * 16 * cols;
    cfg.cols = cols;
    cfg.rows = rows;
    cfg.bg_candidates = bg_candidates;
    return cfg;
  endfunction

  // A column of blocks, every pixel occluded: the current frame is raised by 500
  // over each block's current footprint, so the match error is at least 303.
  function automatic void add_band(interp_scene scene, frame_config_t cfg, int bx, int vx, int vy, bit covered);
    scene.add_vector_rect(bx, 0, bx, cfg.rows - 1, vx, vy, 24, 0, covered ? 300 : 100, covered ? 100 : 300);
    for (int by = 0; by < cfg.rows; by++) begin
      int x_first, y_first, x_last, y_last;
      footprint_rect(cfg, CACHE_CUR, bx, by, make_vector(vx, vy, 0), x_first, y_first, x_last, y_last);
      scene.add_patch(CACHE_CUR, x_first, y_first, x_last, y_last, 500);
    end
  endfunction

  // An object of whole blocks moving by (vx, vy) quarter pixels (multiples of 4), placed
  // where the output frame sees it, with an inconsistent halo block on each side
  function automatic void add_object(interp_scene scene, frame_config_t cfg, int bx0, int by0, int bw, int bh,
                                     int vx, int vy, int unsigned seed);
    int px, py;
    px = 16 * bx0 - (cfg.phase * (vx / 4)) / 256;
    py = 16 * by0 - (cfg.phase * (vy / 4)) / 256;
    scene.add_sprite(px, py, 16 * bw, 16 * bh, vx / 4, vy / 4, seed);
    scene.add_vector_rect(bx0, by0, bx0 + bw - 1, by0 + bh - 1, vx, vy, 0, 0, 60, 60);
    scene.add_vector_rect(bx0 + bw, by0, bx0 + bw, by0 + bh - 1, vx, vy,
                          vx - scene.background_x, vy - scene.background_y, 400, 80);
    scene.add_vector_rect(bx0 - 1, by0, bx0 - 1, by0 + bh - 1, vx, vy,
                          vx - scene.background_x, vy - scene.background_y, 80, 400);
  endfunction

  function automatic void add_frame(interp_scene scene, frame_config_t cfg, string note);
    frame_scene.push_back(scene);
    frame_cfg.push_back(cfg);
    frame_note.push_back(note);
    frame_vector_lead.push_back(0);
    frame_centre_pause.push_back(0);
    frame_rate_percent.push_back(0);
    frame_latency_min.push_back(-1);
    frame_latency_max.push_back(-1);
    frame_exact_requests.push_back(0);
  endfunction

  // Region pressure in the previous frame. At phase 255 a vector of -512 quarter pixels takes
  // every previous-frame footprint of a frame two blocks high to its last line pair, so each
  // region is one tile. Every block of the top row is covered, and its east neighbour's vector and its south
  // neighbour's are drawn until the block needs 8 regions and shares exactly two with the block
  // before it. Two blocks in flight then hold all 14 regions, so the next block can only take
  // those of the block that retires.
  function automatic int pressure_vector(ref int unsigned draw);
    int column;
    draw = mix(draw + 1);
    column = int'(draw % 29) - 14;
    return -((256 * column + 128) * 64) / 255;
  endfunction

  function automatic interp_scene pressure_scene(frame_config_t cfg, int unsigned seed);
    table_scene  scene;
    interp_block block, earlier;
    int first, tries, vx;
    int unsigned draw;
    scene = new(cfg.width, cfg.height, seed);
    scene.set_content_motion(1, 0);
    first = cfg.x0 / 16;
    draw = seed;
    tries = 0;
    for (int i = 0; i < cfg.cols; i++) begin
      bit found;
      found = 0;
      while (!found && tries < 20000) begin
        int shared;
        tries++;
        for (int k = (i == 0) ? -1 : 1; k <= 1; k++) begin
          vx = pressure_vector(draw);
          scene.set_block(first + i + k, 0, make_vector(vx, -512, 300), make_vector(40 - vx, 511, 100));
        end
        vx = pressure_vector(draw);
        scene.set_block(first + i, 1, make_vector(vx, -512, 300), make_vector(-vx, 511, 200));
        block = new(scene, cfg, first + i, 0);
        if (block.key_count(CACHE_PREV) != 8) continue;
        shared = 0;
        if (i > 0)
          for (int n = 0; n < 8; n++)
            if (interp_block::has_key(earlier.keys[CACHE_PREV], block.key_at(CACHE_PREV, n))) shared++;
        found = (i == 0) || (shared == 2);
      end
      if (!found) fail($sformatf("no pressure vectors for block %0d after %0d draws", i, tries));
      earlier = block;
    end
    return scene;
  endfunction

  // Blocks alternate between two vertical offsets, so that in the current frame a key shared with the block
  // before needs the other line of the boundary pair that the block before fetched by one line
  function automatic interp_scene boundary_scene(frame_config_t cfg, int unsigned seed);
    table_scene scene;
    scene = new(cfg.width, cfg.height, seed);
    scene.set_content_motion(1, 1);
    for (int by = 0; by < cfg.rows; by++)
      for (int bx = cfg.x0 / 16 - 1; bx <= cfg.x0 / 16 + cfg.cols; bx++) begin
        vector_t forward;
        forward = make_vector(0, (bx % 2 == 0) ? 0 : 8, 100);
        scene.set_block(bx, by, forward, make_vector(-forward.x, -forward.y, 100));
      end
    return scene;
  endfunction

  // Review case C3 at 8 candidates. The block (17, 1) is covered and every pixel is occluded. Its first seven
  // candidates win, each footprint in two tile columns of its own, so that the south-east one would bring
  // keys 15 and 16 and is excluded. The south candidate, whose vector equals the south-west one's, wins
  // nowhere at first and then takes the south-east one's last lines, sharing the south-west one's keys with
  // one more line; the east candidate's lines grow too.
  localparam int EXCLUSION_BX = 17;
  localparam int EXCLUSION_BY = 1;
  localparam int EXCLUSION_X [8] = '{-528, -396, -264, 264, 660, 132, 264, 396};
  localparam int EXCLUSION_ERR [8] = '{98, 93, 95, 104, 84, 92, 94, 81};

  function automatic interp_scene exclusion_scene(frame_config_t cfg, int unsigned seed);
    table_scene scene;
    int x_first, y_first, x_last, y_last;
    scene = new(cfg.width, cfg.height, seed);
    scene.set_content_motion(1, 0);
    scene.set_background_field(0, 0, 0, 0, 100);
    for (int k = 0; k < 8; k++) begin
      vector_t forward;
      forward = make_vector(EXCLUSION_X[k], 0, EXCLUSION_ERR[k]);
      scene.set_block(EXCLUSION_BX + CANDIDATE_DX[k], EXCLUSION_BY + CANDIDATE_DY[k], forward,
                      make_vector(-forward.x, 0, 100));
    end
    scene.set_block(EXCLUSION_BX, EXCLUSION_BY, make_vector(0, 0, 300), make_vector(24, 0, 100));
    footprint_rect(cfg, CACHE_CUR, EXCLUSION_BX, EXCLUSION_BY, make_vector(0, 0, 0), x_first, y_first, x_last, y_last);
    scene.add_patch(CACHE_CUR, x_first, y_first, x_last, y_last, 500);
    return scene;
  endfunction

  // The model shows case C3 at 8 candidates in every build
  function automatic void check_exclusion_model();
    frame_config_t cfg;
    interp_scene scene;
    interp_block block;
    int grown;
    cfg = stripe_config(12, 3, 1, 255);
    cfg.bg_candidates = 8;
    scene = exclusion_scene(cfg, 1401);
    block = new(scene, cfg, EXCLUSION_BX, EXCLUSION_BY);
    grown = block.taken[CACHE_PREV].size() - block.key_count(CACHE_PREV);
    $display("exclusion case in the model: %0d passes, %0d excluded (first %0d), %0d pixels taken over by a late winner, %0d keys, %0d takes of more lines for held keys",
             block.passes, block.excluded_count, (block.excluded_count > 0) ? block.excluded_order[0] : -1,
             block.late_winner_pixels(), block.key_count(CACHE_PREV), grown);
    if (block.plan_error(cfg) != "") fail($sformatf("exclusion case: %s", block.plan_error(cfg)));
    if (block.excluded_count != 1 || block.excluded_order[0] != 7 || block.first_winner[3] || !block.winner[3] ||
        block.late_winner_pixels() == 0 || grown == 0)
      fail("the model does not show case C3 in the exclusion scene");
  endfunction

  // RUNS
  function automatic void setup_run();
    interp_scene   scene;
    frame_config_t cfg;
    latency_min = 12;
    latency_max = 40;
    beat_gap_percent = 0;
    request_ready_percent = 100;
    vector_gap_percent = 0;
    ready_mode = 0;
    ready_percent = 100;
    check_throughput = 0;
    print_workload = 0;
    measure_latency = 0;
    measure_readiness = 0;
    require_exclusion = 0;
    reset_after = 0;
    max_cycles = 400000;
    case (test_name)
      "workload": begin
        // Two bands of occluded blocks, one covered and one uncovered: exactly 25%
        cfg = stripe_config(8, 3, 1, 96);
        scene = new(cfg.width, cfg.height, 101);
        scene.set_content_motion(2, 1);
        scene.set_background_field(8, 4, 1, 2, 200);
        add_band(scene, cfg, 10, 40, -12, 1);
        add_band(scene, cfg, 13, -36, 10, 0);
        add_frame(scene, cfg, "banded occlusion");
        check_throughput = 1;
        print_workload = 1;
      end
      "covered": begin
        cfg = stripe_config(8, 3, 2, 160);
        scene = new(cfg.width, cfg.height, 202);
        scene.set_content_motion(-1, 2);
        scene.set_background_field(-4, 8, 1, 2, 200);
        add_band(scene, cfg, 17, 44, 14, 1);
        add_band(scene, cfg, 21, -28, -20, 1);
        add_frame(scene, cfg, "every occluded pixel covered");
        check_throughput = 1;
      end
      "latency": begin
        // Vertical components are zero so that the regions of blocks in flight never overlap
        cfg = stripe_config(6, 3, 2, 200);
        scene = new(cfg.width, cfg.height, 303);
        scene.set_content_motion(3, 0);
        scene.set_background_field(12, 0, 0, 0, 200);
        add_band(scene, cfg, 13, 52, 0, 1);
        add_band(scene, cfg, 16, -40, 0, 0);
        add_frame(scene, cfg, "tiles resident, pix_ready high");
        latency_min = 4;
        latency_max = 4;
        measure_latency = 1;
      end
      "stalls": begin
        cfg = stripe_config(6, 2, 0, 64);
        scene = new(cfg.width, cfg.height, 404);
        scene.set_content_motion(-2, 1);
        scene.set_background_field(-8, 4, 3, 4, 300);
        add_object(scene, cfg, 2, 0, 2, 1, 48, -16, 4041);
        add_frame(scene, cfg, "long pix_ready stalls, back-to-back returns");
        // Each block's vectors start only when the block two before it leaves, and its eight
        // neighbour beats follow its centre beat after a pause, so that the prefetcher waits
        // for the candidates of a block while the block two before it is still in flight
        cfg = stripe_config(8, 2, 1, 160);
        scene = new(cfg.width, cfg.height, 405);
        scene.set_random_field(200, 100, 0, 1023, 0, 1023);
        add_frame(scene, cfg, "vector beats paced by the pixel stream, a pause after each centre beat");
        frame_vector_lead[$] = 2;
        frame_centre_pause[$] = 40;
        latency_min = 1;
        latency_max = 2;
        request_ready_percent = 60;
        vector_gap_percent = 20;
        ready_mode = 2;
      end
      "foreground": begin
        // Foreground +128 pixels at phase 128 over a static background: its main footprints
        // lie 64 pixels either side of the background candidates' footprints
        cfg = stripe_config(6, 2, 1, 128);
        scene = new(cfg.width, cfg.height, 505);
        scene.set_background_field(0, 0, 0, 0, 100);
        scene.add_sprite(48, 0, 48, 32, 128, 0, 5051);
        scene.add_vector_rect(7, 0, 9, 1, 512, 0, 0, 0, 40, 40);
        scene.add_vector_rect(10, 0, 10, 1, 512, 0, 512, 0, 400, 50);
        scene.add_vector_rect(6, 0, 6, 1, 512, 0, 512, 0, 50, 400);
        add_frame(scene, cfg, "foreground +128 pixels, static background");
        cfg = stripe_config(6, 2, 1, 128);
        add_frame(boundary_scene(cfg, 506), cfg, "boundary line pairs fetched by one line, then by the other");
        frame_exact_requests[$] = 1;
      end
      "twoframes": begin
        cfg = stripe_config(6, 2, 1, 64);
        scene = new(cfg.width, cfg.height, 707);
        scene.set_content_motion(1, 1);
        scene.set_background_field(4, 4, 2, 3, 200);
        add_object(scene, cfg, 7, 0, 2, 1, -32, 8, 7071);
        add_frame(scene, cfg, "first source pair");
        cfg.phase = 192;
        scene = new(cfg.width, cfg.height, 708);
        scene.set_content_motion(-1, 0);
        scene.set_background_field(-4, 0, 2, 3, 200);
        add_object(scene, cfg, 8, 0, 2, 2, 24, 0, 7081);
        add_frame(scene, cfg, "second source pair, same geometry");
        cfg = stripe_config(8, 3, 3, 80);
        scene = new(cfg.width, cfg.height, 606);
        scene.set_content_motion(-9, 5);
        scene.set_background_field(-37, 22, 0, 0, 200);
        add_frame(scene, cfg, "uniform motion across block-row turns, 60-cycle memory");
        frame_latency_min[$] = 60;
        frame_latency_max[$] = 60;
        // The same still blocks over two source frames. In the first, the first block's vector takes two
        // current-frame tile columns of its own, so the current-frame keys that both frames share lie in other
        // regions in the second frame, and a line kept from the first frame would show as a wrong pixel.
        cfg = stripe_config(6, 1, 1, 128);
        scene = new(cfg.width, cfg.height, 711);
        scene.add_vector_rect(cfg.x0 / 16, 0, cfg.x0 / 16, 0, -256, 0, 0, 0, 100, 100);
        add_frame(scene, cfg, "first block 64 pixels away from the rest");
        scene = new(cfg.width, cfg.height, 712);
        add_frame(scene, cfg, "still blocks over new source frames, the keys of the frame before in other regions");
        check_throughput = 1;
      end
      "edges": begin
        cfg = stripe_config(4, 3, 0, 0);
        scene = new(cfg.width, cfg.height, 808);
        scene.random_field = 1;
        add_frame(scene, cfg, "west edge, phase 0, full-range vectors");
        cfg = stripe_config(4, 3, 3, 255);
        scene = new(cfg.width, cfg.height, 809);
        scene.random_field = 1;
        add_frame(scene, cfg, "east edge, phase 255, full-range vectors");
        // Two blocks whose backward entries are the most negative, so that the centre
        // candidate's negation saturates
        cfg = stripe_config(5, 3, 2, 128);
        scene = new(cfg.width, cfg.height, 810);
        scene.random_field = 1;
        scene.add_vector_rect(11, 1, 11, 1, 1000, 500, -24, -12, 500, 0);
        scene.add_vector_rect(13, 1, 13, 1, 1000, 500, -24, -12, 0, 1);
        add_frame(scene, cfg, "phase 128, full-range vectors, saturating negation");
        // Every block covered, with scattered candidates. The previous-frame cache reads in nearly every cycle, so
        // its landing buffer backs up to three tiles and the fill order picks among the words of all three.
        cfg = stripe_config(4, 2, 1, 97);
        cfg.err_thresh = 144;
        cfg.cons_thresh = 15;
        cfg.fg_dist = 2;
        scene = new(cfg.width, cfg.height, 117);
        scene.set_random_field(416, 150, 500, 1023, 0, 141);
        add_frame(scene, cfg, "covered blocks, scattered candidates, three tiles waiting in the previous-frame cache");
      end
      "pressure": begin
        check_exclusion_model();
        // First two blocks in flight fill the 14 regions of the previous frame, so that a region
        // that is never released costs every block a wait, which the 100-cycle memory makes
        // plain in the frame's rate. Then scattered candidates, so that younger blocks wait for
        // regions to be released. In the third frame the neighbours' errors lie within 2 of
        // each other and under the centre's backward error, so the position terms decide.
        // A still lead-in row of 12 blocks takes 13 regions in each cache and returns all their
        // tiles, so the 14 regions that the next frame awaits at once wrap the caches' record of
        // request order at its last place rather than at its first.
        cfg = stripe_config(12, 1, 1, 128);
        scene = new(cfg.width, cfg.height, 1211);
        scene.set_background_field(0, 0, 0, 0, 100);
        add_frame(scene, cfg, "still lead-in row of 13 regions in each cache");
        cfg = stripe_config(8, 2, 1, 255);
        add_frame(pressure_scene(cfg, 1214), cfg, "two blocks in flight fill the 14 regions of the previous frame");
        frame_rate_percent[$] = 98;
        cfg = stripe_config(8, 3, 1, 128);
        scene = new(cfg.width, cfg.height, 1212);
        scene.set_random_field(600, 512, 0, 1023, 0, 1023);
        add_frame(scene, cfg, "scattered candidates");
        cfg = stripe_config(6, 2, 2, 96);
        scene = new(cfg.width, cfg.height, 1213);
        scene.set_random_field(200, 60, 300, 302, 330, 330);
        add_frame(scene, cfg, "equal candidate errors");
        latency_min = 100;
        latency_max = 100;
      end
      "reset": begin
        cfg = stripe_config(6, 2, 2, 140);
        scene = new(cfg.width, cfg.height, 909);
        scene.set_content_motion(2, -1);
        scene.set_background_field(8, -4, 2, 3, 200);
        add_object(scene, cfg, 13, 0, 2, 1, 40, 0, 9091);
        add_frame(scene, cfg, "cut by a reset");
        add_frame(scene, cfg, "after the reset");
        reset_after = 1500;
      end
      "slowmemory": begin
        cfg = stripe_config(6, 2, 1, 32);
        scene = new(cfg.width, cfg.height, 1010);
        scene.set_content_motion(0, -2);
        scene.set_background_field(0, -8, 4, 4, 300);
        add_object(scene, cfg, 8, 0, 2, 2, 64, 32, 10101);
        add_frame(scene, cfg, "slow memory, random stalls everywhere");
        latency_min = 150;
        latency_max = 300;
        beat_gap_percent = 30;
        request_ready_percent = 30;
        vector_gap_percent = 40;
        ready_mode = 1;
        ready_percent = 70;
      end
      "random": begin
        for (int f = 0; f < 3; f++) begin
          int cols;
          cols = pick(1, 6);
          cfg = stripe_config(cols, pick(1, 3), pick(0, 3), pick(0, 255));
          cfg.err_thresh = pick(0, 200);
          cfg.cons_thresh = pick(0, 32);
          cfg.fg_dist = pick(0, 64);
          scene = new(cfg.width, cfg.height, next_random());
          if (chance(25)) scene.random_field = 1;
          scene.set_background_field(pick(-16, 16) * 4, pick(-8, 8) * 4, pick(0, 6), pick(0, 12), 400);
          scene.set_content_motion(scene.background_x / 4, scene.background_y / 4);
          if (cols >= 4)
            add_object(scene, cfg, cfg.x0 / 16 + 1, 0, 2, 1, pick(-12, 12) * 4, pick(-6, 6) * 4, next_random());
          add_frame(scene, cfg, $sformatf("random thresholds %0d %0d %0d%s", cfg.err_thresh, cfg.cons_thresh,
                                          cfg.fg_dist, scene.random_field ? ", full-range vectors" : ""));
        end
        latency_min = pick(1, 40);
        latency_max = latency_min + pick(0, 100);
        beat_gap_percent = pick(0, 30);
        request_ready_percent = pick(50, 100);
        vector_gap_percent = pick(0, 30);
        ready_mode = 1;
        ready_percent = pick(60, 100);
      end
      "readiness": begin
        // Every pixel is covered and refetched with a neighbour's vector, and each block's vectors wait for
        // the first pixel of the block before it. The memory latencies place a block's last lines in the last
        // cycles of that block's positions, so that their half fills wait behind its refetches.
        for (int f = 0; f < 7; f++) begin
          cfg = stripe_config(3, 1, 1, 200);
          scene = new(cfg.width, cfg.height, 1300 + f);
          scene.set_content_motion(2, 0);
          scene.set_background_field(8, 0, 0, 0, 200);
          for (int bx = cfg.x0 / 16; bx < cfg.x0 / 16 + cfg.cols; bx++)
            add_band(scene, cfg, bx, (bx % 2 == 0) ? 40 : -36, 0, 1);
          add_frame(scene, cfg, $sformatf("every pixel refetched, memory latency %0d", 386 + 2 * f));
          frame_vector_lead[$] = 1;
          frame_latency_min[$] = 386 + 2 * f;
          frame_latency_max[$] = 386 + 2 * f;
        end
        // Six blocks, so that the stripe's four block places are used again within the frame. Each block's vectors
        // wait for the first pixel of the block before it, and its lines come 400 cycles after their requests, long
        // after its vectors are ready. The last block's previous-frame footprint lies in two tile columns that no
        // other block uses, so its lines come after the block before it has been issued.
        cfg = stripe_config(6, 1, 1, 200);
        scene = new(cfg.width, cfg.height, 1310);
        scene.set_content_motion(2, 0);
        scene.set_background_field(8, 0, 0, 0, 200);
        scene.add_vector_rect(cfg.x0 / 16 + 5, 0, cfg.x0 / 16 + 5, 0, -320, 0, 0, 0, 100, 100);
        add_frame(scene, cfg, "six blocks, each ready only when its lines come after a 400-cycle memory");
        frame_vector_lead[$] = 1;
        frame_latency_min[$] = 400;
        frame_latency_max[$] = 400;
        measure_latency = 1;
        measure_readiness = 1;
      end
      "exclusion": begin
        // Review case C3, in a bench build with BG_CANDIDATES of 8
        cfg = stripe_config(12, 3, 1, 255);
        add_frame(exclusion_scene(cfg, 1401), cfg, "winners that do not fit, and a late winner");
        require_exclusion = 1;
        check_exclusion_model();
        if (bg_candidates < 8) fail($sformatf("the exclusion run needs 8 candidates or more, not %0d", bg_candidates));
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    run_latency_min = latency_min;
    run_latency_max = latency_max;
  endfunction

  // FRAME STATE
  int     frame_index;
  bit     frame_active;
  bit     frame_starting;
  longint start_cycle;           // cycle in which frame_start is high
  int     frame_pixels;
  int     pixels_received;
  interp_block blocks [$];
  int     model_excluded;
  int     frame_occluded;
  longint frame_first_leave;

  // Per-pixel and per-block records of the frame, for the latency rebuild
  longint leave [$];
  bit     occluded_at [$];
  longint vector_done [$];
  longint line_done [int][$];     // cycles in which a tile holding the line got its last beat
  int     ready_delay_max;        // worst readiness after a block's last line, where readiness decided entry
  int     ready_late_max;         // worst readiness after the specified ready cycle

  // Requests seen, and those that the model gives
  longint line_requested [int][$];
  bit [1:0] pair_requested [int];
  int     split_pairs;            // line pairs fetched by one line and later by the other
  int     request_block [2];      // block to which the last request of each cache belongs
  int     segment_count [int];    // requests of each line within that block's requests
  line_request_t predicted [2][$];
  int     predicted_next [2];

  // Per-cache beats and credit pulses, and the banks that each pixel's reads take, for the fill check
  longint beat_at [2][$];
  longint credit_at [2][$];
  int     tile_beats [2][$];      // beats of each tile of the frame, in return order
  bit [6:0] read_use [$];         // {refetch cache, refetch parities, current parities, previous parities}
  bit     check_fills;
  int     fill_credit_delay;
  int     tiles_checked;
  int     fill_wait_max;          // cycles from a tile's last beat to its last half fill

  // Run totals
  longint run_pixels;
  longint run_occluded;
  longint first_leave;
  longint last_leave;
  int     latency_max_seen;
  int     refetch_max_seen;
  int     refetch_measured;
  int     ready_max_seen;
  int     ready_late_seen;
  longint run_excluded;
  int     split_pairs_seen;

  // Memory side
  typedef struct {
    int     col;
    int     pair;
    bit [1:0] lines;
    longint ready_cycle;
    int     beats;
  } tile_request_t;

  tile_request_t pending [2][$];
  int     credit [2];
  int     outstanding [2];
  longint beats_sent [2];
  longint credits_back [2];
  longint beats_landed [2];
  int     landed_tiles [2][$];      // beats of each landed tile whose credits have not started
  int     credit_left [2];          // credits still to come of the tile being returned
  int     return_turn;
  bit     beat_last;                // the beat on rd_ret_ now completes a tile
  int     beat_cache;
  int     beat_col;
  int     beat_pair;
  bit [1:0] beat_lines;

  // Vector side
  int     vector_block;
  int     vector_beat;
  int     pause_left;

  // Pixel side
  bit     pix_waiting;
  logic [29:0] pix_held;
  int     stall_left;
  int     run_left;
  longint last_progress;

  // Reset
  bit     in_reset;
  int     reset_cycles;
  bit     reset_done_once;

  function automatic int tile_key(int cache, int col, int pair);
    return cache * (1 << 24) + col * 4096 + pair;
  endfunction

  function automatic int line_id(int cache, int col, int line);
    return cache * (1 << 24) + col * 8192 + line;
  endfunction

  function automatic int line_count(bit [1:0] lines);
    return int'(lines[0]) + int'(lines[1]);
  endfunction

  // Keys of block b in one cache that need a line of a column
  function automatic int keys_needing(int b, int cache, int col, int line);
    int count;
    count = 0;
    for (int n = 0; n < blocks[b].key_count(cache); n++) begin
      int key, offset;
      key = blocks[b].key_at(cache, n);
      offset = line - 2 * key_pair0(key);
      if (key_col(key) == col && offset >= 0 && offset < 2 * REGION_PAIRS && blocks[b].lines_at(cache, n)[offset])
        count++;
    end
    return count;
  endfunction

  function automatic void begin_frame();
    frame_config_t cfg;
    string plan_fault;
    line_requests requests;
    line_request_t order [$];
    cfg = frame_cfg[frame_index];
    if (frame_latency_min[frame_index] >= 0) begin
      latency_min = frame_latency_min[frame_index];
      latency_max = frame_latency_max[frame_index];
    end else begin
      latency_min = run_latency_min;
      latency_max = run_latency_max;
    end
    blocks.delete();
    leave.delete();
    occluded_at.delete();
    read_use.delete();
    for (int cache = 0; cache < 2; cache++) begin
      beat_at[cache].delete();
      credit_at[cache].delete();
      tile_beats[cache].delete();
      predicted[cache].delete();
      predicted_next[cache] = 0;
      request_block[cache] = 0;
    end
    vector_done.delete();
    line_done.delete();
    line_requested.delete();
    pair_requested.delete();
    segment_count.delete();
    split_pairs = 0;
    ready_delay_max = -1;
    ready_late_max = -1000000;
    model_excluded = 0;
    frame_occluded = 0;
    requests = new();
    for (int b = 0; b < cfg.cols * cfg.rows; b++) begin
      interp_block block;
      block = new(frame_scene[frame_index], cfg, cfg.x0 / 16 + b % cfg.cols, b / cfg.cols);
      blocks.push_back(block);
      model_excluded += block.excluded_count;
      plan_fault = block.plan_error(cfg);
      if (plan_fault != "") fail($sformatf("model plan of block (%0d, %0d): %s", block.bx, block.by, plan_fault));
      vector_done.push_back(-1);
      requests.take(block, order);
    end
    foreach (order[n]) predicted[order[n].cache].push_back(order[n]);
    frame_pixels = 256 * cfg.cols * cfg.rows;
    pixels_received = 0;
    vector_block = 0;
    vector_beat = 0;
    pause_left = 0;
    pix_waiting = 0;
    $display("frame %0d of %s: %s, stripe x0 %0d, %0dx%0d blocks, frame %0dx%0d, phase %0d, %0d exclusions by the model",
             frame_index, test_name, frame_note[frame_index], cfg.x0, cfg.cols, cfg.rows, cfg.width, cfg.height,
             cfg.phase, model_excluded);
  endfunction

  function automatic void drive_frame_fields();
    frame_config_t cfg;
    cfg = frame_cfg[frame_index];
    frame_start <= 1'b1;
    frame_phase <= 8'(cfg.phase);
    frame_width <= 13'(cfg.width);
    frame_height <= 13'(cfg.height);
    frame_x0 <= 13'(cfg.x0);
    frame_cols <= 7'(cfg.cols);
    frame_rows <= 9'(cfg.rows);
    cfg_err_thresh <= 12'(cfg.err_thresh);
    cfg_cons_thresh <= 13'(cfg.cons_thresh);
    cfg_fg_dist <= 12'(cfg.fg_dist);
  endfunction

  // The fields are only valid with the pulse, so they are scrambled after it
  function automatic void scramble_frame_fields();
    frame_start <= 1'b0;
    frame_phase <= 8'(next_random());
    frame_width <= 13'(next_random());
    frame_height <= 13'(next_random());
    frame_x0 <= 13'(next_random());
    frame_cols <= 7'(next_random());
    frame_rows <= 9'(next_random());
  endfunction

  function automatic void clear_memory_side();
    for (int cache = 0; cache < 2; cache++) begin
      pending[cache].delete();
      landed_tiles[cache].delete();
      credit[cache] = landing_depth;
      outstanding[cache] = 0;
      beats_sent[cache] = 0;
      beats_landed[cache] = 0;
      credits_back[cache] = 0;
      credit_left[cache] = 0;
    end
    beat_last = 0;
    rd_ret_valid <= 1'b0;
  endfunction

  // LATENCY REBUILD
  // Entry cycles are rebuilt from the ports as the specification defines them. The fill that
  // readies a line is taken as its last fill that left 8 cycles before the block's first
  // pixel could have entered; a later one can only belong to a younger block's region.
  // A tile's first credit pulse marks its last half fill, so it bounds readiness too.
  // Where a block's first position waited for readiness, its ready cycle is seen at the port and
  // is measured against the specified ready cycle and against its last line's beat.
  function automatic void rebuild_latency();
    frame_config_t cfg;
    longint entry [$];
    bit     waited [$];
    bit     empty_slot [longint];
    longint previous;
    longint gaps [$];
    int     refetchers [$];
    int     latency_max_frame;
    longint credit_start [2][longint];   // first credit pulse of each tile, by the cycle of its last beat
    cfg = frame_cfg[frame_index];
    previous = -1;
    for (int cache = 0; cache < 2; cache++) begin
      int beats;
      beats = 0;
      foreach (tile_beats[cache][n]) begin
        if (beats + tile_beats[cache][n] <= beat_at[cache].size() && beats < credit_at[cache].size())
          credit_start[cache][beat_at[cache][beats + tile_beats[cache][n] - 1]] = credit_at[cache][beats];
        beats += tile_beats[cache][n];
      end
    end
    latency_max_frame = -1000000;
    for (int b = 0; b < blocks.size(); b++) begin
      longint ready, cutoff, chain, t, last_line, last_credit;
      ready = vector_done[b] + longint'(READY_VECTOR_DELAY);
      cutoff = leave[256 * b] - longint'(PIPELINE_LATENCY + READY_TILE_DELAY + 1);
      last_line = -1;
      last_credit = -1;
      for (int cache = 0; cache < 2; cache++)
        for (int n = 0; n < blocks[b].key_count(cache); n++) begin
          int key;
          key = blocks[b].key_at(cache, n);
          for (int offset = 0; offset < 2 * REGION_PAIRS; offset++) begin
            longint fill;
            int id;
            if (!blocks[b].lines_at(cache, n)[offset]) continue;
            id = line_id(cache, key_col(key), 2 * key_pair0(key) + offset);
            fill = -1;
            if (line_done.exists(id)) begin
              longint fills [$];
              fills = line_done[id];
              foreach (fills[m]) if (fills[m] <= cutoff) fill = fills[m];
              if (fill < 0 && fills[0] < leave[256 * b]) fill = fills[0];
            end
            if (fill < 0) fail($sformatf("block %0d left before line (%0d, %0d, %0d) of its keys arrived",
                                         b, cache, key_col(key), 2 * key_pair0(key) + offset));
            else begin
              if (fill > last_line) last_line = fill;
              if (!credit_start[cache].exists(fill))
                fail($sformatf("block %0d: the tile whose beat at cycle %0d filled line (%0d, %0d, %0d) returned no credit",
                               b, fill, cache, key_col(key), 2 * key_pair0(key) + offset));
              else if (credit_start[cache][fill] > last_credit) last_credit = credit_start[cache][fill];
            end
          end
        end
      if (last_line + longint'(READY_TILE_DELAY) > ready) ready = last_line + longint'(READY_TILE_DELAY);
      if (last_credit > ready) ready = last_credit;
      chain = previous + 1;
      while (empty_slot.exists(chain)) chain++;
      if (leave[256 * b] - longint'(PIPELINE_LATENCY) > chain) begin
        longint seen;
        seen = leave[256 * b] - longint'(PIPELINE_LATENCY) - 1;
        if (last_line >= 0 && last_line + longint'(READY_TILE_DELAY) >= vector_done[b] + longint'(READY_VECTOR_DELAY) &&
            int'(seen - last_line) > ready_delay_max)
          ready_delay_max = int'(seen - last_line);
        if (int'(seen - ready) > ready_late_max) ready_late_max = int'(seen - ready);
        if (measure_readiness && seen > ready)
          fail($sformatf("block %0d ready %0d cycles after its last line's beat and %0d after its last tile's credit, %0d after the specified ready cycle",
                         b, seen - last_line, seen - last_credit, seen - ready));
      end
      for (int k = 0; k < 256; k++) begin
        chain = previous + 1;
        t = (k == 0 && ready + 1 > chain) ? ready + 1 : chain;
        while (empty_slot.exists(t)) t++;
        while (empty_slot.exists(chain)) chain++;
        entry.push_back(t);
        waited.push_back(previous >= 0 && t != chain);
        if (occluded_at[256 * b + k]) empty_slot[t + longint'(REFETCH_DISTANCE)] = 1;
        previous = t;
      end
    end

    for (int k = 0; k < frame_pixels; k++) begin
      int latency;
      latency = int'(leave[k] - entry[k]);
      if (latency > latency_max_frame) latency_max_frame = latency;
      if (latency > LATENCY_BOUND)
        fail($sformatf("pixel %0d (block %0d, position %0d) left %0d cycles after it entered (bound %0d)",
                       k, k / 256, k % 256, latency, LATENCY_BOUND));
    end
    if (latency_max_frame > latency_max_seen) latency_max_seen = latency_max_frame;
    if (ready_delay_max > ready_max_seen) ready_max_seen = ready_delay_max;
    if (ready_late_max > ready_late_seen) ready_late_seen = ready_late_max;

    // Gaps in the output stream, outside intervals in which a block waited for readiness
    for (int k = 1; k < frame_pixels; k++)
      if (!waited[k])
        for (longint g = leave[k - 1] + 1; g < leave[k]; g++) gaps.push_back(g);
    for (int k = 0; k < frame_pixels; k++) begin
      longint slot;
      int next;
      if (!occluded_at[k]) continue;
      slot = entry[k] + longint'(REFETCH_DISTANCE);
      if (slot >= entry[frame_pixels - 1]) continue;
      next = k + 1;
      while (entry[next] < slot) next++;
      if (!waited[next]) refetchers.push_back(k);
    end
    if (gaps.size() != refetchers.size())
      fail($sformatf("%0d gaps in the pixel stream against %0d refetch slots", gaps.size(), refetchers.size()));
    foreach (refetchers[n]) begin
      int distance;
      if (n >= gaps.size()) break;
      distance = int'(gaps[n] - leave[refetchers[n]]);
      refetch_measured++;
      if (distance > refetch_max_seen) refetch_max_seen = distance;
      if (distance < 1 || distance > REFETCH_BOUND)
        fail($sformatf("occluded pixel %0d: its refetch slot came %0d cycles after it (bound %0d)",
                       refetchers[n], distance, REFETCH_BOUND));
    end
    $display("latency rebuild: %0d pixels, latency max %0d, %0d refetch gaps matched, readiness %0d cycles after the last line at most",
             frame_pixels, latency_max_frame, refetchers.size(), ready_delay_max);
    if (ready_late_max > -1000000)
      $display("latency rebuild: readiness %0d cycles after the specified ready cycle at most", ready_late_max);
  endfunction

  // HALF FILL CHECK
  // With pix_ready high each position enters 19 cycles before it leaves, so the word parities that
  // reads take are known in every cycle: first fetches at E2 in both caches, refetches at E10 in one.
  // A beat is in the landing buffer from the cycle after it is on rd_ret_. A word of a tile waits from
  // the cycle after its beat of the tile's last line. In each cycle the oldest waiting word whose parity
  // no read takes is written, and of two words that became waiting together the left one. A tile's
  // credits, one per beat, follow its last word after one fixed delay, behind the tile before.
  localparam int FIRST_READ_STAGE = 2;
  localparam int REFETCH_READ_STAGE = 10;

  function automatic bit [1:0] footprint_parities(frame_config_t cfg, int cache, int px, vector_t v);
    int xi;
    xi = sample_x(cfg, px, cache_offset(cache, cfg.phase, v.x)) >> 4;
    return 2'(1 << ((xi >> 2) & 1)) | 2'(1 << (((xi + 1) >> 2) & 1));
  endfunction

  function automatic bit [6:0] bank_use(frame_config_t cfg, interp_block block, int i, pixel_result_t result);
    int px;
    bit [1:0] refetch;
    px = 16 * block.bx + i;
    refetch = '0;
    if (result.occluded)
      refetch = footprint_parities(cfg, block.refetch_cache, px,
                                   (result.chosen >= 0) ? block.candidate[result.chosen] : block.fwd);
    return {1'(block.refetch_cache), refetch, footprint_parities(cfg, CACHE_CUR, px, block.fwd),
            footprint_parities(cfg, CACHE_PREV, px, block.fwd)};
  endfunction

  function automatic void check_fill_order();
    bit [1:0] busy [2][];
    longint span;
    span = cycle - start_cycle + 64;
    for (int cache = 0; cache < 2; cache++) busy[cache] = new [span];

    // Reads
    for (int k = 0; k < read_use.size(); k++) begin
      longint entry;
      entry = leave[k] - longint'(PIPELINE_LATENCY) - start_cycle;
      busy[CACHE_PREV][entry + FIRST_READ_STAGE] |= read_use[k][1:0];
      busy[CACHE_CUR][entry + FIRST_READ_STAGE] |= read_use[k][3:2];
      if (occluded_at[k]) busy[read_use[k][6]][entry + REFETCH_READ_STAGE] |= read_use[k][5:4];
    end

    for (int cache = 0; cache < 2; cache++) begin
      int tiles, front, beats;
      int word_beat [$];              // per tile and word, the beat after which the word waits
      bit [3:0] written [$];
      longint done [$];
      int first_beat [$];
      longint t;
      beats = 0;
      foreach (tile_beats[cache][n]) begin
        first_beat.push_back(beats);
        for (int w = 0; w < 4; w++) word_beat.push_back(beats + tile_beats[cache][n] - 2 + w / 2);
        beats += tile_beats[cache][n];
      end
      if (beats != beat_at[cache].size() || credit_at[cache].size() != beat_at[cache].size()) begin
        fail($sformatf("cache %0d took %0d beats in tiles of %0d and returned %0d credits in the frame", cache,
                       beat_at[cache].size(), beats, credit_at[cache].size()));
        continue;
      end
      tiles = tile_beats[cache].size();
      if (tiles == 0) continue;
      for (int n = 0; n < tiles; n++) begin
        written.push_back('0);
        done.push_back(-1);
      end

      // Half fills, one per cycle
      front = 0;
      t = beat_at[cache][word_beat[0]] + 1;
      while (front < tiles && t - start_cycle < span) begin
        bit [1:0] idle;
        bit found;
        idle = ~busy[cache][t - start_cycle];
        found = 0;
        for (int n = front; n < tiles && !found; n++) begin
          if (beat_at[cache][word_beat[4 * n]] >= t) break;
          for (int w = 0; w < 4 && !found; w++)
            if (!written[n][w] && beat_at[cache][word_beat[4 * n + w]] < t && idle[w % 2]) begin
              written[n][w] = 1'b1;
              found = 1;
              if (written[n] == 4'hf) done[n] = t;
            end
        end
        while (front < tiles && written[front] == 4'hf) front++;
        t++;
      end
      if (front < tiles) begin
        fail($sformatf("cache %0d: tile %0d of the frame is never written by the fill rule", cache, front));
        continue;
      end

      // Credits
      for (int n = 0; n < tiles; n++) begin
        longint start, expected;
        start = credit_at[cache][first_beat[n]];
        if (fill_credit_delay < 0) begin
          fill_credit_delay = int'(start - done[n]);
          $display("credits follow a tile's last half fill by %0d cycles", fill_credit_delay);
          if (fill_credit_delay < 1) fail("credits returned before the tile's last half fill");
        end
        expected = done[n] + longint'(fill_credit_delay);
        if (n > 0 && credit_at[cache][first_beat[n] - 1] + 1 > expected) expected = credit_at[cache][first_beat[n] - 1] + 1;
        if (start != expected)
          fail($sformatf("cache %0d tile %0d of %0d beats (last beat at cycle %0d): credits at cycle %0d, the fill rule gives %0d",
                         cache, n, tile_beats[cache][n], beat_at[cache][first_beat[n] + tile_beats[cache][n] - 1],
                         start, expected));
        tiles_checked++;
        if (int'(done[n] - beat_at[cache][first_beat[n] + tile_beats[cache][n] - 1]) > fill_wait_max)
          fill_wait_max = int'(done[n] - beat_at[cache][first_beat[n] + tile_beats[cache][n] - 1]);
      end
    end
  endfunction

  // END OF FRAME
  function automatic void end_frame();
    int expected_excluded;
    expected_excluded = (model_excluded > 65535) ? 65535 : model_excluded;
    if (cfg_excluded !== 16'(expected_excluded))
      fail($sformatf("cfg_excluded %0d, the model counts %0d exclusions", cfg_excluded, expected_excluded));
    for (int cache = 0; cache < 2; cache++) begin
      if (credit[cache] != landing_depth)
        fail($sformatf("cache %0d holds %0d credits at the end of the frame, not %0d", cache, credit[cache],
                       landing_depth));
      if (pending[cache].size() != 0)
        fail($sformatf("cache %0d has %0d requested tiles not yet returned at the end of the frame", cache,
                       pending[cache].size()));
      if (frame_exact_requests[frame_index] && predicted_next[cache] != predicted[cache].size())
        fail($sformatf("cache %0d sent %0d of the %0d line requests that the model gives", cache,
                       predicted_next[cache], predicted[cache].size()));
    end
    if (frame_exact_requests[frame_index] && split_pairs == 0)
      fail("no line pair was fetched by one line and later by the other");
    split_pairs_seen += split_pairs;
    run_excluded += cfg_excluded;
    if (measure_latency) rebuild_latency();
    if (check_fills) check_fill_order();
    $display("frame %0d done at cycle %0d: %0d pixels, %0d occluded, cfg_excluded %0d, %0d line pairs fetched by one line and later by the other",
             frame_index, cycle, pixels_received, frame_occluded, cfg_excluded, split_pairs);
    // With every block ready in time a stripe issues 1/(1+f) positions per cycle
    if (frame_rate_percent[frame_index] > 0) begin
      int rate, ideal;
      rate = pixels_per_kilocycle(frame_pixels, frame_first_leave, leave[$]);
      ideal = (1000 * frame_pixels) / (frame_pixels + frame_occluded);
      $display("frame %0d: %0d pixels per kilocycle against %0d at 1/(1+f)", frame_index, rate, ideal);
      if (100 * rate < frame_rate_percent[frame_index] * ideal)
        fail($sformatf("frame %0d ran at %0d pixels per kilocycle, under %0d%% of %0d", frame_index, rate,
                       frame_rate_percent[frame_index], ideal));
    end
  endfunction

  // MONITORS
  // A tile's credits, one per beat, come back in consecutive cycles after its last beat, a tile at a time
  function automatic void watch_credits();
    for (int cache = 0; cache < 2; cache++)
      if (rd_ret_credit[cache] === 1'b1) begin
        credit_at[cache].push_back(cycle);
        credit[cache]++;
        credits_back[cache]++;
        if (credit_left[cache] == 0) begin
          if (landed_tiles[cache].size() == 0) fail($sformatf("cache %0d returned a credit with no tile landed", cache));
          else credit_left[cache] = landed_tiles[cache].pop_front();
        end
        if (credit_left[cache] > 0) credit_left[cache]--;
        if (credits_back[cache] > beats_landed[cache] || credit[cache] > landing_depth)
          fail($sformatf("cache %0d returned credit %0d with %0d beats landed", cache, credits_back[cache],
                         beats_landed[cache]));
      end else if (credit_left[cache] != 0) begin
        fail($sformatf("cache %0d broke off a tile's credits with %0d to come", cache, credit_left[cache]));
        credit_left[cache] = 0;
      end
  endfunction

  function automatic void watch_return();
    if (rd_ret_valid) beat_at[int'(rd_ret_frame)].push_back(cycle);
    if (rd_ret_valid && beat_last) begin
      for (int n = 0; n < 2; n++)
        if (beat_lines[n]) line_done[line_id(beat_cache, beat_col, 2 * beat_pair + n)].push_back(cycle);
      landed_tiles[beat_cache].push_back(2 * line_count(beat_lines));
      tile_beats[beat_cache].push_back(2 * line_count(beat_lines));
      beats_landed[beat_cache] += 2 * line_count(beat_lines);
      outstanding[beat_cache]--;
    end
  endfunction

  // A request's lines must be needed by a key of a block in flight or ahead of it. Requests of one cache
  // belong to blocks in order, and within one block a line is asked for at most once for each key that needs it.
  function automatic void watch_requests();
    frame_config_t cfg;
    tile_request_t request;
    int cache, oldest, newest, owner;
    if (!(rd_req_valid === 1'b1 && rd_req_ready)) return;
    cfg = frame_cfg[frame_index];
    cache = int'(rd_req_frame);
    request.col = int'(rd_req_col);
    request.pair = int'(rd_req_pair);
    request.lines = rd_req_lines;
    request.ready_cycle = cycle + longint'(pick(latency_min, latency_max));
    request.beats = 0;
    if (!frame_active) begin
      fail("tile request outside a frame");
      return;
    end
    if (request.lines === 2'b00 || $isunknown(request.lines)) begin
      fail($sformatf("tile request (%0d, %0d, %0d) with rd_req_lines %b", cache, request.col, request.pair,
                     request.lines));
      request.lines = 2'b11;
    end
    if (request.col > (cfg.width - 1) / 16 || 2 * request.pair + (request.lines[1] ? 1 : 0) > cfg.height - 1)
      fail($sformatf("tile request (%0d, %0d, %0d, lines %b) outside the frame", cache, request.col, request.pair,
                     request.lines));

    // The block it belongs to
    oldest = pixels_received / 256;
    newest = (vector_beat > 0) ? vector_block : vector_block - 1;
    owner = -1;
    for (int b = (request_block[cache] > oldest) ? request_block[cache] : oldest; b <= newest && b < blocks.size() && owner < 0; b++) begin
      bit fits;
      fits = 1;
      for (int n = 0; n < 2; n++)
        if (request.lines[n]) begin
          int id, allowed, used;
          id = line_id(cache, request.col, 2 * request.pair + n);
          allowed = keys_needing(b, cache, request.col, 2 * request.pair + n);
          used = (b == request_block[cache] && segment_count.exists(id)) ? segment_count[id] : 0;
          if (used >= allowed) fits = 0;
        end
      if (fits) owner = b;
    end
    if (owner < 0)
      fail($sformatf("tile request (%0d, %0d, %0d, lines %b) needed by no key of blocks %0d to %0d (or asked again)",
                     cache, request.col, request.pair, request.lines, (request_block[cache] > oldest) ? request_block[cache] : oldest, newest));
    else begin
      if (owner != request_block[cache]) segment_count.delete();
      request_block[cache] = owner;
      for (int n = 0; n < 2; n++)
        if (request.lines[n]) begin
          int id;
          id = line_id(cache, request.col, 2 * request.pair + n);
          if (segment_count.exists(id)) segment_count[id]++;
          else segment_count[id] = 1;
        end
    end
    for (int n = 0; n < 2; n++)
      if (request.lines[n]) line_requested[line_id(cache, request.col, 2 * request.pair + n)].push_back(cycle);

    // A pair fetched by one line and later by the other
    begin
      int id;
      id = tile_key(cache, request.col, request.pair);
      if (pair_requested.exists(id) && ((pair_requested[id] == 2'b01 && request.lines == 2'b10) ||
                                        (pair_requested[id] == 2'b10 && request.lines == 2'b01)))
        split_pairs++;
      if (pair_requested.exists(id)) pair_requested[id] |= request.lines;
      else pair_requested[id] = request.lines;
    end

    // The model's requests, where a frame gives them exactly
    if (frame_exact_requests[frame_index]) begin
      if (predicted_next[cache] >= predicted[cache].size())
        fail($sformatf("tile request (%0d, %0d, %0d, lines %b) beyond the %0d that the model gives", cache,
                       request.col, request.pair, request.lines, predicted[cache].size()));
      else begin
        line_request_t expected;
        expected = predicted[cache][predicted_next[cache]];
        if (expected.col != request.col || expected.pair != request.pair || expected.lines != request.lines)
          fail($sformatf("cache %0d request %0d is (%0d, %0d, lines %b), the model gives (%0d, %0d, lines %b)", cache,
                         predicted_next[cache], request.col, request.pair, request.lines, expected.col, expected.pair,
                         expected.lines));
        predicted_next[cache]++;
      end
    end

    if (pending[cache].size() > 0 && pending[cache][$].ready_cycle > request.ready_cycle)
      request.ready_cycle = pending[cache][$].ready_cycle;
    pending[cache].push_back(request);
    outstanding[cache]++;
    if (outstanding[cache] > TILES_OUTSTANDING)
      fail($sformatf("cache %0d has %0d tiles outstanding", cache, outstanding[cache]));
  endfunction

  // Every line that a block's keys need is requested and has arrived before the block's first position entered,
  // which is at least the pipeline latency before its first pixel leaves
  function automatic void check_block_lines(int b);
    for (int cache = 0; cache < 2; cache++)
      for (int n = 0; n < blocks[b].key_count(cache); n++) begin
        int key;
        key = blocks[b].key_at(cache, n);
        for (int offset = 0; offset < 2 * REGION_PAIRS; offset++) begin
          int id, line;
          if (!blocks[b].lines_at(cache, n)[offset]) continue;
          line = 2 * key_pair0(key) + offset;
          id = line_id(cache, key_col(key), line);
          if (!line_requested.exists(id))
            fail($sformatf("block %0d left with line (%0d, %0d, %0d) of its keys never requested", b, cache,
                           key_col(key), line));
          else if (!line_done.exists(id))
            fail($sformatf("block %0d left before line (%0d, %0d, %0d) of its keys arrived", b, cache,
                           key_col(key), line));
          else if (line_done[id][0] >= cycle - longint'(PIPELINE_LATENCY))
            fail($sformatf("block %0d entered by cycle %0d, before line (%0d, %0d, %0d) of its keys arrived at cycle %0d",
                           b, cycle - longint'(PIPELINE_LATENCY), cache, key_col(key), line, line_done[id][0]));
        end
      end
  endfunction

  function automatic void watch_vectors();
    if (!(vec_valid && vec_ready === 1'b1)) return;
    if (vector_beat == 8) vector_done[vector_block] = cycle;
    if (vector_beat == 0) pause_left = frame_centre_pause[frame_index];
    vector_beat++;
    if (vector_beat == 9) begin
      vector_beat = 0;
      vector_block++;
    end
  endfunction

  function automatic void watch_pixels();
    frame_config_t cfg;
    pixel_result_t result;
    int b, position;
    if (pix_waiting && (pix_valid !== 1'b1 || pix_data !== pix_held))
      fail("pix_valid or pix_data changed before the handshake");
    pix_waiting = (pix_valid === 1'b1) && !pix_ready;
    pix_held = pix_data;
    if (!(pix_valid === 1'b1 && pix_ready)) return;
    if (!frame_active || pixels_received >= frame_pixels) begin
      fail("pixel beyond the frame");
      return;
    end
    cfg = frame_cfg[frame_index];
    b = pixels_received / 256;
    position = pixels_received % 256;
    result = model_pixel(frame_scene[frame_index], cfg, blocks[b], position % 16, position / 16);
    if (pix_data !== result.value)
      fail($sformatf("frame %0d pixel %0d, block (%0d, %0d) i %0d j %0d: expected %h got %h (%s, error %0d, candidate %0d)",
                     frame_index, pixels_received, blocks[b].bx, blocks[b].by, position % 16, position / 16,
                     result.value, pix_data, result.occluded ? (result.covered ? "covered" : "uncovered") : "blend",
                     result.match_error, result.chosen));
    if (pixels_received == frame_pixels - 1 && frame_busy !== 1'b1)
      fail("frame_busy low at the handshake of the last pixel");
    if (position == 0) check_block_lines(b);
    if (pixels_received == 0) frame_first_leave = cycle;
    leave.push_back(cycle);
    occluded_at.push_back(result.occluded);
    read_use.push_back(bank_use(cfg, blocks[b], position % 16, result));
    if (result.occluded) frame_occluded++;
    if (run_pixels == 0) first_leave = cycle;
    last_leave = cycle;
    run_pixels++;
    if (result.occluded) run_occluded++;
    pixels_received++;
    last_progress = cycle;
  endfunction

  // DRIVERS
  function automatic void drive_vectors();
    frame_config_t cfg;
    int bx, by;
    cfg = frame_cfg[frame_index];
    if (vec_valid && vec_ready !== 1'b1) return;
    if (pause_left > 0) begin
      pause_left--;
      vec_valid <= 1'b0;
      return;
    end
    if (!frame_active || frame_starting || vector_block >= cfg.cols * cfg.rows || chance(vector_gap_percent) ||
        (frame_vector_lead[frame_index] > 0 && vector_beat == 0 &&
         pixels_received < 256 * (vector_block - frame_vector_lead[frame_index]))) begin
      vec_valid <= 1'b0;
      return;
    end
    bx = cfg.x0 / 16 + vector_block % cfg.cols;
    by = vector_block / cfg.cols;
    vec_valid <= 1'b1;
    {vec_bwd, vec_fwd} <= frame_scene[frame_index].vector_beat(bx, by, vector_beat);
  endfunction

  function automatic void drive_return();
    frame_config_t cfg;
    cfg = frame_cfg[frame_index];
    beat_last = 0;
    rd_ret_valid <= 1'b0;
    if (chance(beat_gap_percent)) return;
    for (int turn = 0; turn < 2; turn++) begin
      int cache;
      cache = (return_turn + turn) % 2;
      if (pending[cache].size() > 0 && pending[cache][0].ready_cycle <= cycle && credit[cache] > 0) begin
        int n, line, x;
        n = pending[cache][0].beats;
        line = 2 * pending[cache][0].pair + ((pending[cache][0].lines == 2'b10) ? 1 : n / 2);
        x = 16 * pending[cache][0].col + 8 * (n % 2);
        rd_ret_valid <= 1'b1;
        rd_ret_frame <= 1'(cache);
        rd_ret_data <= frame_scene[frame_index].beat(cache, x, line);
        credit[cache]--;
        beats_sent[cache]++;
        pending[cache][0].beats++;
        if (pending[cache][0].beats == 2 * line_count(pending[cache][0].lines)) begin
          beat_last = 1;
          beat_cache = cache;
          beat_col = pending[cache][0].col;
          beat_pair = pending[cache][0].pair;
          beat_lines = pending[cache][0].lines;
          void'(pending[cache].pop_front());
        end
        return_turn = 1 - cache;
        return;
      end
    end
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      0: pix_ready <= 1'b1;
      1: pix_ready <= chance(ready_percent);
      default: begin
        // Long stalls between bursts of random readiness
        if (stall_left > 0) begin
          stall_left--;
          pix_ready <= 1'b0;
        end else if (run_left > 0) begin
          run_left--;
          pix_ready <= chance(80);
        end else begin
          stall_left = pick(100, 600);
          run_left = pick(200, 900);
          pix_ready <= 1'b0;
        end
      end
    endcase
  endfunction

  function automatic void drive_request_ready();
    rd_req_ready <= chance(request_ready_percent);
  endfunction

  // RESET
  function automatic void check_idle_in_reset();
    if (reset_cycles < 3) return;
    if (pix_valid !== 1'b0 || rd_req_valid !== 1'b0 || vec_ready !== 1'b0 || rd_ret_credit !== 2'b00 ||
        frame_busy !== 1'b0)
      fail($sformatf("port active in reset: pix_valid %b rd_req_valid %b vec_ready %b rd_ret_credit %b frame_busy %b",
                     pix_valid, rd_req_valid, vec_ready, rd_ret_credit, frame_busy));
  endfunction

  function automatic void enter_reset();
    in_reset = 1;
    reset_cycles = 0;
    rst_n <= 1'b0;
    frame_active = 0;
    frame_starting = 0;
    frame_start <= 1'b0;
    vec_valid <= 1'b0;
    clear_memory_side();
  endfunction

  // Frame start goes out in the first cycle after the reset ends
  function automatic void leave_reset();
    in_reset = 0;
    rst_n <= 1'b1;
    begin_frame();
    drive_frame_fields();
    frame_starting = 1;
    frame_active = 1;
    start_cycle = cycle + 1;
  endfunction

  // FINISH
  function automatic void finish_run();
    int throughput, occluded_per_mille;
    throughput = pixels_per_kilocycle(run_pixels, first_leave, last_leave);
    occluded_per_mille = (run_pixels > 0) ? int'((1000 * run_occluded) / run_pixels) : 0;
    $display("run %s: %0d pixels in %0d cycles, %0d pixels per kilocycle, %0d occluded per mille", test_name,
             run_pixels, last_leave - first_leave, throughput, occluded_per_mille);
    if (print_workload) begin
      $display("FIGURE pixels_per_kilocycle %0d", throughput);
      $display("FIGURE occluded_per_mille %0d", occluded_per_mille);
      if (occluded_per_mille < 250) fail($sformatf("workload has %0d occluded per mille, under 250", occluded_per_mille));
    end
    if (check_throughput && throughput < 750)
      fail($sformatf("%0d pixels per kilocycle, under 750", throughput));
    if (measure_latency) begin
      $display("FIGURE latency_cycles_max %0d", latency_max_seen);
      $display("FIGURE refetch_cycles_max %0d", refetch_max_seen);
      if (refetch_measured == 0) fail("no refetch was measured");
    end
    $display("exclusions counted by the stripe: %0d; line pairs fetched by one line and later by the other: %0d",
             run_excluded, split_pairs_seen);
    if (require_exclusion && run_excluded == 0) fail("no exclusion in a run that needs one");
    if (measure_readiness) begin
      $display("FIGURE ready_cycles_max %0d", ready_max_seen);
      if (ready_max_seen < 0) fail("no block waited for its lines, so readiness was not measured");
      else $display("FIGURE ready_late_cycles_max %0d", ready_late_seen);
    end
    if (check_fills) begin
      $display("half fill check: %0d tiles, last half fill up to %0d cycles after a tile's last beat", tiles_checked,
               fill_wait_max);
      if (tiles_checked == 0) fail("the half fill check saw no tile");
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // CYCLE PROCESS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", random_state)) random_state = 1;
    random_state = random_state * 32'h9e3779b9 + 32'h7f4a7c15;
    if (!$value$plusargs("bg_candidates=%d", bg_candidates)) bg_candidates = STRIPE_CANDIDATES;
    if (!$value$plusargs("landing_depth=%d", landing_depth)) landing_depth = LANDING_DEPTH;
    errors = 0;
    cycle = 0;
    frame_index = 0;
    setup_run();
    check_fills = (ready_mode == 0);
    fill_credit_delay = -1;
    tiles_checked = 0;
    fill_wait_max = 0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'b0;
    rst_n = 1'b0;
    frame_start = 1'b0;
    frame_phase = '0;
    frame_width = '0;
    frame_height = '0;
    frame_x0 = '0;
    frame_cols = '0;
    frame_rows = '0;
    cfg_err_thresh = '0;
    cfg_cons_thresh = '0;
    cfg_fg_dist = '0;
    rd_req_ready = 1'b0;
    rd_ret_valid = 1'b0;
    rd_ret_frame = 1'b0;
    rd_ret_data = '0;
    vec_valid = 1'b0;
    vec_fwd = '0;
    vec_bwd = '0;
    pix_ready = 1'b0;
    in_reset = 1;
    reset_cycles = 0;
    frame_active = 0;
    frame_starting = 0;
    reset_done_once = 0;
    return_turn = 0;
    stall_left = 0;
    run_left = 0;
    run_pixels = 0;
    run_occluded = 0;
    latency_max_seen = 0;
    refetch_max_seen = 0;
    refetch_measured = 0;
    last_progress = 0;
    ready_max_seen = -1;
    ready_late_seen = -1000000;
    run_excluded = 0;
    split_pairs_seen = 0;
    clear_memory_side();
    if (errors != 0) finish_run();
  end

  always @(posedge clk) begin
    cycle++;
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", max_cycles));
      finish_run();
    end

    if (in_reset) begin
      reset_cycles++;
      check_idle_in_reset();
      pix_ready <= 1'b0;
      rd_req_ready <= 1'b0;
      // The minimum reset of 100 ns
      if (real'(reset_cycles) * period_ns >= 100.0) leave_reset();
    end else begin
      watch_credits();
      watch_return();
      watch_requests();
      watch_vectors();
      watch_pixels();

      // Frame busy rises in the cycle after the pulse and falls after the last pixel
      if (!frame_active && frame_busy !== 1'b0) fail("frame_busy high outside a frame");
      if (frame_active && cycle == start_cycle && frame_busy !== 1'b0)
        fail("frame_busy high in the cycle of frame_start");
      if (frame_active && cycle == start_cycle + 1 && frame_busy !== 1'b1)
        fail("frame_busy not raised in the cycle after frame_start");
      if (frame_active && cycle > start_cycle + 1 && pixels_received < frame_pixels && frame_busy !== 1'b1)
        fail("frame_busy fell before the last pixel");
      if (frame_starting && cycle >= start_cycle) begin
        frame_starting = 0;
        scramble_frame_fields();
      end

      drive_vectors();
      drive_return();
      drive_ready();
      drive_request_ready();

      if (frame_active && !frame_starting && pixels_received == frame_pixels && leave[$] < cycle) begin
        if (frame_busy !== 1'b0) fail("frame_busy still high in the cycle after the last pixel");
        end_frame();
        frame_active = 0;
        frame_index++;
        if (frame_index >= frame_scene.size()) finish_run();
        else begin
          begin_frame();
          drive_frame_fields();
          frame_starting = 1;
          frame_active = 1;
          start_cycle = cycle + 1;
        end
      end

      if (reset_after > 0 && !reset_done_once && frame_active && cycle == start_cycle + longint'(reset_after)) begin
        reset_done_once = 1;
        $display("reset at cycle %0d after %0d pixels of frame %0d", cycle, pixels_received, frame_index);
        frame_index++;
        enter_reset();
      end

      if (frame_active && cycle - last_progress > 30000 && cycle - start_cycle > 30000) begin
        fail($sformatf("no pixel for 30000 cycles: %0d of %0d pixels, %0d blocks of vectors sent, tiles pending %0d %0d, credits %0d %0d",
                       pixels_received, frame_pixels, vector_block, pending[0].size(), pending[1].size(), credit[0],
                       credit[1]));
        finish_run();
      end
    end
  end

endmodule
