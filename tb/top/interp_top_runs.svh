  // ============================================================================================
  // WORKLOAD: THE FULL WIDTH AT FULL RATE
  // ============================================================================================

  // The full width gives each stripe its real 120 blocks per row, so the over-fetch at stripe edges and
  // block-row turns is that of a real frame. The mix is that of the reduced workload: 9 blocks in 32
  // inconsistent, a third of those far from the background.
  localparam int WORKLOAD_WIDTH = 7680;
  localparam int WORKLOAD_HEIGHT = 32;
  localparam int WORKLOAD_INCONSISTENT_32NDS = 9;

  // The same mix on a quarter of the width at the longest read latency that two blocks of lookahead tolerate
  localparam int LONG_LATENCY_WIDTH = 1920;
  localparam int LONG_READ_LATENCY = 265;

  // One frame of the workload's mix; the figures are printed with the suffix after their names
  task automatic workload_frame(input int width, input int height, input string suffix);
    interp_scene scene;
    int phases [$];
    int sum, blocks, inconsistent;
    longint window, first_pixel, last_pixel, tile_beats;
    blocks = (width / 16) * (height / 16);
    if (!$value$plusargs("inconsistent=%d", inconsistent)) inconsistent = blocks * WORKLOAD_INCONSISTENT_32NDS / 32;
    scene = occluded_scene(width, height, inconsistent);
    phases.push_back(96);
    set_up(scene, phases);
    axi_statistics_clear();
    port_statistics_clear();
    frame_sync_event();
    wait_frame_done();

    sum = 0;
    first_pixel = stream_first[0];
    last_pixel = stream_last[0];
    for (int s = 0; s < 4; s++) begin
      int rate;
      rate = pixels_per_kilocycle(stream_count[s], stream_first[s], stream_last[s]);
      $display("stream %0d: %0d pixels from cycle %0d to %0d, %0d per kilocycle", s, stream_count[s],
               stream_first[s], stream_last[s], rate);
      sum += rate;
      if (stream_first[s] < first_pixel) first_pixel = stream_first[s];
      if (stream_last[s] > last_pixel) last_pixel = stream_last[s];
    end
    $display("frame %0d x %0d, %0d inconsistent blocks of %0d, read latency %0d cycles", width, height,
             inconsistent, blocks, axi_read_latency);

    // Beats and busy cycles are both R handshakes, counted over the frame's blocks and one window from the
    // frame's first AR handshake to its last pixel, which holds every beat and every pixel of the frame.
    window = last_pixel - port_first_request + 1;
    tile_beats = port_beats - axi_vector_beats;
    $display("port window: %0d cycles from the first AR handshake to the last pixel, %0d R handshakes (%0d tile, %0d vector), %0d blocks",
             window, port_beats, tile_beats, axi_vector_beats, frame_pixels / 256);
    $display("port window: %0d.%02d beats per block, %0d.%01d busy cycles in 1000, %0d pixels per kilocycle over the window",
             port_beats / (frame_pixels / 256), ((100 * port_beats) / (frame_pixels / 256)) % 100,
             (1000 * port_beats) / window, ((10000 * port_beats) / window) % 10, (1000 * frame_pixels) / window);
    $display("streams: first pixel at cycle %0d, last at %0d, the last stream ends %0d cycles after the first",
             first_pixel, last_pixel, last_pixel - min_stream_last());
    $display("AXI: %0d.%02d fetched pixels per output pixel and cache, %0d tile bursts",
             (4 * tile_beats) / frame_pixels, ((400 * tile_beats) / frame_pixels) % 100, axi_tile_requests);
    if (port_beats != axi_beats) fail($sformatf("bench: %0d R handshakes at the port, %0d in the memory model", port_beats, axi_beats));
    $display("FIGURE pixels_per_kilocycle%s %0d", suffix, sum);
    if (suffix == "") begin
      $display("FIGURE beats_per_block %0d", (port_beats + frame_pixels / 512) / (frame_pixels / 256));
      $display("FIGURE port_busy_per_mille %0d", (1000 * port_beats + window / 2) / window);
      $display("FIGURE occluded_per_mille %0d", (1000 * frame_occluded) / frame_pixels);
    end
    check_status("workload");
  endtask

  function automatic longint min_stream_last();
    longint earliest;
    earliest = stream_last[0];
    for (int s = 1; s < 4; s++) if (stream_last[s] < earliest) earliest = stream_last[s];
    return earliest;
  endfunction

  task automatic run_workload();
    int width, height;
    if (!$value$plusargs("width=%d", width)) width = WORKLOAD_WIDTH;
    if (!$value$plusargs("height=%d", height)) height = WORKLOAD_HEIGHT;
    workload_frame(width, height, "");
  endtask

  task automatic run_long_latency();
    int width;
    if (!$value$plusargs("width=%d", width)) width = LONG_LATENCY_WIDTH;
    if (!$value$plusargs("latency=%d", axi_read_latency)) axi_read_latency = LONG_READ_LATENCY;
    workload_frame(width, WORKLOAD_HEIGHT, "_long_latency");
  endtask

  // ============================================================================================
  // STORE: THE SHARED RETURN STORE UNDER RETURNS THAT FAVOUR ONE DESTINATION
  // ============================================================================================

  // Pixels of a frame whose value changes when bit 9 of every match error is dropped, and blocks with a
  // forward error, a backward error, or both at 512 or above
  task automatic count_error_bit(input frame_setup f, output longint pixels, output int blocks_fwd,
                                 output int blocks_bwd, output int blocks_both);
    error_bit_dropped dropped;
    dropped = new(f.scene);
    pixels = 0;
    blocks_fwd = 0;
    blocks_bwd = 0;
    blocks_both = 0;
    for (int s = 0; s < 4; s++) begin
      frame_config_t cfg;
      cfg = f.stripe_config(s, f.phase);
      for (int by = 0; by < cfg.rows; by++)
        for (int bx = cfg.x0 / 16; bx < cfg.x0 / 16 + cfg.cols; bx++) begin
          interp_block block, block_dropped;
          block = new(f.scene, cfg, bx, by);
          block_dropped = new(dropped, cfg, bx, by);
          if (block.fwd.err >= 512) blocks_fwd++;
          if (block.bwd.err >= 512) blocks_bwd++;
          if (block.fwd.err >= 512 && block.bwd.err >= 512) blocks_both++;
          for (int j = 0; j < 16; j++)
            for (int i = 0; i < 16; i++) begin
              pixel_result_t result, result_dropped;
              result = model_pixel(f.scene, cfg, block, i, j);
              result_dropped = model_pixel(dropped, cfg, block_dropped, i, j);
              if (result.value != result_dropped.value) pixels++;
            end
        end
    end
  endtask

  // The frame must show a lost bit 30 of a vector entry in its pixels
  task automatic check_error_bit(input frame_setup f);
    longint pixels;
    int blocks_fwd, blocks_bwd, blocks_both;
    count_error_bit(f, pixels, blocks_fwd, blocks_bwd, blocks_both);
    $display("match errors: %0d blocks at 512 or above in the forward field, %0d in the backward field, %0d in both; %0d pixels depend on bit 9",
             blocks_fwd, blocks_bwd, blocks_both, pixels);
    if (blocks_both == 0 || pixels == 0) fail("bench: the frame does not show bit 9 of the match errors");
  endtask

  // Favoured beats wait in the store behind their one cache's credits, so some error responses land on stored
  // beats, and the store fills with that cache's beats while the others' wait in frame memory.
  localparam int STORE_FAVOURED_ID = 2;

  task automatic favour_one_cache();
    axi_favour_id = STORE_FAVOURED_ID;
    axi_favour_hold_beats = STORE_BEATS + 8;
    axi_favour_hold_cycles = 300;
    axi_favour_error_per_mille = 60;
  endtask

  task automatic run_store();
    interp_scene scene_a, scene_b;
    placement_t place_a, place_b;
    longint limit;

    // One cache's beats fill the store, out of order across IDs, with stray IDs and errors on stored beats
    axi_interleave = 1;
    axi_latency_jitter = 60;
    axi_stray_per_mille = 4;
    favour_one_cache();
    scene_a = plain_scene(512, 32);
    scene_b = plain_scene(512, 32);
    place_a = place_scene(scene_a);
    place_b = same_geometry(place_scene(scene_b), place_a);
    write_placement(place_a);
    write_sequence('{80});
    apply(1);
    axi_statistics_clear();
    port_statistics_clear();
    run_frame("one cache fills the store");
    $display("store: %0d cycles with axi_rready low under a beat, %0d error beats, %0d stray beats, tiles of one line %0d and of two %0d",
             port_full_cycles, axi_error_beats, axi_stray_beats, axi_one_line_tiles, axi_two_line_tiles);
    if (port_full_cycles == 0) fail("bench: the store never filled");
    if (axi_error_beats == 0) fail("bench: no error response on a favoured beat");
    if (axi_stray_beats == 0) fail("bench: no beat with a stray ARID");
    if (axi_one_line_tiles == 0 || axi_two_line_tiles == 0) fail("bench: tiles of one line and of two were not both read");
    check_status("after the store filled");

    // rst_n with the store full: no stale beat or credit may reach the next frame, on new buffers
    frame_label = "cut with the store full";
    frame_sync_event();
    limit = cycle + 20000;
    while (cycle < limit && port_full_run < 2) @(posedge clk);
    if (port_full_run < 2) fail("bench: the store was not full before the reset");
    release_access = 1;
    reset_core();
    repeat (4) @(posedge clk);
    release_access = 0;
    settle();
    write_bases(place_b);
    apply(1);
    run_frame("after a reset with the store full");
    check_status("after a reset with the store full");

    axi_favour_id = -1;
    axi_stray_per_mille = 0;
  endtask

  // ============================================================================================
  // AXIERROR: ERROR RESPONSES, INTERLEAVED AND OUT-OF-ORDER RETURNS, STALLS
  // ============================================================================================

  task automatic run_axierror();
    interp_scene scene;
    int phases [$];
    axi_interleave = 1;
    axi_latency_jitter = 80;
    axi_error_per_mille = 40;
    axi_arready_per_mille = 600;
    ready_mode = 1;

    // Errors counted and sticky, their data used
    scene = plain_scene(256, 32);
    phases.push_back(64);
    set_up(scene, phases);
    run_frame("error responses");
    if (axi_error_beats == 0) fail("bench: no error response was sent");
    check_status("after error responses");

    // New source buffers of the same geometry: no tile of the last frame may be used
    scene = plain_scene(256, 32);
    phases[0] = 200;
    set_up(scene, phases, 0);
    run_frame("new source buffers");
    check_status("after new source buffers");

    // Candidates everywhere and long stalls on the pixel streams. Both fields' vector bursts go back to back
    // ahead of the tiles, and the match errors span the whole range in both fields.
    ready_mode = 2;
    axi_error_per_mille = 0;
    axi_vectors_first = 1;
    scene = random_scene(256, 48);
    phases[0] = 150;
    set_up(scene, phases, 0);
    run_frame("random field");
    axi_vectors_first = 0;
    $display("random field: %0d candidates excluded", excluded_last);
    check_error_bit(last_frame);
    check_status("after random field");

    // The sticky bit and the counter clear on rst_n alone
    reset_core();
    settle();
    check_status("after core reset");
    check_ring_registers("after core reset");
  endtask

  // ============================================================================================
  // FRAMES: A TALL FRAME CUT BY A RESET, AND CHANGES OF GEOMETRY BETWEEN FRAMES
  // ============================================================================================

  localparam int TALL_WIDTH = 320;
  localparam int TALL_HEIGHT = 2112;        // bit 11 set, 132 block rows
  localparam int TALL_ROWS_MODELLED = 10;
  localparam int TALL_ROWS_CHECKED = 7;
  localparam int TALL_HOLD_CYCLES = 2000;     // after the others stop

  bit watching_lead = 0;

  // Other stripes run at most two block rows ahead of the slowest one
  task automatic watch_row_lead(input int row_pixels);
    while (watching_lead) begin
      longint slowest;
      slowest = stream_count[0];
      for (int s = 1; s < 4; s++) if (stream_count[s] < slowest) slowest = stream_count[s];
      for (int s = 0; s < 4; s++)
        if (stream_count[s] > (slowest / row_pixels + 3) * row_pixels)
          fail($sformatf("frame \"%s\": stream %0d has %0d pixels, more than two block rows ahead of the slowest at %0d",
                         frame_label, s, stream_count[s], slowest));
      repeat (50) @(posedge clk);
    end
  endtask

  // A frame of 132 block rows, of which the first seven are checked before a core reset cuts it. Stream 0
  // is held from the start, so the other stripes run ahead until the vector row buffers stop them. The objects
  // in its first rows make near neighbours the cheapest candidates, which the fg_dist test must refuse.
  task automatic tall_frame();
    interp_scene scene;
    int row_pixels;
    longint limit;
    row_pixels = 256 * TALL_WIDTH / 64;
    scene = object_scene(TALL_WIDTH, TALL_HEIGHT, TALL_ROWS_MODELLED);
    set_up(scene, '{40}, 1);
    model_rows = TALL_ROWS_MODELLED;
    hold_stream[0] = 1;
    frame_label = "tall, stream 0 held";
    frame_sync_event();
    watching_lead = 1;
    fork
      watch_row_lead(row_pixels);
    join_none
    limit = cycle + 30000;
    while (cycle < limit && (stream_count[1] < 2 * row_pixels || stream_count[2] < 2 * row_pixels ||
                             stream_count[3] < 2 * row_pixels))
      @(posedge clk);
    if (cycle >= limit) fail($sformatf("frame \"%s\": the other streams stopped short of two block rows", frame_label));
    repeat (TALL_HOLD_CYCLES) @(posedge clk);
    hold_stream[0] = 0;
    frame_label = "tall";
    limit = cycle + 60000;
    while (cycle < limit && frame_expected &&
           (stream_count[0] < TALL_ROWS_CHECKED * row_pixels || stream_count[1] < TALL_ROWS_CHECKED * row_pixels ||
            stream_count[2] < TALL_ROWS_CHECKED * row_pixels || stream_count[3] < TALL_ROWS_CHECKED * row_pixels))
      @(posedge clk);
    if (cycle >= limit || !frame_modelled) fail("frame \"tall\": the first block rows did not come out");
    $display("tall frame: %0d occluded pixels whose cheapest candidate is near the block's own vector",
             frame_near_winners);
    if (frame_near_winners == 0) fail("bench: no pixel of the tall frame depends on the fg_dist test");
    watching_lead = 0;
    release_access = 1;
    reset_core();
    repeat (4) @(posedge clk);
    release_access = 0;
    model_rows = 0;
    settle();
    check_status("after the tall frame");
  endtask

  task automatic run_frames();
    interp_scene scene;
    int phases [$];
    ready_mode = 1;
    ready_per_mille = 900;
    axi_arready_per_mille = 800;

    tall_frame();

    // Narrower, then three stripes' worth of odd block counts
    scene = plain_scene(256, 48);
    phases.push_back(17);
    set_up(scene, phases, 1);
    run_frame("256 by 48");
    scene = occluded_scene(384, 32, 12);
    phases[0] = 255;
    set_up(scene, phases, 0);
    run_frame("384 by 32");
    check_status("after geometry changes");
  endtask

  // ============================================================================================
  // REGIONS: EVERY REGION OF A CACHE HELD, AND REGIONS FREED OUT OF ORDER
  // ============================================================================================

  localparam int REGION_WIDTH = 256;
  localparam int REGION_HEIGHT = 48;
  localparam int REGION_VECTORS = 48;
  localparam int REGION_VECTOR_X = 256;     // quarter pixels
  localparam int REGION_VECTOR_Y = 64;
  localparam int REGION_PHASE = 24;

  // Pairs of consecutive blocks of one stripe whose keys in one cache are more than its regions, so that the
  // younger waits for a region with every region held
  function automatic int crowded_pairs(frame_setup f, int s, output int most);
    frame_config_t cfg;
    interp_block previous;
    int count;
    cfg = f.stripe_config(s, f.phase);
    previous = null;
    count = 0;
    most = 0;
    for (int by = 0; by < cfg.rows; by++)
      for (int bx = cfg.x0 / 16; bx < cfg.x0 / 16 + cfg.cols; bx++) begin
        interp_block block;
        block = new(f.scene, cfg, bx, by);
        if (previous != null)
          for (int cache = 0; cache < 2; cache++) begin
            int keys [$];
            foreach (previous.keys[cache][n]) interp_block::add_key(keys, previous.keys[cache][n]);
            foreach (block.keys[cache][n]) interp_block::add_key(keys, block.keys[cache][n]);
            if (keys.size() > most) most = keys.size();
            if (keys.size() > CACHE_REGIONS) count++;
          end
        previous = block;
      end
    return count;
  endfunction

  task automatic run_regions();
    crowded_scene scene;
    int phases [$];
    int unsigned scene_seed;
    int vectors, width, height, phase, vector_x, vector_y;
    if (!$value$plusargs("scene=%d", scene_seed)) scene_seed = random32();
    if (!$value$plusargs("vectors=%d", vectors)) vectors = REGION_VECTORS;
    if (!$value$plusargs("width=%d", width)) width = REGION_WIDTH;
    if (!$value$plusargs("height=%d", height)) height = REGION_HEIGHT;
    if (!$value$plusargs("phase=%d", phase)) phase = REGION_PHASE;
    if (!$value$plusargs("vector_x=%d", vector_x)) vector_x = REGION_VECTOR_X;
    if (!$value$plusargs("vector_y=%d", vector_y)) vector_y = REGION_VECTOR_Y;
    ready_mode = 1;
    ready_per_mille = 800;
    scene = new(width, height, scene_seed, vectors, vector_x, vector_y);
    phases.push_back(phase);
    set_up(scene, phases);
    run_frame("every region held");
    for (int s = 0; s < 4; s++) begin
      int pairs, most;
      pairs = crowded_pairs(last_frame, s, most);
      $display("regions: stripe %0d has %0d pairs of blocks with more keys in one cache than it has regions, at most %0d keys",
               s, pairs, most);
      if (pairs == 0) fail($sformatf("bench: no two blocks of stripe %0d need more regions than a cache holds", s));
    end
    $display("regions: scene %0d, %0d occluded pixels of %0d, %0d AXI beats", scene_seed, frame_occluded, frame_pixels,
             axi_beats);
    check_status("after every region held");
  endtask

  // ============================================================================================
  // ONEFREE: A KEY WAITS UNTIL A RETIRING BLOCK FREES A SINGLE REGION
  // ============================================================================================

  localparam int ONEFREE_WIDTH = 256;
  localparam int ONEFREE_HEIGHT = 48;
  localparam int ONEFREE_LAYOUTS = 6;
  localparam int ONEFREE_BLOCKS = 10;
  localparam int ONEFREE_GAP = 32;          // cycles, against the read latency of 120

  // Stripe 1's second block row, which is inconsistent, and its neighbours: block column and row, offset in
  // tile columns, bottom rather than top, low error. In each layout the oldest of three blocks in a row
  // holds exactly one key that the two younger blocks do not share.
  localparam int ONEFREE_LAYOUT [ONEFREE_LAYOUTS][ONEFREE_BLOCKS][5] = '{
    '{'{3, 1, -6, 1, 1}, '{4, 1, -3, 1, 1}, '{4, 2, 4, 1, 0}, '{5, 1, -3, 0, 1}, '{5, 2, -5, 1, 1}, '{6, 1, 8, 1, 1}, '{6, 2, 7, 0, 1}, '{7, 1, 1, 0, 1}, '{7, 2, 9, 0, 1}, '{8, 1, -5, 0, 1}},
    '{'{3, 1, 12, 1, 1}, '{4, 1, 6, 1, 1}, '{4, 2, 12, 0, 0}, '{5, 1, -5, 1, 1}, '{5, 2, 5, 0, 1}, '{6, 1, -5, 0, 1}, '{6, 2, -1, 0, 1}, '{7, 1, 3, 1, 1}, '{7, 2, -2, 1, 1}, '{8, 1, 7, 0, 1}},
    '{'{3, 1, -1, 0, 1}, '{4, 1, -5, 1, 1}, '{4, 2, 1, 0, 0}, '{5, 1, 4, 0, 1}, '{5, 2, 4, 1, 1}, '{6, 1, -3, 0, 1}, '{6, 2, -2, 1, 1}, '{7, 1, 1, 1, 1}, '{7, 2, 0, 1, 0}, '{8, 1, 5, 1, 1}},
    '{'{3, 1, 2, 1, 0}, '{4, 1, 5, 0, 0}, '{4, 2, -2, 1, 0}, '{5, 1, -1, 0, 1}, '{5, 2, 8, 0, 1}, '{6, 1, 0, 1, 1}, '{6, 2, 5, 1, 1}, '{7, 1, 7, 0, 1}, '{7, 2, -5, 1, 1}, '{8, 1, -4, 0, 1}},
    '{'{3, 1, -5, 1, 1}, '{4, 1, -6, 1, 1}, '{4, 2, -2, 0, 1}, '{5, 1, -6, 1, 1}, '{5, 2, 12, 0, 1}, '{6, 1, 5, 1, 1}, '{6, 2, -3, 0, 1}, '{7, 1, 6, 0, 1}, '{7, 2, -5, 1, 1}, '{8, 1, 2, 1, 1}},
    '{'{3, 1, -6, 0, 0}, '{4, 1, 10, 1, 0}, '{4, 2, 10, 0, 0}, '{5, 1, -6, 1, 1}, '{5, 2, 6, 0, 1}, '{6, 1, 7, 1, 1}, '{6, 2, -4, 1, 1}, '{7, 1, 4, 0, 1}, '{7, 2, -6, 0, 1}, '{8, 1, -3, 0, 1}}
  };

  // Blocks of one stripe, by their place in its block order, that reach a key that neither they nor the two
  // blocks before them hold, with the cache's 14 regions held, where the oldest of the three holds exactly
  // one region that the two younger blocks do not, so that its retirement frees that region alone
  function automatic void single_frees(frame_setup f, int s, ref int waiting [$]);
    frame_config_t cfg;
    interp_block order [$];
    cfg = f.stripe_config(s, f.phase);
    for (int by = 0; by < cfg.rows; by++)
      for (int bx = cfg.x0 / 16; bx < cfg.x0 / 16 + cfg.cols; bx++) begin
        interp_block block;
        block = new(f.scene, cfg, bx, by);
        order.push_back(block);
      end
    waiting.delete();
    for (int n = 2; n < order.size(); n++) begin
      int held [$];
      foreach (order[n - 2].keys[CACHE_CUR][k]) interp_block::add_key(held, order[n - 2].keys[CACHE_CUR][k]);
      foreach (order[n - 1].keys[CACHE_CUR][k]) interp_block::add_key(held, order[n - 1].keys[CACHE_CUR][k]);
      foreach (order[n].keys[CACHE_CUR][k]) begin
        int key;
        key = order[n].keys[CACHE_CUR][k];
        if (held.size() == CACHE_REGIONS && !interp_block::has_key(held, key)) begin
          int younger [$], alone;
          foreach (order[n - 1].keys[CACHE_CUR][m]) interp_block::add_key(younger, order[n - 1].keys[CACHE_CUR][m]);
          for (int m = 0; m < k; m++) interp_block::add_key(younger, order[n].keys[CACHE_CUR][m]);
          alone = 0;
          foreach (order[n - 2].keys[CACHE_CUR][m])
            if (!interp_block::has_key(younger, order[n - 2].keys[CACHE_CUR][m])) alone++;
          if (alone == 1) waiting.push_back(n);
          break;
        end
        interp_block::add_key(held, key);
      end
    end
  endfunction

  task automatic run_onefree();
    int first, last, phases [$];
    if ($value$plusargs("layout=%d", first)) last = first;
    else begin
      first = 0;
      last = ONEFREE_LAYOUTS - 1;
    end
    phases.push_back(0);
    for (int n = first; n <= last; n++) begin
      placed_scene scene;
      int waiting [$];
      scene = new(ONEFREE_WIDTH, ONEFREE_HEIGHT, random32());
      for (int b = 0; b < ONEFREE_BLOCKS; b++)
        scene.place(ONEFREE_LAYOUT[n][b][0], ONEFREE_LAYOUT[n][b][1], ONEFREE_LAYOUT[n][b][2],
                    ONEFREE_LAYOUT[n][b][3] != 0, ONEFREE_LAYOUT[n][b][4] != 0,
                    ONEFREE_LAYOUT[n][b][1] == 1 && ONEFREE_LAYOUT[n][b][0] >= 4 && ONEFREE_LAYOUT[n][b][0] <= 7);
      set_up(scene, phases);
      block_gaps[1].delete();
      run_frame($sformatf("one free region, layout %0d", n));
      single_frees(last_frame, 1, waiting);
      $display("onefree: layout %0d, stripe 1 blocks %p wait for a single free region, gaps before its blocks %p",
               n, waiting, block_gaps[1]);
      if (waiting.size() == 0) fail($sformatf("bench: layout %0d never leaves stripe 1 a single free region", n));
      foreach (waiting[w])
        if (waiting[w] < block_gaps[1].size() && block_gaps[1][waiting[w]] > ONEFREE_GAP)
          fail($sformatf("pix1: block %0d of layout %0d starts %0d cycles after the block before it", waiting[w], n,
                         block_gaps[1][waiting[w]]));
      check_status($sformatf("after layout %0d", n));
    end
  endtask

  // ============================================================================================
  // OVERRUN: SYNC WHILE BUSY, THE PHASE INDEX ADVANCES
  // ============================================================================================

  task automatic run_overrun();
    interp_scene pair_a, pair_b, pair_c;
    placement_t place_a, place_b, place_c;
    int phases [$];
    logic [31:0] status;

    // A host with the sequence {0, 128} and a new frame pair before every second sync
    pair_a = plain_scene(64, 16);
    pair_b = plain_scene(64, 16);
    pair_c = plain_scene(64, 16);
    place_a = place_scene(pair_a);
    place_b = same_geometry(place_scene(pair_b), place_a);
    place_c = same_geometry(place_scene(pair_c), place_a);
    phases = '{0, 128};
    write_placement(place_a);
    write_sequence(phases);
    apply(1);
    run_frame("pair A at 0");
    write_bases(place_b);
    frame_sync_event();                              // pair A at 128

    // The next pair is applied while the frame runs, and its sync comes while still busy
    repeat (20) @(posedge clk);
    frame_sync_event();                              // ignored, the index still advances
    // The status snapshot crosses to the ring a few ring cycles after it is taken.
    repeat (8) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[1] !== 1'b1) fail($sformatf("overrun: STATUS.busy reads %b during a frame", status[1]));
    apply(0);
    if (!frame_expected) fail("bench: frame ended before the overrun apply");
    wait_frame_done();
    check_status("after the overrun");
    run_frame("pair B at 128");
    write_bases(place_c);
    apply(0);
    run_frame("pair C at 0");
    run_frame("pair C at 128");
    check_status("after pair C");

    // Two syncs ignored in a row with three phases
    phases = '{30, 60, 90};
    write_bases(place_a);
    write_sequence(phases);
    apply(1);
    frame_sync_event();
    repeat (20) @(posedge clk);
    frame_sync_event();
    repeat (20) @(posedge clk);
    frame_sync_event();
    wait_frame_done();
    for (int n = 0; n < 3; n++) run_frame("after two overruns");
    check_status("after two overruns");

    // SEQ_LEN 0 is taken as 1 and above 8 as 8: syncs while busy walk the index cheaply
    phases = '{11, 22, 33, 44, 55, 66, 77, 88};
    write_sequence(phases);
    ring_write(REG_SEQ_LEN, 32'd12);
    apply(1);
    frame_sync_event();
    for (int n = 0; n < 6; n++) begin
      repeat (12) @(posedge clk);
      frame_sync_event();
    end
    wait_frame_done();
    run_frame("index 7 of a sequence of twelve");
    run_frame("index 0 of a sequence of twelve");
    ring_write(REG_SEQ_LEN, 32'd0);
    apply(1);
    run_frame("sequence of zero");
    frame_sync_event();
    repeat (12) @(posedge clk);
    frame_sync_event();
    wait_frame_done();
    run_frame("sequence of zero again");
    check_status("after sequence lengths");
    check_ring_registers("after sequence lengths");

    // An apply that clears enable is taken at the next sync, which then starts no frame and keeps the index
    write_sequence('{5, 15, 25});
    apply(1);
    run_frame("5 before disabling");
    run_frame("15 before disabling");
    ring_write(REG_CONTROL, CONTROL_APPLY);
    repeat (3) @(posedge ring_clk);
    expect_no_frame("disabling apply");
    check_status("disabled");
    expect_no_frame("disabled");
    apply(0);
    run_frame("25 after enabling again");
    check_status("enabled again");
  endtask

  // ============================================================================================
  // RING: REGISTERS, FORWARDING, APPLY WHILE PENDING, RESTART
  // ============================================================================================

  task automatic run_ring();
    interp_scene scene_a, scene_b;
    placement_t place_b;
    int phases [$];
    logic [31:0] value;

    ring_gap_per_mille = 300;

    // Defaults after reset
    check_ring_registers("defaults");
    for (int address = 0; address < 4 * REGISTER_WORDS; address += 4)
      if (!register_writable(address)) expect_register(address, register_constant(address), "defaults");

    // Every register written and read back, reserved bits set
    for (int round = 0; round < 2; round++)
      for (int address = 0; address < 4 * REGISTER_WORDS; address += 4) begin
        logic [31:0] data;
        data = random32() & ~register_unset(address) & ~CONTROL_APPLY;
        ring_write(address, data);
      end
    check_ring_registers("written");
    for (int address = 0; address < 4 * REGISTER_WORDS; address += 4)
      if (!register_writable(address)) expect_register(address, register_constant(address), "read-only after writes");

    // Absent addresses read 0 and take no write
    for (int n = 0; n < 6; n++) begin
      int address;
      address = 4 * random_range(REGISTER_WORDS, 63);
      ring_write(address, random32());
      expect_register(address, 32'h0, "absent address");
    end
    check_ring_registers("after absent writes");

    // Packets for other nodes pass with the hop count decremented, operations 0 and 3 untouched
    for (int n = 0; n < 16; n++) begin
      int operation, hop;
      logic [31:0] data;
      operation = random_below(4);
      hop = (n < 4) ? 0 : random_range(1, 63);
      if (hop == 0) operation = (n % 2) ? 3 : 0;
      data = random32();
      ring_packet(operation, hop, 4 * random_below(REGISTER_WORDS), data, value);
      if (value !== data) fail($sformatf("ring: data %h of a passing packet forwarded as %h", data, value));
    end
    check_ring_registers("after passing packets");

    // Back to back without gaps
    ring_gap_per_mille = 0;
    for (int n = 0; n < 4; n++) ring_write(REG_FG_DIST, 32'(random_range(0, 4095)));
    check_ring_registers("back to back");

    // Configuration for frames
    for (int address = 0; address < 4 * REGISTER_WORDS; address += 4)
      if (register_writable(address) && address != REG_CONTROL) ring_write(address, register_default(address));
    ring_write(REG_CONTROL, 32'h0);
    scene_a = plain_scene(64, 32);
    scene_b = plain_scene(64, 16);
    place_b = place_scene(scene_b);
    ready_mode = 1;
    ready_per_mille = 400;
    phases = '{10, 20, 30, 40};
    set_up(scene_a, phases, 1);
    check_status("applied, not yet taken");
    run_frame("A at 10");

    // Apply while pending: the first apply is taken at the next frame, the last one at the frame after
    frame_sync_event();                              // A at 20
    write_placement(place_b);
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    ring_read(REG_STATUS, value);
    if (value[0] !== 1'b1) fail("ring: STATUS.apply_pending clear after an apply");
    write_thresholds(100, 24, 12);
    write_sequence('{50, 60});
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY | CONTROL_RESTART);
    write_sequence('{70, 80});                       // no apply, but still before the acknowledge
    if (!frame_expected) fail("bench: frame ended before the second apply");
    wait_frame_done();
    check_status("two applies pending");
    ready_mode = 0;
    run_frame("B at 30, first apply");
    check_status("second apply pending");
    run_frame("B at 70, last apply");
    check_status("last apply taken");
    run_frame("B at 80");

    // Restart returns the index to 0; an apply without it keeps the index
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY | CONTROL_RESTART);
    repeat (3) @(posedge ring_clk);
    run_frame("restart at 70");
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    repeat (3) @(posedge ring_clk);
    run_frame("no restart at 80");
    run_frame("no restart at 70");
    check_status("after restarts");
    check_ring_registers("after restarts");
  endtask

  // ============================================================================================
  // RESETS: EACH ALONE IN MID-TRAFFIC, BOTH, AND AN ACCESS IN THE FIRST CYCLE AFTER
  // ============================================================================================

  // Wait until a running frame is in full flow on every stream
  task automatic wait_traffic(input int pixels);
    longint limit;
    limit = cycle + 50000;
    while (cycle < limit && (stream_count[0] < pixels || stream_count[3] < pixels)) @(posedge clk);
    if (cycle >= limit) fail("bench: traffic never reached the reset point");
  endtask

  // A write in flight on the ring, cut by a reset after some of its flits
  task automatic start_cut_packet(input int address, input logic [31:0] data);
    ring_slot_t slot;
    for (int n = 0; n < 6; n++) begin
      slot.valid = 1;
      case (n)
        0: slot.data = 8'h40;
        1: slot.data = 8'(address);
        default: slot.data = data[8*(n-2) +: 8];
      endcase
      ring_slots.push_back(slot);
    end
  endtask

  // The reset is held at 100 ns; zero flits span its release
  task automatic ring_reset_with_access(input bit core_too);
    ring_slot_t slot;
    #0.25;
    ring_rst_n = 1'b0;
    if (core_too) rst_n = 1'b0;
    ring_slots.delete();
    model_ring_reset();
    if (core_too) begin
      model_core_reset();
      abandon_frame();
    end
    release_access = 1;
    #(70.0);
    ring_forwarded.delete();
    slot.valid = 1;
    slot.data = 8'h00;
    for (int n = 0; n < 12; n++) ring_slots.push_back(slot);
    #(30.0);
    ring_rst_n = 1'b1;
    if (core_too) rst_n = 1'b1;
    while (ring_slots.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    begin
      int forwarded;
      forwarded = ring_forwarded.size();
      if (forwarded == 0) fail("ring: no flit taken in the first ten cycles after the reset");
      for (int n = 0; n < (6 - forwarded % 6) % 6; n++) ring_slots.push_back(slot);
    end
    while (ring_slots.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    ring_forwarded.delete();
    release_access = 0;
  endtask

  // A sync that the core must ignore, and no read on the AXI port after it
  task automatic expect_no_frame(input string what);
    longint counts [4];
    for (int s = 0; s < 4; s++) counts[s] = stream_count[s];
    frame_sync_event();
    if (frame_expected) begin
      fail($sformatf("bench: %s expected no frame", what));
      return;
    end
    repeat (300) @(posedge clk);
    for (int s = 0; s < 4; s++)
      if (stream_count[s] != counts[s]) fail($sformatf("%s: pixels on stream %0d with no frame", what, s));
  endtask

  task automatic run_resets();
    interp_scene scene_a, scene_b;
    placement_t place_a, place_b;
    int phases [$];

    scene_a = plain_scene(64, 16);
    scene_b = plain_scene(64, 16);
    place_a = place_scene(scene_a);
    place_b = same_geometry(place_scene(scene_b), place_a);
    phases = '{90};
    write_placement(place_a);
    write_sequence(phases);
    apply(1);
    run_frame("first frame");

    // Core reset alone in mid-traffic: ring registers kept, core disabled
    frame_sync_event();
    wait_traffic(100);
    release_access = 1;
    reset_core();
    repeat (4) @(posedge clk);
    release_access = 0;
    settle();
    check_ring_registers("after core reset");
    check_status("after core reset");
    expect_no_frame("core reset alone");
    apply(0);
    run_frame("after core reset");

    // Ring reset alone in mid-traffic with a write in flight: the frame goes on
    frame_sync_event();
    wait_traffic(100);
    start_cut_packet(REG_PREV_BASE, 32'(place_b.prev_base));
    repeat (3) @(posedge ring_clk);
    ring_reset_with_access(0);
    wait_frame_done();
    check_ring_registers("after ring reset");
    check_status("after ring reset");
    run_frame("applied configuration kept after a ring reset");

    // Core reset while an apply is pending: it stays pending and is taken at the next frame
    write_placement(place_b);
    write_sequence('{170});
    frame_sync_event();
    apply(0);
    wait_traffic(50);
    release_access = 1;
    reset_core();
    repeat (4) @(posedge clk);
    release_access = 0;
    settle();
    check_status("pending across a core reset");
    run_frame("pending apply taken after a core reset");
    check_status("pending apply taken");

    // Ring reset while an apply is pending: dropped, the core keeps its configuration
    write_placement(place_a);
    write_sequence('{40});
    frame_sync_event();
    apply(0);
    wait_traffic(50);
    ring_reset_with_access(0);
    wait_frame_done();
    check_status("apply dropped by a ring reset");
    run_frame("configuration kept after a dropped apply");

    // Both resets together in mid-traffic
    write_placement(place_a);
    write_sequence('{60});
    apply(0);
    frame_sync_event();
    wait_traffic(100);
    start_cut_packet(REG_THRESH, 32'h0005_0020);
    repeat (2) @(posedge ring_clk);
    ring_reset_with_access(1);
    settle();
    check_ring_registers("after both resets");
    check_status("after both resets");
    expect_no_frame("both resets");
    write_placement(place_b);
    write_sequence('{220});
    apply(1);
    run_frame("after both resets");

    // Ring reset after an odd number of applies, and a core reset with none pending
    apply(0);
    run_frame("before the last ring reset");
    reset_ring();
    settle();
    check_status("ring reset after even applies");
    run_frame("configuration kept again");
    reset_core();
    settle();
    check_status("core reset with nothing pending");
    expect_no_frame("core reset with nothing pending");
  endtask

  // ============================================================================================
  // TRANSFER: RESETS IN EACH CYCLE OF A CONFIGURATION TRANSFER BETWEEN THE CLOCKS
  // ============================================================================================

  placement_t transfer_place [2];
  int         transfer_phase;
  frame_setup transfer_setups [2];

  // The two configurations differ in the forward field's base alone, which the first reads of a frame show.
  function automatic int held_configuration();
    if (!core_enabled()) return -1;
    return (shadow.fwd_base() == transfer_place[0].fwd_base) ? 0 : 1;
  endfunction

  function automatic int configuration_of(frame_setup f);
    return (f.fwd_base() == transfer_place[0].fwd_base) ? 0 : 1;
  endfunction

  task automatic load_configuration(input int n);
    ring_write(REG_FWD_BASE, 32'(transfer_place[n].fwd_base));
  endtask

  task automatic load_geometry();
    int phases [$];
    phases.push_back(transfer_phase);
    write_placement(transfer_place[0]);
    write_sequence(phases);
  endtask

  task automatic reset_of_kind(input int kind);
    case (kind)
      0: reset_core();
      1: reset_ring();
      default: reset_both();
    endcase
  endtask

  // A sync, then the first reads of the frame of whichever configuration the core holds, or none when there
  // are no options. The frame is then cut by a core reset, so the core ends disabled.
  task automatic observe_core(input frame_setup options [$], input bit may_be_none, input string what);
    frame_setup started [$];
    longint limit;
    int resolutions;
    if (options.size() == 0) begin
      shadow = null;
      expect_no_frame(what);
      return;
    end
    foreach (options[n]) started.push_back(with_phase(options[n], options[n].phase_at(0)));
    resolutions = axi_frame_resolutions;
    frame_starts(started);
    pulse_sync();
    limit = cycle + 300;
    while (axi_frame_resolutions == resolutions && cycle < limit) @(posedge clk);
    if (axi_frame_resolutions == resolutions) begin
      if (!may_be_none) fail($sformatf("%s: the sync started no frame", what));
      abandon_frame();
      shadow = null;
      return;
    end
    cut_frame(what);
  endtask

  task automatic cut_frame(input string what);
    longint limit;
    limit = cycle + 300;
    while (axi_candidates_left != 1 && cycle < limit) @(posedge clk);
    if (axi_candidates_left != 1) fail($sformatf("%s: the frame's reads do not tell its configuration", what));
    if (trace) $display("TRACE %0t: frame on configuration %0d", $realtime, configuration_of(axi_frame));
    reset_core();
    settle();
  endtask

  // kind 0 core, 1 ring, 2 both. A transfer to a disabled core runs at once after the apply; one to an
  // enabled core waits for the frame start, and its reset is timed from the sync edge instead.
  task automatic transfer_case(input int kind, input bit at_frame_start, input real offset_ns);
    int next, start_count;
    frame_setup old_setup, new_setup, options [$];
    bit may_be_none;
    string what;

    what = $sformatf("%s reset %0.1f ns after the %s", (kind == 0) ? "core" : (kind == 1) ? "ring" : "both",
                     offset_ns, at_frame_start ? "sync edge" : "apply");
    if (trace) $display("TRACE %0t: case %s", $realtime, what);

    if (ring_registers[REG_FRAME_SIZE / 4] != transfer_setups[0].get(REG_FRAME_SIZE)) load_geometry();
    if (at_frame_start && !core_enabled()) begin
      load_configuration(0);
      apply(1);
    end
    if (!at_frame_start && core_enabled()) begin
      reset_core();
      settle();
    end
    next = (held_configuration() == 0) ? 1 : 0;
    load_configuration(next);
    old_setup = core_enabled() ? shadow : null;
    new_setup = transfer_setups[next];
    may_be_none = 0;

    if (!at_frame_start) begin
      start_count = apply_count;
      fork
        ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
        begin
          wait (apply_count != start_count);
          #(offset_ns);
          reset_of_kind(kind);
        end
      join
      settle();
      // The request rises a ring cycle after the last flit; its acknowledge returns two to three later.
      case (kind)
        1: begin
          if (offset_ns > 18.0) options.push_back(new_setup);
          else if (offset_ns > 9.0) begin
            options.push_back(new_setup);
            may_be_none = 1;
          end
        end
        0: begin
          // The acknowledge is seen in the ring domain from two ring edges after it rises
          options.push_back(new_setup);
          may_be_none = offset_ns > 15.0;
          if (offset_ns > 55.0) options.delete();
        end
        default: ;
      endcase
    end else begin
      apply(0);
      repeat (4) @(posedge ring_clk);
      @(posedge clk);
      fork
        begin
          // The frames that the sync may start are known before its edge.
          repeat (29) @(posedge clk);
          @(negedge clk);
          if (kind == 1) begin
            frame_setup started [$];
            if (offset_ns < 6.0) started.push_back(with_phase(old_setup, old_setup.phase_at(0)));
            if (offset_ns > -15.0) started.push_back(with_phase(new_setup, new_setup.phase_at(0)));
            frame_starts(started);
            frame_count++;
          end else if (offset_ns > -0.5) begin
            frame_setup started [$];
            started.push_back(with_phase(new_setup, new_setup.phase_at(0)));
            frame_starts(started);
          end
          frame_sync = 1'b1;
          repeat (3) @(negedge clk);
          frame_sync = 1'b0;
        end
        begin
          // A ring reset lowers the request at the next ring edge, up to 10 ns later, and the core sees it
          // two to three of its own edges after that. A frame that starts before a core reset is cut by it.
          #(30 * period_ns + offset_ns);
          reset_of_kind(kind);
        end
      join
      settle();
      if (kind == 1) begin
        cut_frame(what);
      end else if (kind == 0) begin
        // Taken again after the reset unless its acknowledge, raised from the edge after the sync, reached
        // the ring domain first
        options.push_back(new_setup);
        may_be_none = offset_ns > 0.5;
        if (offset_ns > 55.0) options.delete();
      end
    end

    // Nothing is pending once the dust settles
    ring_pending = 0;
    ring_again = 0;
    core_request = null;
    if (!(at_frame_start && kind == 1)) observe_core(options, may_be_none, what);
    check_pending_and_count(what);
  endtask

  task automatic check_pending_and_count(input string what);
    logic [31:0] status;
    repeat (6) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[0] !== ring_pending) fail($sformatf("%s: STATUS.apply_pending %b, expected %b", what, status[0], ring_pending));
    expect_register(REG_FRAME_COUNT, 32'(saturate_count(frame_count, 32)), what);
  endtask

  task automatic run_transfer();
    interp_scene scene;
    real offsets [$];
    int start;
    bit starts [$];

    // Transfers to a disabled core, then to an enabled one; +start=N runs one of the two
    if ($value$plusargs("start=%d", start)) starts.push_back(start != 0);
    else starts = '{0, 1};
    scene = plain_scene(64, 16);
    transfer_place[0] = place_scene(scene);
    transfer_place[1] = transfer_place[0];
    transfer_place[1].fwd_base = transfer_place[0].bwd_base + 64'h8_0000;
    transfer_phase = 40;
    load_geometry();
    for (int n = 0; n < 2; n++) begin
      load_configuration(n);
      transfer_setups[n] = ring_snapshot();
      transfer_setups[n].registers[0] = CONTROL_ENABLE;
    end

    foreach (starts[s]) begin
      // Apply to a disabled core: the last flit, the staging copy and the request, the core's two synchroniser
      // flops and the take, then the acknowledge through two ring flops and the lowering of both levels
      if (!starts[s])
        offsets = '{0.5, 9.5, 11.5, 12.5, 13.5, 20.5, 30.5, 40.5, 69.5};
      // Apply to an enabled core, timed from the sync edge that lets the core take it
      else
        offsets = '{-20.0, -2.0, 0.7, 1.7, 2.7, 8.3, 18.3, 28.3, 90.3};

      // Both resets together return everything to defaults at any offset, so a few suffice.
      foreach (offsets[n])
        for (int kind = 0; kind < 3; kind++)
          if (kind < 2 || n % 3 == 1) transfer_case(kind, starts[s], offsets[n]);
    end
  endtask

  // ============================================================================================
  // RESTARTCLEAR: A TAKEN RESTART CLEARS STATUS.AXI_ERROR
  // ============================================================================================

  // A STATUS read shows the clear once its address flit is taken this many ring cycles after the edge at which
  // apply_pending falls. +bound=N reads at another distance.
  localparam int CLEAR_BOUND = 7;

  int clear_bound = CLEAR_BOUND;

  // Packets of one register each, reads (operation 2) or writes (1), whose address flits are taken at the given
  // ring edges, counted as ring_cycle counts them. Idle slots fill the gaps.
  task automatic ring_packets_at(input int operations [$], input int addresses [$], input logic [31:0] data [$],
                                 input longint address_edges [$], output logic [31:0] values [$]);
    ring_slot_t slot;
    int start;
    longint slot_edge;
    do @(negedge ring_clk); while (ring_cycle < address_edges[0] - 3);
    if (ring_cycle != address_edges[0] - 3 || ring_slots.size() != 0)
      fail($sformatf("bench: packets for ring edge %0d started late", address_edges[0]));
    start = ring_forwarded.size();

    // A slot pushed now is driven from the next edge and taken at the one after
    slot_edge = ring_cycle + 2;
    foreach (operations[p]) begin
      while (slot_edge < address_edges[p] - 1) begin
        slot.valid = 0;
        slot.data = '0;
        ring_slots.push_back(slot);
        slot_edge++;
      end
      if (slot_edge != address_edges[p] - 1) fail($sformatf("bench: packet for ring edge %0d overlaps the one before", address_edges[p]));
      for (int n = 0; n < 6; n++) begin
        slot.valid = 1;
        case (n)
          0: slot.data = {2'(operations[p]), 6'd0};
          1: slot.data = 8'(addresses[p]);
          default: slot.data = data[p][8*(n-2) +: 8];
        endcase
        ring_slots.push_back(slot);
      end
      slot_edge += 6;
    end
    while (ring_slots.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    #1;

    values.delete();
    if (ring_forwarded.size() < start + 6 * operations.size()) begin
      fail($sformatf("ring: %0d of %0d timed packets came out", (ring_forwarded.size() - start) / 6, operations.size()));
      foreach (operations[p]) values.push_back('x);
    end else begin
      foreach (operations[p]) begin
        logic [31:0] value;
        for (int n = 0; n < 4; n++) value[8*n +: 8] = ring_forwarded[start + 6*p + 2 + n];
        values.push_back(value);
      end
    end
    ring_forwarded.delete();
  endtask

  // An error response on a stray ARID, as soon as R is free
  task automatic inject_error();
    longint counted, limit;
    counted = axi_error_beats;
    @(negedge clk);
    axi_inject_errors = 1;
    limit = cycle + 50;
    while (axi_error_beats == counted && cycle < limit) @(posedge clk);
    if (axi_error_beats == counted) fail("bench: the injected error response was not taken");
  endtask

  task automatic expect_axi_error(input bit expected, input string what);
    logic [31:0] status;
    repeat (8) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[2] !== expected) fail($sformatf("%s: STATUS.axi_error %b, expected %b", what, status[2], expected));
  endtask

  // Reads of one take: apply_pending still set at the edge of its fall or clear at the edge after, then at the
  // bound apply_pending clear and axi_error as the model has it, then AXI_ERR_COUNT, which no take changes
  function automatic void check_clear(logic [31:0] values [$], bit after_fall, bit check_error, string what);
    if (values[0][0] !== !after_fall)
      fail($sformatf("%s: STATUS.apply_pending %b at the %s", what, values[0][0],
                     after_fall ? "edge after its fall" : "edge of its fall"));
    if (values[1][0] !== 1'b0)
      fail($sformatf("%s: STATUS.apply_pending still set %0d ring cycles after its fall", what, clear_bound));
    if (check_error && values[1][2] !== expected_axi_error())
      fail($sformatf("%s: STATUS.axi_error %b %0d ring cycles after apply_pending fell, expected %b", what,
                     values[1][2], clear_bound, expected_axi_error()));
    if (values[2] !== 32'(saturate_count(axi_error_beats - errors_at_reset, 32)))
      fail($sformatf("%s: AXI_ERR_COUNT %0d, expected %0d", what, values[2], axi_error_beats - errors_at_reset));
  endfunction

  // The first clk falling edge after ring edge n, with n % 6 equal to the residue. The status transfer repeats
  // every six ring cycles, so six residues place a take at every point of it.
  task automatic after_ring_edge(input int residue, output longint ring_edge);
    do @(negedge ring_clk); while ((ring_cycle + 1) % 6 != residue);
    @(posedge ring_clk);
    @(negedge clk);
    ring_edge = ring_cycle;
  endtask

  // A sync raised now, at a clk falling edge. The core takes a pending configuration at the second clk edge after
  // the first that samples frame_sync high. An error response can meet that edge (offset 0) or the one before
  // (offset -1). The model takes the configuration in the cycle before the take's edge.
  task automatic sync_with_error(input bit inject, input int offset, output realtime take_time);
    frame_sync = 1'b1;
    if (inject && offset < 0) axi_inject_errors = 1;
    @(negedge clk);
    if (inject && offset == 0) axi_inject_errors = 1;
    @(negedge clk);
    core_sync(0);
    @(posedge clk);
    take_time = $realtime;
    @(negedge clk);
    frame_sync = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // A pending restart taken at a sync while enabled, in ring cycle n. The acknowledge raised at the take's edge
  // passes two ring flops, so apply_pending falls at ring edge n + 3.
  task automatic take_at_sync(input int residue, input bit after_fall, input bit inject, input int offset,
                              input string what);
    longint sync_edge, fall;
    realtime take_time;
    logic [31:0] values [$];
    if (clear_bound - after_fall < 6) after_fall = 0;
    after_ring_edge(residue, sync_edge);
    fall = sync_edge + 3;
    fork
      sync_with_error(inject, offset, take_time);
      ring_packets_at('{2, 2, 2}, '{REG_STATUS, REG_STATUS, REG_AXI_ERR_COUNT}, '{32'h0, 32'h0, 32'h0},
                      '{fall + after_fall, fall + clear_bound, fall + clear_bound + 6}, values);
    join
    check_clear(values, after_fall, 1, what);
    if (inject && axi_error_handshake_time != take_time + offset * period_ns)
      fail($sformatf("bench: %s: the error response's R handshake at %0t, not %0d cycles from the take's edge at %0t",
                     what, axi_error_handshake_time, offset, take_time));
  endtask

  // An error response, then a restart written to a disabled core, which takes it at once. STATUS is read first,
  // once the error has crossed. With the write's last flit taken at ring edge w the request rises at w + 2, the
  // core takes it at its third clk edge after that, and the acknowledge passes two ring flops, so
  // apply_pending falls at w + 5.
  task automatic take_when_disabled(input int residue, input bit enable, input bit after_fall, input string what);
    longint first, fall;
    logic [31:0] values [$];
    if (clear_bound - after_fall < 6) after_fall = 0;
    inject_error();
    first = ring_cycle + 18;
    while ((first + 4) % 6 != residue) first++;
    fall = first + 4 + 5;
    ring_packets_at('{2, 1, 2, 2, 2}, '{REG_STATUS, REG_CONTROL, REG_STATUS, REG_STATUS, REG_AXI_ERR_COUNT},
                    '{32'h0, CONTROL_APPLY | CONTROL_RESTART | (enable ? CONTROL_ENABLE : 32'h0), 32'h0, 32'h0, 32'h0},
                    '{first - 6, first, fall + after_fall, fall + clear_bound, fall + clear_bound + 6}, values);
    if (values[0][2] !== 1'b1) fail($sformatf("%s: STATUS.axi_error %b after an error response", what, values[0][2]));
    void'(values.pop_front());
    void'(values.pop_front());
    check_clear(values, after_fall, 1, what);
  endtask

  // An error response, then a restart without enable applied and taken at a sync; STATUS is read in between
  task automatic take_without_enable(input int residue, input bit after_fall, input bit inject, input int offset,
                                     input string what);
    logic [31:0] status;
    inject_error();
    ring_write(REG_CONTROL, CONTROL_APPLY | CONTROL_RESTART);
    ring_read(REG_STATUS, status);
    if (status[2] !== 1'b1) fail($sformatf("%s: STATUS.axi_error %b after an error response", what, status[2]));
    take_at_sync(residue, after_fall, inject, offset, what);
  endtask

  // A disabled core takes an apply with enable at once
  task automatic enable_again();
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY);
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic run_restart_clear();
    interp_scene scene;
    longint counted;
    if (!$value$plusargs("bound=%d", clear_bound)) clear_bound = CLEAR_BOUND;

    // Enabled: error responses in a frame, then a restart taken at the next sync, which starts a frame
    scene = plain_scene(64, 16);
    set_up(scene, '{30, 90});
    axi_error_per_mille = 100;
    run_frame("error responses");
    axi_error_per_mille = 0;
    if (!expected_axi_error()) fail("bench: no error response was sent");
    check_status("after error responses");
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY | CONTROL_RESTART);
    frame_label = "restart taken while enabled";
    take_at_sync(0, 0, 0, 0, frame_label);
    wait_frame_done();
    expect_axi_error(0, "after the restart frame");

    // An error in a later frame with restart still in the shadows stays set, and the next frame start keeps it
    axi_error_per_mille = 100;
    counted = axi_error_beats;
    run_frame("error responses with restart still set");
    axi_error_per_mille = 0;
    if (axi_error_beats == counted) fail("bench: no error response in the later frame");
    expect_axi_error(1, "after an error with restart still set");
    run_frame("a frame start with restart still set");
    expect_axi_error(1, "after a frame start with restart still set");

    // Disabled: an apply that clears enable without restart is taken at the next sync, starts no frame and keeps
    // the bit. Restarts written to the disabled core then clear it, taken at every point of the status transfer.
    ring_write(REG_CONTROL, CONTROL_APPLY);
    repeat (3) @(posedge ring_clk);
    expect_no_frame("disabling apply");
    expect_axi_error(1, "disabled without restart");
    for (int residue = 0; residue < 6; residue++)
      take_when_disabled(residue, 0, residue % 2, $sformatf("restart taken while disabled, residue %0d", residue));

    // Recovery: enable with restart, taken by the disabled core
    take_when_disabled(3, 1, 0, "enable with restart taken while disabled");

    // Enabled, no frame: restarts that clear enable, taken at a sync at every point of the status transfer
    for (int residue = 0; residue < 6; residue++) begin
      take_without_enable(residue, residue % 2, 0, 0, $sformatf("restart without enable taken at a sync, residue %0d", residue));
      enable_again();
    end

    // An error response whose R handshake is at the take's edge reaches the bit in the cycle of the clear and
    // is kept. One a cycle earlier is cleared, which shows that the clear acts in that cycle.
    for (int offset = -1; offset <= 0; offset++) begin
      take_without_enable(2, 1, 1, offset, $sformatf("error response %0d cycles from the take's edge", offset));
      expect_axi_error(offset == 0, $sformatf("after an error response %0d cycles from the take's edge", offset));
      enable_again();
    end
    check_status("after the restarts");
  endtask
