// Block footprints over winning lines, region allocation with the exclusion rule, line requests and block readiness.
module tile_prefetcher #(
  parameter int BG_CANDIDATES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_clear,
  input  logic         frame_active,

  input  logic [8:0]   first_column,           // x0 / 16
  input  logic [6:0]   block_columns,
  input  logic [8:0]   block_rows,
  input  logic [12:0]  x_limit,                // width - 2
  input  logic [12:0]  y_limit,                // height - 2
  input  logic [11:0]  last_pair,              // height / 2 - 1

  // VECTOR WINDOW
  input  logic [3:0]   inconsistent,
  input  logic [3:0]   covered,
  input  logic [9:0]   candidate_error [4][9],
  input  logic [8:0]   candidate_far [4],
  input  logic [9:0]   info_ready [4],
  input  logic [3:0]   vector_ready,

  // OFFSETS AND REGION BASES
  output logic [1:0]   offset_slot,
  output logic [3:0]   offset_vector,
  input  logic [24:0]  offset,
  output logic         region_write,
  output logic [1:0]   region_slot,
  output logic [3:0]   region_vector,
  output logic [14:0]  region_value,
  output logic [8:0]   origin_x [4],
  output logic [8:0]   origin_y [4],

  // CACHES
  output logic [8:0]   lookup_column [2],
  output logic [11:0]  lookup_pair,
  input  logic [13:0]  lookup_match [2][2],
  input  logic [17:0]  lookup_requested [2][2],
  output logic [1:0]   update,
  output logic         update_new,
  output logic [3:0]   update_region,
  output logic [20:0]  update_key,
  output logic [17:0]  update_valid,           // lines below the frame
  output logic [17:0]  update_lines,           // lines requested now
  output logic [1:0]   tile_request,
  output logic [3:0]   request_region,
  output logic [3:0]   request_index,
  output logic [1:0]   request_lines,
  input  logic [1:0]   request_room,
  input  logic [1:0]   tile_done,

  // TILE REQUEST PORT
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic         rd_req_frame,
  output logic [8:0]   rd_req_col,
  output logic [11:0]  rd_req_pair,
  output logic [1:0]   rd_req_lines,

  // BLOCKS
  input  logic         retire,
  output logic [3:0]   block_ready,
  output logic [8:0]   excluded [4],
  output logic [15:0]  excluded_count
);

  localparam int REGIONS = 14;


  logic k2_take;
  logic k3_take;
  logic look;
  logic queue_full;

  // BLOCK ORDER
  logic       block_busy;
  logic       frame_done;
  logic [1:0] block_slot;
  logic [1:0] retire_slot;
  logic [6:0] block_x;
  logic [8:0] block_y;
  logic [1:0] blocks_in_flight;
  logic       block_start;
  logic       block_finish;

  assign block_start = frame_active & ~block_busy & ~frame_done & (blocks_in_flight != 2'd3)
                       & info_ready[block_slot][9];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      block_busy       <= 1'b0;
      frame_done       <= 1'b0;
      block_slot       <= '0;
      retire_slot      <= '0;
      block_x          <= '0;
      block_y          <= '0;
      blocks_in_flight <= '0;
    end else begin
      if (block_start)
        block_busy <= 1'b1;
      else if (block_finish)
        block_busy <= 1'b0;
      if (block_finish) begin
        block_slot <= block_slot + 2'd1;
        if (block_x == block_columns - 7'd1) begin
          block_x <= '0;
          block_y <= block_y + 9'd1;
          if (block_y == block_rows - 9'd1)
            frame_done <= 1'b1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
      if (retire)
        retire_slot <= retire_slot + 2'd1;
      blocks_in_flight <= blocks_in_flight + 2'(block_start) - 2'(retire);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_origin
    logic       origin_clock;
    logic [8:0] column;
    logic [8:0] row;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (block_start && block_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (origin_clock)
    );

    always_ff @(posedge origin_clock) begin
      column <= first_column + 9'(block_x);
      row    <= block_y;
    end

    assign origin_x[s] = column;
    assign origin_y[s] = row;
  end


  // WINNER TEST
  // Runs when a block starts and again after each exclusion, over the candidates still eligible.
  logic       test_pending;
  logic       test_start;
  logic       winners_done;
  logic       winners_ready;
  logic [8:0] winners;
  logic [3:0] first_line [9];
  logic [3:0] last_line [9];
  logic       restart;

  assign test_start    = test_pending & (&info_ready[block_slot][8:0]);
  assign winners_ready = winners_done & ~test_pending;

  candidate_winners #(.BG_CANDIDATES(BG_CANDIDATES)) u_winners (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_clear (frame_clear),
    .start       (test_start),
    .eligible    (candidate_far[block_slot] & ~excluded[block_slot]),
    .error       (candidate_error[block_slot]),
    .done        (winners_done),
    .winners     (winners),
    .first_line  (first_line),
    .last_line   (last_line)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      test_pending <= 1'b0;
    else if (block_start)
      test_pending <= inconsistent[block_slot];
    else if (restart)
      test_pending <= 1'b1;
    else if (test_start)
      test_pending <= 1'b0;
  end

  // FRONT: VECTOR SELECTION
  // Steps 0 and 1 are the block's own footprints, steps 2 to 10 its candidates in the refetch cache.
  logic       front_busy;
  logic [3:0] front_step;
  logic       front_emit;
  logic       front_skip;
  logic       front_end;
  logic       k1_valid;
  logic       k1_take;
  logic [3:0] k1_step;
  logic [3:0] k1_first_line;
  logic [3:0] k1_last_line;
  logic signed [8:0] k1_x;               // integer offsets in pixels
  logic signed [7:0] k1_y;
  logic [3:0] candidate;

  logic [15:0] candidate_wins;
  logic [3:0]  candidate_first [16];
  logic [3:0]  candidate_last [16];

  always_comb begin
    candidate      = front_step - 4'd2;
    candidate_wins = 16'(winners);
    for (int k = 0; k < 16; k++) begin
      candidate_first[k] = (k < 9) ? first_line[k % 9] : '0;
      candidate_last[k]  = (k < 9) ? last_line[k % 9] : '0;
    end
    front_emit = 1'b0;
    front_skip = 1'b0;
    front_end  = 1'b0;
    if (front_busy) begin
      if (front_step < 4'd2)
        front_emit = 1'b1;
      else if (front_step > 4'd10 || int'(candidate) >= BG_CANDIDATES || !inconsistent[block_slot])
        front_end = 1'b1;
      else if (winners_ready)
        if (candidate_wins[candidate])
          front_emit = 1'b1;
        else
          front_skip = 1'b1;
    end
  end

  assign offset_slot   = block_slot;
  assign offset_vector = front_step;
  assign k1_take       = front_emit & (~k1_valid | k2_take) & ~restart;

  // An exclusion empties the front and starts it again at the first candidate.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      front_busy <= 1'b0;
      front_step <= '0;
      k1_valid   <= 1'b0;
    end else begin
      if (block_start) begin
        front_busy <= 1'b1;
        front_step <= '0;
      end else if (restart) begin
        front_busy <= 1'b1;
        front_step <= 4'd2;
      end else if (front_end) begin
        front_busy <= 1'b0;
      end else if (k1_take || front_skip) begin
        front_step <= front_step + 4'd1;
      end
      if (restart)
        k1_valid <= 1'b0;
      else if (k1_take)
        k1_valid <= 1'b1;
      else if (k2_take)
        k1_valid <= 1'b0;
    end
  end

  logic k1_clock;

  clock_gate u_k1_gate (.clk(clk), .enable(k1_take), .scan_en(scan_en), .gated_clk(k1_clock));

  always_ff @(posedge k1_clock) begin
    k1_step       <= front_step;
    k1_x          <= offset[12:4];
    k1_y          <= offset[24:17];
    k1_first_line <= (front_step < 4'd2) ? 4'd0 : candidate_first[candidate];
    k1_last_line  <= (front_step < 4'd2) ? 4'd15 : candidate_last[candidate];
  end

  // FRONT: CLAMPED FOOTPRINT CORNERS
  logic               k2_valid;
  logic [3:0]         k2_step;
  logic [8:0]         k2_first_column;
  logic [12:0]        k2_last_x;
  logic [12:0]        k2_first_y;
  logic [12:0]        k2_last_y;
  logic signed [13:0] corner_x [2];
  logic signed [13:0] corner_y [2];
  logic [12:0]        clamped_x [2];
  logic [12:0]        clamped_y [2];

  always_comb begin
    corner_x[0] = $signed({1'b0, origin_x[block_slot], 4'd0}) + 14'(k1_x);
    corner_x[1] = $signed({1'b0, origin_x[block_slot], 4'd15}) + 14'(k1_x);
    corner_y[0] = $signed({1'b0, origin_y[block_slot], k1_first_line}) + 14'(k1_y);
    corner_y[1] = $signed({1'b0, origin_y[block_slot], k1_last_line}) + 14'(k1_y);
    for (int n = 0; n < 2; n++) begin
      if (corner_x[n] < 0)
        clamped_x[n] = '0;
      else if (corner_x[n] > $signed({1'b0, x_limit}))
        clamped_x[n] = x_limit;
      else
        clamped_x[n] = corner_x[n][12:0];
      if (corner_y[n] < 0)
        clamped_y[n] = '0;
      else if (corner_y[n] > $signed({1'b0, y_limit}))
        clamped_y[n] = y_limit;
      else
        clamped_y[n] = corner_y[n][12:0];
    end
  end

  assign k2_take = k1_valid & (~k2_valid | k3_take) & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear || restart)
      k2_valid <= 1'b0;
    else if (k2_take)
      k2_valid <= 1'b1;
    else if (k3_take)
      k2_valid <= 1'b0;
  end

  logic k2_clock;

  clock_gate u_k2_gate (.clk(clk), .enable(k2_take), .scan_en(scan_en), .gated_clk(k2_clock));

  always_ff @(posedge k2_clock) begin
    k2_step         <= k1_step;
    k2_first_column <= clamped_x[0][12:4];
    k2_last_x       <= clamped_x[1];
    k2_first_y      <= clamped_y[0];
    k2_last_y       <= clamped_y[1];
  end

  // FRONT: REGION KEYS AND NEEDED LINES
  logic        k3_valid;
  logic [3:0]  k3_step;
  logic [8:0]  k3_column [2];
  logic [11:0] k3_pair;
  logic        k3_two;
  logic [3:0]  k3_tiles;
  logic [17:0] k3_needed;
  logic [8:0]  last_column;
  logic [11:0] first_pair;
  logic [12:0] pairs_left;
  logic [4:0]  needed_last;
  logic [18:0] needed_lines;

  // The footprint's last column is xi + 1 of its last pixel, and its last line yi + 1 of its last line.
  // Both lines and the region's first line lie within 17 lines, so five bits give the line's place.
  always_comb begin
    last_column  = 9'((k2_last_x + 13'd1) >> 4);
    first_pair   = k2_first_y[12:1];
    pairs_left   = {1'b0, last_pair} - {1'b0, first_pair};
    needed_last  = k2_last_y[4:0] + 5'd1 - {k2_first_y[4:1], 1'b0};
    needed_lines = ((19'd2 << needed_last) - 19'd1) & ~19'(k2_first_y[0]);
  end

  assign k3_take = k2_valid & (~k3_valid | look) & ~restart;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear || restart)
      k3_valid <= 1'b0;
    else if (k3_take)
      k3_valid <= 1'b1;
    else if (look)
      k3_valid <= 1'b0;
  end

  logic k3_clock;

  clock_gate u_k3_gate (.clk(clk), .enable(k3_take), .scan_en(scan_en), .gated_clk(k3_clock));

  always_ff @(posedge k3_clock) begin
    k3_step      <= k2_step;
    k3_column[0] <= k2_first_column;
    k3_column[1] <= last_column;
    k3_two       <= last_column != k2_first_column;
    k3_pair      <= first_pair;
    k3_tiles     <= (pairs_left > 13'd8) ? 4'd9 : 4'(pairs_left) + 4'd1;
    k3_needed    <= needed_lines[17:0];
  end

  // BACK: LOOKUP, EXCLUSION AND REGION TAKING
  typedef enum logic [1:0] {LOOK, TAKE_FIRST, TAKE_SECOND} back_state_t;

  back_state_t back_state;
  logic        back_cache;
  logic [3:0]  back_step;
  logic [20:0] back_key [2];
  logic        back_two;
  logic [3:0]  back_tiles;
  logic [17:0] back_needed;
  logic [13:0] back_match [2];
  logic [17:0] back_requested [2];
  logic [3:0]  first_region;
  logic [3:0]  key_count [2];
  logic [3:0]  holders [2][REGIONS];
  logic [13:0] block_regions;
  logic [15:0] free_regions;
  logic [3:0]  rotate [2];
  logic        key_cache;

  assign key_cache = (k3_step == 4'd0) ? 1'b0 : (k3_step == 4'd1) ? 1'b1 : ~covered[block_slot];
  assign look      = (back_state == LOOK) & k3_valid & (update == '0);

  assign lookup_column = k3_column;
  assign lookup_pair   = k3_pair;

  logic back_clock;

  clock_gate u_back_gate (.clk(clk), .enable(look), .scan_en(scan_en), .gated_clk(back_clock));

  always_ff @(posedge back_clock) begin
    back_cache        <= key_cache;
    back_step         <= k3_step;
    back_key[0]       <= {k3_column[0], k3_pair};
    back_key[1]       <= {k3_column[1], k3_pair};
    back_two          <= k3_two;
    back_tiles        <= k3_tiles;
    back_needed       <= k3_needed;
    back_match[0]     <= lookup_match[key_cache][0];
    back_match[1]     <= lookup_match[key_cache][1] & {14{k3_two}};
    back_requested[0] <= lookup_requested[key_cache][0];
    back_requested[1] <= lookup_requested[key_cache][1];
  end

  // Exclusion counts only keys that the block does not hold yet.
  logic        fresh [2];
  logic [4:0]  count_with_candidate;
  logic        exclude;
  logic        key_index;
  logic [13:0] key_match;
  logic        need_region;
  logic [3:0]  free_region;
  logic        free_found;
  logic        take;
  logic [3:0]  taken_region;
  logic        key_is_fresh;
  logic [17:0] new_lines;
  logic        push_needed;

  always_comb begin
    free_regions = '0;
    for (int r = 0; r < REGIONS; r++) begin
      block_regions[r] = holders[back_cache][r][block_slot];
      free_regions[r]  = (holders[back_cache][r] == '0) & ~back_match[0][r] & ~back_match[1][r];
    end
    fresh[0] = (back_match[0] & block_regions) == '0;
    fresh[1] = back_two & ((back_match[1] & block_regions) == '0);
    count_with_candidate = 5'(key_count[back_cache]) + 5'(fresh[0]) + 5'(fresh[1]);
    exclude = (back_state == TAKE_FIRST) & (back_step >= 4'd2) & (count_with_candidate > 5'(REGIONS));

    key_index    = (back_state == TAKE_SECOND);
    key_match    = back_match[key_index];
    key_is_fresh = (key_match & block_regions) == '0;
    need_region  = key_match == '0;

    // A new region has requested nothing, and a shared one requests only the lines it lacks.
    new_lines   = back_needed & ~back_requested[key_index];
    push_needed = need_region | (new_lines != '0);

    // Round robin from the last allocation
    free_found  = 1'b0;
    free_region = '0;
    for (int n = REGIONS - 1; n >= 0; n--) begin
      logic [4:0] r;
      r = 5'(rotate[back_cache]) + 5'(n);
      if (r >= 5'(REGIONS))
        r = r - 5'(REGIONS);
      if (free_regions[r[3:0]]) begin
        free_found  = 1'b1;
        free_region = r[3:0];
      end
    end

    taken_region = '0;
    for (int r = 0; r < REGIONS; r++)
      if (key_match[r])
        taken_region = 4'(r);
    if (need_region)
      taken_region = free_region;

    take = ((back_state == TAKE_FIRST) | (back_state == TAKE_SECOND)) & ~exclude
           & (~need_region | free_found) & (~push_needed | ~queue_full);
  end

  assign restart = exclude;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      back_state <= LOOK;
    end else begin
      case (back_state)
        LOOK:        if (look) back_state <= TAKE_FIRST;
        TAKE_FIRST:  if (exclude || (take && !back_two)) back_state <= LOOK;
                     else if (take) back_state <= TAKE_SECOND;
        default:     if (take) back_state <= LOOK;        // TAKE_SECOND
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (take && back_state == TAKE_FIRST)
      first_region <= taken_region;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      for (int c = 0; c < 2; c++) begin
        rotate[c] <= '0;
        for (int r = 0; r < REGIONS; r++)
          holders[c][r] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++)
        for (int r = 0; r < REGIONS; r++)
          if (retire)
            holders[c][r][retire_slot] <= 1'b0;
      if (take) begin
        holders[back_cache][taken_region][block_slot] <= 1'b1;
        if (need_region)
          rotate[back_cache] <= (free_region == 4'(REGIONS - 1)) ? '0 : free_region + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      key_count[0] <= '0;
      key_count[1] <= '0;
    end else if (take && key_is_fresh) begin
      key_count[back_cache] <= key_count[back_cache] + 4'd1;
    end
  end

  // Region updates: a new tag with the lines below the frame, or more lines of a held tag, and a
  // request queue entry. The caches write them one cycle later, and the next lookup waits for it.
  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      update <= '0;
    else
      update <= {back_cache, ~back_cache} & {2{take & push_needed}};
  end

  logic update_clock;

  clock_gate u_update_gate (.clk(clk), .enable(take && push_needed), .scan_en(scan_en), .gated_clk(update_clock));

  always_ff @(posedge update_clock) begin
    update_new    <= need_region;
    update_region <= taken_region;
    update_key    <= back_key[key_index];
    update_valid  <= ~((18'd1 << {back_tiles, 1'b0}) - 18'd1);
    update_lines  <= new_lines;
  end

  // Region bases of the vector, written one cycle after its last key is taken.
  // A pixel's word address is 18 * region + 2 * (line pair - first pair) + word bit, so half the
  // base, 9 * region - first pair, is kept in 7 bits.
  logic [6:0] base [2];
  logic       vector_done;

  always_comb begin
    vector_done = take & ((back_state == TAKE_SECOND) | ~back_two);
    base[0]     = {first_region, 3'd0} + {3'd0, first_region} - back_key[0][6:0];
    base[1]     = {taken_region, 3'd0} + {3'd0, taken_region} - back_key[0][6:0];
    if (back_state == TAKE_FIRST)
      base[0] = base[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      region_write <= 1'b0;
    else
      region_write <= vector_done;
  end

  logic region_clock;

  clock_gate u_region_gate (.clk(clk), .enable(vector_done), .scan_en(scan_en), .gated_clk(region_clock));

  always_ff @(posedge region_clock) begin
    region_slot   <= block_slot;
    region_vector <= back_step;
    region_value  <= {back_key[0][12], base[1], base[0]};
  end

  // Exclusions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++)
        excluded[s] <= '0;
    end else if (block_start) begin
      excluded[block_slot] <= '0;
    end else if (exclude) begin
      excluded[block_slot][back_step - 4'd2] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      excluded_count <= '0;
    else if (exclude && excluded_count != 16'hffff)
      excluded_count <= excluded_count + 16'd1;
  end

  // The block is complete once the front has ended and the back has taken its last vector.
  assign block_finish = block_busy & ~front_busy & ~front_emit & ~k1_valid & ~k2_valid & ~k3_valid
                        & (back_state == LOOK) & (update == '0);

  // REQUEST QUEUE
  localparam int QUEUE_DEPTH = 4;

  logic [43:0] queue [QUEUE_DEPTH];              // {cache, region, column, first pair, lines}
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // A take that pushes counts against the queue before its entry lands there
  assign queue_full = (queue_count + 3'(update != '0)) >= 3'(QUEUE_DEPTH);
  assign queue_push = update != '0;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic        entry_clock;
    logic [43:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write == 2'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {update[1], update_region, update_key, update_lines};
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  // TILE REQUESTS
  // One request per line pair that holds a line to fetch, from the first pair down.
  logic        current_cache;
  logic [3:0]  current_region;
  logic [8:0]  current_column;
  logic [11:0] current_pair;
  logic [17:0] current_lines;
  logic        request_load;
  logic [3:0]  next_index;
  logic [1:0]  next_lines;

  always_comb begin
    next_index = '0;
    for (int p = 8; p >= 0; p--)
      if (current_lines[2*p +: 2] != '0)
        next_index = 4'(p);
    next_lines = current_lines[2*next_index +: 2];
  end

  assign queue_pop    = (current_lines == '0) & (queue_count != '0);
  // A request loads only while the port register is empty, so rd_req_ready reaches no other logic.
  assign request_load = (current_lines != '0) & request_room[current_cache] & ~rd_req_valid;

  always_comb begin
    tile_request                = '0;
    tile_request[current_cache] = request_load;
    request_region              = current_region;
    request_index               = next_index;
    request_lines               = next_lines;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      current_lines <= '0;
      rd_req_valid  <= 1'b0;
    end else begin
      if (queue_pop)
        current_lines <= queue[queue_read][17:0];
      else if (request_load)
        current_lines[2*next_index +: 2] <= '0;
      rd_req_valid <= request_load | (rd_req_valid & ~rd_req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      current_cache  <= queue[queue_read][43];
      current_region <= queue[queue_read][42:39];
      current_column <= queue[queue_read][38:30];
      current_pair   <= queue[queue_read][29:18];
    end
  end

  logic request_clock;

  clock_gate u_request_gate (.clk(clk), .enable(request_load), .scan_en(scan_en), .gated_clk(request_clock));

  always_ff @(posedge request_clock) begin
    rd_req_frame <= current_cache;
    rd_req_col   <= current_column;
    rd_req_pair  <= current_pair + 12'(next_index);
    rd_req_lines <= next_lines;
  end

  // BLOCK READINESS
  // Tiles become valid in request order in each cache, so a block is ready in a cache once as many
  // tiles are valid as had been requested when its last key was taken. The count includes older
  // blocks' tiles, which are valid before those blocks are issued.
  logic [7:0] tiles_requested [2];
  logic [7:0] tiles_valid [2];
  logic [7:0] tiles_needed [4][2];
  logic [1:0] tiles_ok [4];
  logic [3:0] block_done;
  logic [3:0] entry_tiles;

  always_comb begin
    entry_tiles = '0;
    for (int p = 0; p < 9; p++)
      entry_tiles = entry_tiles + 4'(update_lines[2*p +: 2] != '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      for (int c = 0; c < 2; c++) begin
        tiles_requested[c] <= '0;
        tiles_valid[c]     <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (update[c])
          tiles_requested[c] <= tiles_requested[c] + 8'(entry_tiles);
        if (tile_done[c])
          tiles_valid[c] <= tiles_valid[c] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      if (block_finish && block_slot == 2'(s))
        tiles_needed[s] <= tiles_requested;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      block_done  <= '0;
      block_ready <= '0;
      for (int s = 0; s < 4; s++)
        tiles_ok[s] <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (retire && retire_slot == 2'(s)) begin
          block_done[s]  <= 1'b0;
          block_ready[s] <= 1'b0;
          tiles_ok[s]    <= '0;
        end else begin
          if (block_finish && block_slot == 2'(s))
            block_done[s] <= 1'b1;
          for (int c = 0; c < 2; c++) begin
            if (block_finish && block_slot == 2'(s) && tiles_valid[c] == tiles_requested[c])
              tiles_ok[s][c] <= 1'b1;
            if (block_done[s] && tiles_valid[c] == tiles_needed[s][c])
              tiles_ok[s][c] <= 1'b1;
          end
          if (tiles_ok[s] == 2'b11 && vector_ready[s])
            block_ready[s] <= 1'b1;
        end
      end
    end
  end

endmodule
