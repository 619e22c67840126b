package interp_ref_pkg;

  // FIXED SIZES AND TIMING
  localparam int CANDIDATES        = 9;
  localparam int STRIPE_CANDIDATES = 5;   // BG_CANDIDATES of the stripe
  localparam int CACHE_REGIONS     = 14;
  localparam int REGION_PAIRS      = 9;
  localparam int LANDING_DEPTH     = 8;   // LANDING_DEPTH of the stripe
  localparam int TILES_OUTSTANDING = 32;
  localparam int PIPELINE_LATENCY  = 19;
  localparam int REFETCH_DISTANCE  = 8;
  localparam int READY_VECTOR_DELAY = 64;
  localparam int READY_TILE_DELAY  = 8;
  localparam int LATENCY_BOUND     = 22;
  localparam int REFETCH_BOUND     = 10;

  localparam int CACHE_PREV = 0;
  localparam int CACHE_CUR  = 1;

  // TYPES
  typedef struct {
    int x;       // quarter pixels, -1024 .. 1023
    int y;       // quarter pixels, -512 .. 511
    int err;     // block match error, 0 .. 1023
  } vector_t;

  typedef struct {
    int width;          // frame, pixels
    int height;
    int phase;          // a, 0 .. 255
    int err_thresh;
    int cons_thresh;
    int fg_dist;
    int bg_candidates;  // BG_CANDIDATES of the stripe
    int x0;             // the stripe's first column
    int cols;           // blocks per row in the stripe
    int rows;           // block rows
  } frame_config_t;

  typedef struct {
    logic [29:0] value;
    bit occluded;
    bit covered;
    int match_error;
    int chosen;         // background candidate, -1 when vb = v or not occluded
  } pixel_result_t;

  // Candidate neighbours (k = 0 .. 7) and vector beat order on vec_
  localparam int CANDIDATE_DX [CANDIDATES] = '{-1, 1, 0, 0, -1, 1, -1, 1, 0};
  localparam int CANDIDATE_DY [CANDIDATES] = '{0, 0, -1, 1, -1, -1, 1, 1, 0};
  localparam int BEAT_DX [9] = '{0, -1, 1, 0, 0, -1, 1, -1, 1};
  localparam int BEAT_DY [9] = '{0, 0, 0, -1, 1, -1, -1, 1, 1};

  function automatic frame_config_t default_config(int width, int height, int phase);
    frame_config_t cfg;
    cfg.width = width;
    cfg.height = height;
    cfg.phase = phase;
    cfg.err_thresh = 64;
    cfg.cons_thresh = 16;
    cfg.fg_dist = 8;
    cfg.bg_candidates = STRIPE_CANDIDATES;
    cfg.x0 = 0;
    cfg.cols = width / 64;
    cfg.rows = height / 16;
    return cfg;
  endfunction

  // VECTOR ENTRIES
  function automatic int saturate(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic vector_t make_vector(int x, int y, int err);
    vector_t v;
    v.x = saturate(x, -1024, 1023);
    v.y = saturate(y, -512, 511);
    v.err = saturate(err, 0, 1023);
    return v;
  endfunction

  function automatic logic [30:0] vector_pack(vector_t v);
    logic [30:0] entry;
    entry[10:0] = 11'(v.x);
    entry[20:11] = 10'(v.y);
    entry[30:21] = 10'(v.err);
    return entry;
  endfunction

  function automatic vector_t vector_unpack(logic [30:0] entry);
    vector_t v;
    v.x = int'(signed'(entry[10:0]));
    v.y = int'(signed'(entry[20:11]));
    v.err = int'(entry[30:21]);
    return v;
  endfunction

  function automatic int abs_int(int value);
    return (value < 0) ? -value : value;
  endfunction

  // PHASE-SCALED OFFSETS, SIXTEENTHS OF A PIXEL
  function automatic int offset_prev(int phase, int v);
    int product;
    product = -(phase * v);
    return product >>> 6;
  endfunction

  function automatic int offset_cur(int phase, int v);
    int product;
    product = (256 - phase) * v;
    return product >>> 6;
  endfunction

  function automatic int cache_offset(int cache, int phase, int v);
    return (cache == CACHE_PREV) ? offset_prev(phase, v) : offset_cur(phase, v);
  endfunction

  // CLAMPED SAMPLE POSITION, SIXTEENTHS OF A PIXEL
  function automatic int sample_x(frame_config_t cfg, int px, int ox);
    return saturate(16 * px + ox, 0, 16 * (cfg.width - 1) - 1);
  endfunction

  function automatic int sample_y(frame_config_t cfg, int py, int oy);
    return saturate(16 * py + oy, 0, 16 * (cfg.height - 1) - 1);
  endfunction

  // PIXELS
  function automatic int component(logic [29:0] pixel, int c);
    return int'(pixel[10*c +: 10]);
  endfunction

  function automatic int match_error(logic [29:0] p, logic [29:0] c);
    int e;
    e = 0;
    for (int k = 0; k < 3; k++) e += abs_int(component(p, k) - component(c, k));
    return e;
  endfunction

  function automatic int consistency(vector_t v, vector_t w);
    return abs_int(v.x + w.x) + abs_int(v.y + w.y);
  endfunction

  function automatic logic [29:0] blend(logic [29:0] p, logic [29:0] c, int phase);
    logic [29:0] out;
    for (int k = 0; k < 3; k++) begin
      int value;
      value = (component(p, k) * (256 - phase) + component(c, k) * phase + 128) >> 8;
      out[10*k +: 10] = 10'(value);
    end
    return out;
  endfunction

  function automatic vector_t negate_saturating(vector_t w);
    vector_t v;
    v.x = (w.x == -1024) ? 1023 : -w.x;
    v.y = (w.y == -512) ? 511 : -w.y;
    v.err = w.err;
    return v;
  endfunction

  function automatic int candidate_cost(int err, int k, int i, int j);
    return err + abs_int(i - (16 * CANDIDATE_DX[k] + 8)) + abs_int(j - (16 * CANDIDATE_DY[k] + 8));
  endfunction

  // HASHING FOR THE GENERATOR
  function automatic int unsigned mix(int unsigned h);
    h = h ^ (h >> 16);
    h = h * 32'h7feb352d;
    h = h ^ (h >> 15);
    h = h * 32'h846ca68b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic int unsigned hash4(int unsigned seed, int a, int b, int c);
    int unsigned h;
    h = mix(seed + 32'h9e3779b9);
    h = mix(h ^ int'(a));
    h = mix(h + int'(b) * 32'h85ebca77);
    h = mix(h ^ (int'(c) * 32'hc2b2ae3d));
    return h;
  endfunction

  // Smooth value noise in 0 .. 399: lattice of 8 pixels plus a little fine grain
  function automatic int texture(int unsigned seed, int x, int y, int c);
    int gx, gy, fx, fy, v00, v10, v01, v11, coarse;
    gx = x >>> 3;
    gy = y >>> 3;
    fx = x & 7;
    fy = y & 7;
    v00 = int'(hash4(seed, gx, gy, c) % 385);
    v10 = int'(hash4(seed, gx + 1, gy, c) % 385);
    v01 = int'(hash4(seed, gx, gy + 1, c) % 385);
    v11 = int'(hash4(seed, gx + 1, gy + 1, c) % 385);
    coarse = ((v00 * (8 - fx) + v10 * fx) * (8 - fy) + (v01 * (8 - fx) + v11 * fx) * fy) / 64;
    return coarse + int'(hash4(seed ^ 32'h5bd1e995, x, y, c) & 15);
  endfunction

  // SCENE: SOURCE FRAMES AND VECTOR FIELDS
  typedef struct {
    int x0, y0, w, h;   // in the previous frame, pixels
    int dx, dy;         // displacement into the current frame, pixels
    int unsigned seed;
  } sprite_t;

  typedef struct {
    int frame;          // CACHE_PREV or CACHE_CUR
    int x0, y0, x1, y1; // inclusive, pixels
    int add;            // added to every component
  } patch_t;

  typedef struct {
    int bx0, by0, bx1, by1;  // inclusive, frame block coordinates
    int fwd_x, fwd_y;
    int bwd_dx, bwd_dy;      // bwd = -fwd + (bwd_dx, bwd_dy)
    int fwd_err, bwd_err;    // covered when fwd_err > bwd_err
  } vector_rect_t;

  class interp_scene;
    int width, height;
    int unsigned seed;
    int content_dx, content_dy;  // background motion from previous to current frame, pixels
    sprite_t sprites[$];
    patch_t patches[$];

    // Field outside the rectangles
    int background_x, background_y;  // quarter pixels
    int jitter;                      // forward jitter, +- quarter pixels
    int backward_jitter;             // backward mismatch, +- quarter pixels per component
    int err_max;
    vector_rect_t rects[$];
    bit random_field;                // random entries in every block, within the ranges below
    int random_x_low, random_x_high;
    int random_y_low, random_y_high;
    int fwd_err_low, fwd_err_high;
    int bwd_err_low, bwd_err_high;

    function new(int frame_width, int frame_height, int unsigned scene_seed);
      width = frame_width;
      height = frame_height;
      seed = scene_seed;
      content_dx = 0;
      content_dy = 0;
      background_x = 0;
      background_y = 0;
      jitter = 0;
      backward_jitter = 0;
      err_max = 255;
      random_field = 0;
      random_x_low = -1024;
      random_x_high = 1023;
      random_y_low = -512;
      random_y_high = 511;
      fwd_err_low = 0;
      fwd_err_high = 1023;
      bwd_err_low = 0;
      bwd_err_high = 1023;
    endfunction

    // Random entries with |x| and |y| under the limits and errors in the given ranges
    function void set_random_field(int x_limit, int y_limit, int fwd_low, int fwd_high, int bwd_low, int bwd_high);
      random_field = 1;
      random_x_low = -x_limit;
      random_x_high = x_limit - 1;
      random_y_low = -y_limit;
      random_y_high = y_limit - 1;
      fwd_err_low = fwd_low;
      fwd_err_high = fwd_high;
      bwd_err_low = bwd_low;
      bwd_err_high = bwd_high;
    endfunction

    function void set_content_motion(int dx, int dy);
      content_dx = dx;
      content_dy = dy;
    endfunction

    function void set_background_field(int x, int y, int forward_jitter, int mismatch, int error_max);
      background_x = x;
      background_y = y;
      jitter = forward_jitter;
      backward_jitter = mismatch;
      err_max = error_max;
    endfunction

    function void add_sprite(int x0, int y0, int w, int h, int dx, int dy, int unsigned sprite_seed);
      sprite_t s;
      s.x0 = x0;
      s.y0 = y0;
      s.w = w;
      s.h = h;
      s.dx = dx;
      s.dy = dy;
      s.seed = sprite_seed;
      sprites.push_back(s);
    endfunction

    function void add_patch(int frame, int x0, int y0, int x1, int y1, int add);
      patch_t p;
      p.frame = frame;
      p.x0 = x0;
      p.y0 = y0;
      p.x1 = x1;
      p.y1 = y1;
      p.add = add;
      patches.push_back(p);
    endfunction

    function void add_vector_rect(int bx0, int by0, int bx1, int by1, int fwd_x, int fwd_y,
                                  int bwd_dx, int bwd_dy, int fwd_err, int bwd_err);
      vector_rect_t r;
      r.bx0 = bx0;
      r.by0 = by0;
      r.bx1 = bx1;
      r.by1 = by1;
      r.fwd_x = fwd_x;
      r.fwd_y = fwd_y;
      r.bwd_dx = bwd_dx;
      r.bwd_dy = bwd_dy;
      r.fwd_err = fwd_err;
      r.bwd_err = bwd_err;
      rects.push_back(r);
    endfunction

    // Source pixel of the previous (frame 0) or current (frame 1) frame
    virtual function logic [29:0] pixel(int frame, int x, int y);
      logic [29:0] value;
      int comp [3];
      for (int c = 0; c < 3; c++) begin
        if (frame == CACHE_PREV) comp[c] = texture(seed, x, y, c);
        else comp[c] = texture(seed, x - content_dx, y - content_dy, c);
      end
      foreach (sprites[s]) begin
        int lx, ly;
        lx = x - sprites[s].x0 - ((frame == CACHE_PREV) ? 0 : sprites[s].dx);
        ly = y - sprites[s].y0 - ((frame == CACHE_PREV) ? 0 : sprites[s].dy);
        if (lx >= 0 && lx < sprites[s].w && ly >= 0 && ly < sprites[s].h)
          for (int c = 0; c < 3; c++) comp[c] = texture(sprites[s].seed, lx, ly, c);
      end
      foreach (patches[p])
        if (patches[p].frame == frame && x >= patches[p].x0 && x <= patches[p].x1 &&
            y >= patches[p].y0 && y <= patches[p].y1)
          for (int c = 0; c < 3; c++) comp[c] += patches[p].add;
      for (int c = 0; c < 3; c++) value[10*c +: 10] = 10'(saturate(comp[c], 0, 1023));
      return value;
    endfunction

    // Eight pixels of one line from x, as one 256-bit frame memory beat
    function logic [255:0] beat(int frame, int x, int y);
      logic [255:0] data;
      data = '0;
      for (int k = 0; k < 8; k++) data[32*k +: 30] = pixel(frame, x + k, y);
      return data;
    endfunction

    function int rect_index(int bx, int by);
      int found;
      found = -1;
      foreach (rects[r])
        if (bx >= rects[r].bx0 && bx <= rects[r].bx1 && by >= rects[r].by0 && by <= rects[r].by1)
          found = r;
      return found;
    endfunction

    function int random_component(int bx, int by, int salt, int low, int high);
      int unsigned h;
      int span;
      h = hash4(seed ^ 32'h27d4eb2f, bx, by, salt);
      span = high - low + 1;
      // One draw in eight is an extreme of the range
      if ((h & 7) == 0) return (((h >> 3) & 1) != 0) ? high : low;
      return low + int'((h >> 4) % span);
    endfunction

    // Forward (previous-to-current) entry of a block inside the frame
    // A rectangle overrides the random field too
    virtual function vector_t fwd(int bx, int by);
      int r;
      r = rect_index(bx, by);
      if (random_field && r < 0)
        return make_vector(random_component(bx, by, 1, random_x_low, random_x_high),
                           random_component(bx, by, 2, random_y_low, random_y_high),
                           random_component(bx, by, 3, fwd_err_low, fwd_err_high));
      if (r >= 0) return make_vector(rects[r].fwd_x, rects[r].fwd_y, rects[r].fwd_err);
      return make_vector(background_x + jitter_of(bx, by, 4, jitter), background_y + jitter_of(bx, by, 5, jitter),
                         jitter_of(bx, by, 6, err_max / 2) + err_max / 2);
    endfunction

    // Backward (current-to-previous) entry of the same block
    virtual function vector_t bwd(int bx, int by);
      int r;
      vector_t v;
      r = rect_index(bx, by);
      if (random_field && r < 0)
        return make_vector(random_component(bx, by, 7, random_x_low, random_x_high),
                           random_component(bx, by, 8, random_y_low, random_y_high),
                           random_component(bx, by, 9, bwd_err_low, bwd_err_high));
      v = fwd(bx, by);
      if (r >= 0) return make_vector(-v.x + rects[r].bwd_dx, -v.y + rects[r].bwd_dy, rects[r].bwd_err);
      return make_vector(-v.x + jitter_of(bx, by, 10, backward_jitter), -v.y + jitter_of(bx, by, 11, backward_jitter),
                         jitter_of(bx, by, 12, err_max / 2) + err_max / 2);
    endfunction

    function int jitter_of(int bx, int by, int salt, int amount);
      if (amount <= 0) return 0;
      return int'(hash4(seed ^ 32'h165667b1, bx, by, salt) % (2 * amount + 1)) - amount;
    endfunction

    // Entry of a neighbour, with the block index clamped to the frame
    function vector_t neighbour_fwd(int bx, int by, int dx, int dy);
      return fwd(saturate(bx + dx, 0, width / 16 - 1), saturate(by + dy, 0, height / 16 - 1));
    endfunction

    function vector_t neighbour_bwd(int bx, int by, int dx, int dy);
      return bwd(saturate(bx + dx, 0, width / 16 - 1), saturate(by + dy, 0, height / 16 - 1));
    endfunction

    // The nine vec_ beats of a block in port order: {bwd, fwd} of centre, W, E, N, S, NW, NE, SW, SE
    function logic [61:0] vector_beat(int bx, int by, int n);
      return {vector_pack(neighbour_bwd(bx, by, BEAT_DX[n], BEAT_DY[n])),
              vector_pack(neighbour_fwd(bx, by, BEAT_DX[n], BEAT_DY[n]))};
    endfunction
  endclass

  // BILINEAR SAMPLE AT CLAMPED POSITION (X, Y) IN SIXTEENTHS
  function automatic logic [29:0] bilinear(interp_scene scene, int frame, int xs, int ys);
    logic [29:0] q00, q10, q01, q11, out;
    int xi, yi, fx, fy;
    xi = xs >> 4;
    yi = ys >> 4;
    fx = xs & 15;
    fy = ys & 15;
    q00 = scene.pixel(frame, xi, yi);
    q10 = scene.pixel(frame, xi + 1, yi);
    q01 = scene.pixel(frame, xi, yi + 1);
    q11 = scene.pixel(frame, xi + 1, yi + 1);
    for (int c = 0; c < 3; c++) begin
      int h0, h1, s;
      h0 = component(q00, c) * (16 - fx) + component(q10, c) * fx;
      h1 = component(q01, c) * (16 - fx) + component(q11, c) * fx;
      s = (h0 * (16 - fy) + h1 * fy + 128) >> 8;
      out[10*c +: 10] = 10'(s);
    end
    return out;
  endfunction

  // Sample of one cache's frame for pixel (px, py) and vector v
  function automatic logic [29:0] frame_sample(interp_scene scene, frame_config_t cfg, int cache,
                                               int px, int py, vector_t v);
    int xs, ys;
    xs = sample_x(cfg, px, cache_offset(cache, cfg.phase, v.x));
    ys = sample_y(cfg, py, cache_offset(cache, cfg.phase, v.y));
    return bilinear(scene, cache, xs, ys);
  endfunction

  // REGION KEYS: tile column * 4096 + first line pair
  function automatic int region_key(int col, int pair0);
    return col * 4096 + pair0;
  endfunction

  function automatic int key_col(int key);
    return key / 4096;
  endfunction

  function automatic int key_pair0(int key);
    return key % 4096;
  endfunction

  function automatic int last_pair(frame_config_t cfg);
    return cfg.height / 2 - 1;
  endfunction

  // Line pairs of a region that are fetched; those below the frame count as valid
  function automatic int region_last_pair(frame_config_t cfg, int key);
    int last;
    last = key_pair0(key) + REGION_PAIRS - 1;
    return (last > last_pair(cfg)) ? last_pair(cfg) : last;
  endfunction

  // FOOTPRINTS: KEYS AND THE LINES THEY NEED
  typedef bit [17:0] line_mask_t;   // bit n is line 2*pair0 + n of a region

  typedef struct {
    int key;
    line_mask_t lines;
  } key_lines_t;

  typedef struct {
    int cache;
    int col;
    int pair;
    bit [1:0] lines;                 // rd_req_lines
  } line_request_t;

  // Footprint of block (bx, by) in one cache for vector v over lines ja to jb: one or two keys, one line mask
  function automatic void footprint_lines(frame_config_t cfg, int cache, int bx, int by, vector_t v, int ja, int jb,
                                          output int first_key, output int second_key, output line_mask_t lines);
    int ox, oy, col_first, col_last, ya, yb, pair0;
    ox = cache_offset(cache, cfg.phase, v.x);
    oy = cache_offset(cache, cfg.phase, v.y);
    col_first = (sample_x(cfg, 16 * bx, ox) >> 4) >> 4;
    col_last = ((sample_x(cfg, 16 * bx + 15, ox) >> 4) + 1) >> 4;
    ya = sample_y(cfg, 16 * by + ja, oy) >> 4;
    yb = (sample_y(cfg, 16 * by + jb, oy) >> 4) + 1;
    pair0 = ya >> 1;
    first_key = region_key(col_first, pair0);
    second_key = (col_last != col_first) ? region_key(col_last, pair0) : -1;
    lines = '0;
    for (int y = ya; y <= yb; y++) lines[y - 2 * pair0] = 1'b1;
  endfunction

  // Keys of a whole-block footprint
  function automatic void footprint_keys(frame_config_t cfg, int cache, int bx, int by, vector_t v,
                                         output int first_key, output int second_key);
    line_mask_t lines;
    footprint_lines(cfg, cache, bx, by, v, 0, 15, first_key, second_key, lines);
  endfunction

  // Footprint rectangle in source pixels, inclusive (for placing patches)
  function automatic void footprint_rect(frame_config_t cfg, int cache, int bx, int by, vector_t v,
                                         output int x_first, output int y_first, output int x_last, output int y_last);
    int ox, oy;
    ox = cache_offset(cache, cfg.phase, v.x);
    oy = cache_offset(cache, cfg.phase, v.y);
    x_first = sample_x(cfg, 16 * bx, ox) >> 4;
    x_last = (sample_x(cfg, 16 * bx + 15, ox) >> 4) + 1;
    y_first = sample_y(cfg, 16 * by, oy) >> 4;
    y_last = (sample_y(cfg, 16 * by + 15, oy) >> 4) + 1;
  endfunction

  // WINNER TEST, PER-LINE FORM
  // On a half line (i from 0 to 8 or from 8 to 15) a cost is a constant plus or minus i. Within a slope group
  // the least constant, ties to the lowest k, is cheapest over the whole half, so only the cheapest rising
  // candidate (at the left end) and the cheapest falling one (at the right end) can win there.
  function automatic void half_line_winners(int err [CANDIDATES], bit eligible [CANDIDATES], int j, int half,
                                            ref bit wins [CANDIDATES]);
    int low, high, rising, falling, rising_constant, falling_constant;
    low = (half == 0) ? 0 : 8;
    high = (half == 0) ? 8 : 15;
    rising = -1;
    falling = -1;
    rising_constant = 0;
    falling_constant = 0;
    for (int k = 0; k < CANDIDATES; k++) begin
      int cx, base;
      if (!eligible[k]) continue;
      cx = 16 * CANDIDATE_DX[k] + 8;
      base = err[k] + abs_int(j - (16 * CANDIDATE_DY[k] + 8));
      if (cx <= low) begin
        if (rising < 0 || base - cx < rising_constant) begin
          rising = k;
          rising_constant = base - cx;
        end
      end else begin
        if (falling < 0 || base + cx < falling_constant) begin
          falling = k;
          falling_constant = base + cx;
        end
      end
    end
    if (rising >= 0 && falling < 0) wins[rising] = 1;
    if (falling >= 0 && rising < 0) wins[falling] = 1;
    if (rising >= 0 && falling >= 0) begin
      int rise_low, fall_low, rise_high, fall_high;
      rise_low = rising_constant + low;
      fall_low = falling_constant - low;
      rise_high = rising_constant + high;
      fall_high = falling_constant - high;
      if (rise_low < fall_low || (rise_low == fall_low && rising < falling)) wins[rising] = 1;
      if (fall_high < rise_high || (fall_high == rise_high && falling < rising)) wins[falling] = 1;
    end
  endfunction

  // BLOCK PLAN: decision, candidates, winners, keys, lines and exclusions of one block
  // Pixel values are computed from the background choice alone (model_pixel), exactly as before the winner
  // rule. plan_error() checks that the rule changes none of them: the per-line winners equal the per-pixel
  // choice, every pixel's footprints lie in lines that the block's keys need, and where no exclusion
  // happens the choice equals that of the full plan, which fetched every eligible candidate.
  class interp_block;
    int bx, by;                          // frame block coordinates
    vector_t fwd, bwd;
    vector_t candidate [CANDIDATES];
    bit near [CANDIDATES];               // within fg_dist of fwd
    bit excluded [CANDIDATES];
    bit eligible [CANDIDATES];
    bit first_eligible [CANDIDATES];     // before any exclusion
    int field_consistency;
    bit inconsistent;
    bit covered;
    int refetch_cache;
    int excluded_count;
    int excluded_order [$];

    // Winners of the last pass and of the first, with their lines ja to jb
    bit winner [CANDIDATES];
    bit first_winner [CANDIDATES];
    int win_first [CANDIDATES];
    int win_last [CANDIDATES];
    int passes;

    // Keys in the order taken, the lines each needs, and every take that added lines
    int keys [2][$];
    line_mask_t lines [2][$];
    key_lines_t taken [2][$];

    // Full plan: every eligible candidate over the whole block
    bit full_excluded [CANDIDATES];
    bit full_eligible [CANDIDATES];
    int full_excluded_count;
    int full_keys [2][$];

    function new(interp_scene scene, frame_config_t cfg, int block_x, int block_y);
      int first_key, second_key;
      line_mask_t footprint;
      bx = block_x;
      by = block_y;
      fwd = scene.fwd(bx, by);
      bwd = scene.bwd(bx, by);
      for (int k = 0; k < 8; k++) candidate[k] = scene.neighbour_fwd(bx, by, CANDIDATE_DX[k], CANDIDATE_DY[k]);
      candidate[8] = negate_saturating(bwd);
      field_consistency = consistency(fwd, bwd);
      inconsistent = field_consistency > cfg.cons_thresh;
      covered = fwd.err > bwd.err;
      refetch_cache = covered ? CACHE_PREV : CACHE_CUR;
      excluded_count = 0;
      passes = 0;
      for (int k = 0; k < CANDIDATES; k++) begin
        near[k] = (abs_int(candidate[k].x - fwd.x) + abs_int(candidate[k].y - fwd.y)) < cfg.fg_dist;
        excluded[k] = 0;
        eligible[k] = (k < cfg.bg_candidates) && !near[k];
        first_eligible[k] = eligible[k];
        winner[k] = 0;
        first_winner[k] = 0;
        win_first[k] = -1;
        win_last[k] = -1;
      end

      // Main footprints, then the winners in the refetch cache
      for (int cache = 0; cache < 2; cache++) begin
        footprint_lines(cfg, cache, bx, by, fwd, 0, 15, first_key, second_key, footprint);
        take_key(cache, first_key, footprint);
        take_key(cache, second_key, footprint);
      end
      if (inconsistent) take_winners(cfg);
      plan_full(cfg);
    endfunction

    function int find_key(int cache, int key);
      foreach (keys[cache][n]) if (keys[cache][n] == key) return n;
      return -1;
    endfunction

    function void take_key(int cache, int key, line_mask_t needed);
      int n;
      key_lines_t take;
      if (key < 0) return;
      n = find_key(cache, key);
      take.key = key;
      if (n < 0) begin
        keys[cache].push_back(key);
        lines[cache].push_back(needed);
        take.lines = needed;
      end else begin
        take.lines = needed & ~lines[cache][n];
        lines[cache][n] |= needed;
      end
      if (take.lines != 0) taken[cache].push_back(take);
    endfunction

    // Winners over the eligible candidates, per line
    function void find_winners();
      int err [CANDIDATES];
      for (int k = 0; k < CANDIDATES; k++) begin
        err[k] = candidate[k].err;
        winner[k] = 0;
        win_first[k] = -1;
        win_last[k] = -1;
      end
      for (int j = 0; j < 16; j++) begin
        bit wins [CANDIDATES];
        for (int k = 0; k < CANDIDATES; k++) wins[k] = 0;
        half_line_winners(err, eligible, j, 0, wins);
        half_line_winners(err, eligible, j, 1, wins);
        for (int k = 0; k < CANDIDATES; k++)
          if (wins[k]) begin
            if (!winner[k]) win_first[k] = j;
            winner[k] = 1;
            win_last[k] = j;
          end
      end
    endfunction

    // Exclusion over winners: after an exclusion the winners are found again and taking starts again
    function void take_winners(frame_config_t cfg);
      bit done;
      done = 0;
      while (!done) begin
        find_winners();
        passes++;
        if (passes == 1) first_winner = winner;
        done = 1;
        for (int k = 0; k < CANDIDATES && done; k++) begin
          int first_key, second_key, fresh;
          line_mask_t footprint;
          if (!winner[k]) continue;
          footprint_lines(cfg, refetch_cache, bx, by, candidate[k], win_first[k], win_last[k], first_key,
                          second_key, footprint);
          fresh = 0;
          if (find_key(refetch_cache, first_key) < 0) fresh++;
          if (second_key >= 0 && find_key(refetch_cache, second_key) < 0) fresh++;
          if (keys[refetch_cache].size() + fresh > CACHE_REGIONS) begin
            excluded[k] = 1;
            eligible[k] = 0;
            excluded_count++;
            excluded_order.push_back(k);
            done = 0;
          end else begin
            take_key(refetch_cache, first_key, footprint);
            take_key(refetch_cache, second_key, footprint);
          end
        end
      end
    endfunction

    // The plan before the winner rule, kept to compare choices with
    function void plan_full(frame_config_t cfg);
      full_excluded_count = 0;
      for (int cache = 0; cache < 2; cache++) begin
        int first_key, second_key;
        footprint_keys(cfg, cache, bx, by, fwd, first_key, second_key);
        add_key(full_keys[cache], first_key);
        add_key(full_keys[cache], second_key);
        if (inconsistent && cache == refetch_cache)
          for (int k = 0; k < cfg.bg_candidates && k < CANDIDATES; k++) begin
            int fresh;
            full_excluded[k] = 0;
            if (near[k]) continue;
            footprint_keys(cfg, cache, bx, by, candidate[k], first_key, second_key);
            fresh = 0;
            if (!has_key(full_keys[cache], first_key)) fresh++;
            if (second_key >= 0 && !has_key(full_keys[cache], second_key)) fresh++;
            if (full_keys[cache].size() + fresh > CACHE_REGIONS) begin
              full_excluded[k] = 1;
              full_excluded_count++;
            end else begin
              add_key(full_keys[cache], first_key);
              add_key(full_keys[cache], second_key);
            end
          end
      end
      for (int k = 0; k < CANDIDATES; k++) begin
        if (!(inconsistent && k < cfg.bg_candidates)) full_excluded[k] = 0;
        full_eligible[k] = (k < cfg.bg_candidates) && !near[k] && !full_excluded[k];
      end
    endfunction

    static function bit has_key(int list [$], int key);
      foreach (list[n]) if (list[n] == key) return 1;
      return 0;
    endfunction

    static function void add_key(ref int list [$], input int key);
      if (key >= 0 && !has_key(list, key)) list.push_back(key);
    endfunction

    function int key_count(int cache);
      return keys[cache].size();
    endfunction

    function int key_at(int cache, int n);
      return keys[cache][n];
    endfunction

    function line_mask_t lines_at(int cache, int n);
      return lines[cache][n];
    endfunction

    // Least-cost candidate of pixel (i, j) among a set, ties to the lowest k; -1 when the set is empty
    function int choice_among(bit allowed [CANDIDATES], int i, int j);
      int best, best_cost;
      best = -1;
      best_cost = 0;
      for (int k = 0; k < CANDIDATES; k++) begin
        int cost;
        if (!allowed[k]) continue;
        cost = candidate_cost(candidate[k].err, k, i, j);
        if (best < 0 || cost < best_cost) begin
          best = k;
          best_cost = cost;
        end
      end
      return best;
    endfunction

    // Background candidate of pixel (i, j), -1 when none is eligible
    function int background_choice(int i, int j);
      return choice_among(eligible, i, j);
    endfunction

    // Lines of one footprint sample that no key of the block needs
    function bit sample_covered(frame_config_t cfg, int cache, int px, int py, vector_t v);
      int xi, yi;
      xi = sample_x(cfg, px, cache_offset(cache, cfg.phase, v.x)) >> 4;
      yi = sample_y(cfg, py, cache_offset(cache, cfg.phase, v.y)) >> 4;
      for (int x = xi; x <= xi + 1; x++)
        for (int y = yi; y <= yi + 1; y++) begin
          bit found;
          found = 0;
          foreach (keys[cache][n]) begin
            int line;
            line = y - 2 * key_pair0(keys[cache][n]);
            if (key_col(keys[cache][n]) == (x >> 4) && line >= 0 && line < 2 * REGION_PAIRS && lines[cache][n][line])
              found = 1;
          end
          if (!found) return 0;
        end
      return 1;
    endfunction

    // Empty when the plan keeps every pixel value; else the first fault found
    function string plan_error(frame_config_t cfg);
      bit pixel_winner [CANDIDATES];
      int pixel_first [CANDIDATES];
      int pixel_last [CANDIDATES];
      for (int k = 0; k < CANDIDATES; k++) begin
        pixel_winner[k] = 0;
        pixel_first[k] = -1;
        pixel_last[k] = -1;
      end
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++) begin
          int k, full;
          k = background_choice(i, j);
          full = choice_among(full_eligible, i, j);
          if (inconsistent && k >= 0) begin
            if (!pixel_winner[k]) pixel_first[k] = j;
            pixel_winner[k] = 1;
            pixel_last[k] = j;
          end
          if (excluded_count == 0 && full_excluded_count == 0 && k != full)
            return $sformatf("pixel (%0d, %0d) takes candidate %0d, the full plan %0d", i, j, k, full);
          for (int cache = 0; cache < 2; cache++)
            if (!sample_covered(cfg, cache, 16 * bx + i, 16 * by + j, fwd))
              return $sformatf("pixel (%0d, %0d) reads a line of cache %0d that no key needs", i, j, cache);
          if (inconsistent && k >= 0 && !sample_covered(cfg, refetch_cache, 16 * bx + i, 16 * by + j, candidate[k]))
            return $sformatf("pixel (%0d, %0d) refetches candidate %0d from a line that no key needs", i, j, k);
        end
      for (int k = 0; k < CANDIDATES; k++)
        if (pixel_winner[k] != winner[k] || pixel_first[k] != win_first[k] || pixel_last[k] != win_last[k])
          return $sformatf("candidate %0d: per-line test gives %0d over lines %0d to %0d, the pixels %0d over %0d to %0d",
                           k, winner[k], win_first[k], win_last[k], pixel_winner[k], pixel_first[k], pixel_last[k]);
      for (int cache = 0; cache < 2; cache++)
        if (keys[cache].size() > CACHE_REGIONS)
          return $sformatf("%0d keys in cache %0d", keys[cache].size(), cache);
      if (2 + 2 * cfg.bg_candidates <= CACHE_REGIONS && excluded_count != 0)
        return $sformatf("%0d exclusions at %0d candidates", excluded_count, cfg.bg_candidates);
      return "";
    endfunction

    // Pixels at which an excluded candidate won in the first pass and a candidate that won nowhere then
    // takes over (review case C3)
    function int late_winner_pixels();
      int count;
      count = 0;
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 16; i++) begin
          int earlier_choice, after;
          earlier_choice = choice_among(first_eligible, i, j);
          after = background_choice(i, j);
          if (earlier_choice >= 0 && excluded[earlier_choice] && after >= 0 && !first_winner[after]) count++;
        end
      return count;
    endfunction
  endclass

  // LINE REQUESTS OF A FRAME
  // Lines requested per key, as they would go out if no region were ever taken for another key while a
  // later block needs it: for each block and cache, the lines of each take that no earlier take requested,
  // per line pair from pair0 down.
  class line_requests;
    line_mask_t requested [2][int];

    function void take(interp_block block, ref line_request_t requests [$]);
      for (int cache = 0; cache < 2; cache++)
        foreach (block.taken[cache][n]) begin
          int key;
          line_mask_t added;
          key = block.taken[cache][n].key;
          if (!requested[cache].exists(key)) requested[cache][key] = '0;
          added = block.taken[cache][n].lines & ~requested[cache][key];
          requested[cache][key] |= added;
          for (int pair = 0; pair < REGION_PAIRS; pair++)
            if (added[2 * pair +: 2] != 2'b00) begin
              line_request_t request;
              request.cache = cache;
              request.col = key_col(key);
              request.pair = key_pair0(key) + pair;
              request.lines = added[2 * pair +: 2];
              requests.push_back(request);
            end
        end
    endfunction
  endclass

  // OUTPUT PIXEL (i, j) OF A BLOCK
  function automatic pixel_result_t model_pixel(interp_scene scene, frame_config_t cfg, interp_block block,
                                                int i, int j);
    pixel_result_t result;
    logic [29:0] p, c;
    int px, py;
    px = 16 * block.bx + i;
    py = 16 * block.by + j;
    p = frame_sample(scene, cfg, CACHE_PREV, px, py, block.fwd);
    c = frame_sample(scene, cfg, CACHE_CUR, px, py, block.fwd);
    result.match_error = match_error(p, c);
    result.occluded = block.inconsistent && result.match_error > cfg.err_thresh;
    result.covered = block.covered;
    result.chosen = -1;
    if (result.occluded) begin
      vector_t vb;
      result.chosen = block.background_choice(i, j);
      vb = (result.chosen >= 0) ? block.candidate[result.chosen] : block.fwd;
      result.value = frame_sample(scene, cfg, block.refetch_cache, px, py, vb);
    end else begin
      result.value = blend(p, c, cfg.phase);
    end
    return result;
  endfunction

  // THROUGHPUT AS THE SPECIFICATION MEASURES IT
  function automatic int pixels_per_kilocycle(longint pixels, longint first_cycle, longint last_cycle);
    if (pixels < 2 || last_cycle <= first_cycle) return 0;
    return int'((1000 * (pixels - 1)) / (last_cycle - first_cycle));
  endfunction

endpackage
