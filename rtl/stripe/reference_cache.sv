// Reference cache of one source frame: region tags, landing buffer and four split banks.
module reference_cache #(
  parameter int LANDING_DEPTH = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_clear,

  // BANK READS AT E2
  input  logic         read_valid,
  input  logic [3:0]   read_enable,          // bank {line parity, word parity}
  input  logic [7:0]   read_address [4],
  input  logic [3:0]   read_select,          // xi[2:0], yi[0]
  input  logic [7:0]   read_fraction,        // fy, fx
  input  logic [12:0]  read_x,               // clamped footprint origin, checked only
  input  logic [12:0]  read_y,

  // FOOTPRINT AT E4, REGISTERED AT THE END OF E3
  output logic         footprint_valid,
  output logic [29:0]  footprint [4],        // (xi, yi), (xi+1, yi), (xi, yi+1), (xi+1, yi+1)
  output logic [7:0]   footprint_fraction,

  // REGION TAGS AND LINES
  input  logic [8:0]   lookup_column [2],    // tile columns of the footprint
  input  logic [11:0]  lookup_pair,          // first line pair of the footprint
  output logic [13:0]  lookup_match [2],
  output logic [17:0]  lookup_requested [2],
  input  logic         update,
  input  logic         update_new,           // a new tag, otherwise more lines of a held one
  input  logic [3:0]   update_region,
  input  logic [20:0]  update_key,
  input  logic [17:0]  update_valid,         // lines below the frame
  input  logic [17:0]  update_lines,

  // TILE REQUESTS
  input  logic         tile_request,
  input  logic [3:0]   request_region,
  input  logic [3:0]   request_index,        // line pair within the region
  input  logic [1:0]   request_lines,
  output logic         request_room,

  // TILE RETURNS
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         credit,
  output logic         tile_done
);

  localparam int REGIONS = 14;
  localparam int LINES = 18;
  localparam int OUTSTANDING = 32;
  localparam int READY_DELAY = 5;            // from the last beat of a tile to its valid bits
  localparam int PLACE_BITS = $clog2(LANDING_DEPTH);
  localparam int TILES = LANDING_DEPTH / 2;  // one-line tiles of two beats fill every place
  localparam int TILE_BITS = $clog2(TILES);
  localparam int CREDIT_BITS = $clog2(LANDING_DEPTH + 1);

  // REGION TAGS, REQUESTED LINES AND VALID LINES
  logic [20:0]        tag [REGIONS];
  logic [REGIONS-1:0] tag_valid;
  logic [LINES-1:0]   line_requested [REGIONS];
  logic [LINES-1:0]   line_valid [REGIONS];
  logic [3:0]         done_region;
  logic [3:0]         done_index;
  logic [1:0]         done_lines;

  // Both keys of a footprint share their first line pair
  always_comb begin
    for (int n = 0; n < 2; n++)
      lookup_requested[n] = '0;
    for (int r = 0; r < REGIONS; r++) begin
      logic pair_match;
      pair_match = tag_valid[r] & (tag[r][11:0] == lookup_pair);
      for (int n = 0; n < 2; n++) begin
        lookup_match[n][r] = pair_match & (tag[r][20:12] == lookup_column[n]);
        lookup_requested[n] = lookup_requested[n] | (line_requested[r] & {LINES{lookup_match[n][r]}});
      end
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_tag
    logic        tag_clock;
    logic [20:0] key;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (update && update_new && update_region == 4'(r)),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      key <= update_key;
    end

    assign tag[r] = key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      tag_valid <= '0;
    end else if (update && update_new) begin
      tag_valid[update_region] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (!rst_n || frame_clear) begin
        line_requested[r] <= '0;
        line_valid[r]     <= '0;
      end else begin
        if (update && update_region == 4'(r))
          line_requested[r] <= (update_new ? update_valid : line_requested[r]) | update_lines;
        if (update && update_new && update_region == 4'(r))
          line_valid[r] <= update_valid;
        else if (tile_done && done_region == 4'(r))
          line_valid[r] <= line_valid[r] | (LINES'(done_lines) << {done_index, 1'b0});
      end
    end
  end

  // OUTSTANDING TILES
  // Requested tiles in request order, which is the order of their beats.
  logic [5:0]  outstanding;
  logic        tile_arrived;
  logic [9:0]  request_entry [OUTSTANDING];   // {region, line pair, lines}
  logic [4:0]  request_write;
  logic [4:0]  arrive_read;
  logic [9:0]  arriving;
  logic [1:0]  arrive_beat;
  logic        arriving_two;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 6'(tile_request) - 6'(tile_arrived);
  end

  assign request_room = outstanding < 6'(OUTSTANDING);

  for (genvar e = 0; e < OUTSTANDING; e++) begin : g_request
    logic       entry_clock;
    logic [9:0] entry;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (tile_request && request_write == 5'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= {request_region, request_index, request_lines};
    end

    assign request_entry[e] = entry;
  end

  assign arriving     = request_entry[arrive_read];
  assign arriving_two = arriving[1:0] == 2'b11;
  assign tile_arrived = beat_valid & (arrive_beat == (arriving_two ? 2'd3 : 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_write <= '0;
      arrive_read   <= '0;
      arrive_beat   <= '0;
    end else begin
      if (tile_request)
        request_write <= request_write + 5'd1;
      if (tile_arrived) begin
        arrive_read <= arrive_read + 5'd1;
        arrive_beat <= '0;
      end else if (beat_valid) begin
        arrive_beat <= arrive_beat + 2'd1;
      end
    end
  end

  // LANDING BUFFER
  // Beat places in a ring. A tile takes two places for one line or four for two, line by line.
  logic [239:0]          landing [LANDING_DEPTH];
  logic [PLACE_BITS-1:0] place_write;
  logic [239:0]          beat_pixels;

  always_comb begin
    for (int p = 0; p < 8; p++)
      beat_pixels[30*p +: 30] = beat_data[32*p +: 30];
  end

  for (genvar e = 0; e < LANDING_DEPTH; e++) begin : g_landing
    logic         place_clock;
    logic [239:0] beat;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && place_write == PLACE_BITS'(e)),
      .scan_en   (scan_en),
      .gated_clk (place_clock)
    );

    always_ff @(posedge place_clock) begin
      beat <= beat_pixels;
    end

    assign landing[e] = beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      place_write <= '0;
    else if (beat_valid)
      place_write <= place_write + PLACE_BITS'(1);
  end

  // TILES IN THE BUFFER
  // A record per landed tile, oldest first, made at its first beat.
  logic [3:0]            tile_region [TILES];
  logic [3:0]            tile_index [TILES];
  logic [1:0]            tile_lines [TILES];
  logic [7:0]            tile_base [TILES];
  logic [PLACE_BITS-1:0] tile_place [TILES];
  logic [2:0]            tile_beats [TILES];
  logic [3:0]            tile_written [TILES];
  logic [2:0]            tile_timer [TILES];
  logic [TILES-1:0]      tile_busy;
  logic [TILE_BITS-1:0]  tile_new;
  logic [TILE_BITS-1:0]  tile_oldest;
  logic [TILE_BITS-1:0]  tile_arriving;

  // HALF FILLS
  // The oldest waiting word whose word parity no read uses in this cycle is written.
  logic [1:0]            parity_free;
  logic [3:0]            word_waiting [TILES];
  logic                  fill;
  logic [TILE_BITS-1:0]  fill_tile;
  logic [1:0]            fill_word;
  logic [1:0]            fill_lines;
  logic [7:0]            fill_address;
  logic [PLACE_BITS-1:0] fill_place [2];
  logic [119:0]          fill_line [2];
  logic [1:0]            fill_parity;

  always_comb begin
    parity_free[0] = ~read_enable[0] & ~read_enable[2];
    parity_free[1] = ~read_enable[1] & ~read_enable[3];
    for (int t = 0; t < TILES; t++) begin
      logic two;
      two = tile_lines[t] == 2'b11;
      for (int w = 0; w < 4; w++)
        word_waiting[t][w] = tile_busy[t] & ~tile_written[t][w]
                             & (tile_beats[t] > 3'((two ? 2 : 0) + w / 2));
    end
    fill      = 1'b0;
    fill_tile = tile_oldest;
    fill_word = '0;
    for (int n = 4 * TILES - 1; n >= 0; n--) begin
      logic [TILE_BITS-1:0] t;
      t = tile_oldest + TILE_BITS'(n / 4);
      if (word_waiting[t][n % 4] && parity_free[n % 2]) begin
        fill      = 1'b1;
        fill_tile = t;
        fill_word = 2'(n % 4);
      end
    end
    fill_lines    = tile_lines[fill_tile];
    fill_parity   = {fill & fill_word[0], fill & ~fill_word[0]};
    fill_address  = tile_base[fill_tile] + {7'b0, fill_word[1]};
    fill_place[0] = tile_place[fill_tile] + PLACE_BITS'(fill_word[1]);
    fill_place[1] = tile_place[fill_tile] + PLACE_BITS'(fill_word[1]) + ((fill_lines == 2'b11) ? PLACE_BITS'(2) : '0);
    fill_line[0]  = landing[fill_place[0]][120*fill_word[0] +: 120];
    fill_line[1]  = landing[fill_place[1]][120*fill_word[0] +: 120];
  end

  // TILE STATE
  // A tile's places are free and its credits go back once its last word is written. Its valid bits
  // wait for its own timer, which keeps readiness a fixed delay after the tile's last beat.
  logic                   filled;
  logic [CREDIT_BITS-1:0] credits_pending;
  logic [1:0]             waiting;                         // filled tiles whose timer still runs
  logic [3:0]             waiting_region [2];
  logic [3:0]             waiting_index [2];
  logic [1:0]             waiting_lines [2];
  logic [2:0]             waiting_timer [2];
  logic                   waiting_slot;
  logic                   waiting_done;
  logic                   waiting_oldest;
  logic [2:0]             oldest_beats;

  always_comb begin
    oldest_beats = (tile_lines[tile_oldest] == 2'b11) ? 3'd4 : 3'd2;
    filled = tile_busy[tile_oldest] & (tile_beats[tile_oldest] == oldest_beats)
             & ((tile_written[tile_oldest] | ({4{fill && fill_tile == tile_oldest}} & (4'b1 << fill_word))) == 4'hf);
    waiting_done = waiting[waiting_oldest] & (waiting_timer[waiting_oldest] == '0);
    if (waiting_done) begin
      tile_done   = 1'b1;
      done_region = waiting_region[waiting_oldest];
      done_index  = waiting_index[waiting_oldest];
      done_lines  = waiting_lines[waiting_oldest];
    end else begin
      tile_done   = filled & (tile_timer[tile_oldest] == '0);
      done_region = tile_region[tile_oldest];
      done_index  = tile_index[tile_oldest];
      done_lines  = tile_lines[tile_oldest];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= '0;
      waiting_slot   <= 1'b0;
      waiting_oldest <= 1'b0;
    end else begin
      if (filled && tile_timer[tile_oldest] != '0) begin
        waiting[waiting_slot] <= 1'b1;
        waiting_slot          <= ~waiting_slot;
      end
      if (waiting_done) begin
        waiting[waiting_oldest] <= 1'b0;
        waiting_oldest          <= ~waiting_oldest;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (filled && tile_timer[tile_oldest] != '0 && waiting_slot == w[0]) begin
        waiting_region[w] <= tile_region[tile_oldest];
        waiting_index[w]  <= tile_index[tile_oldest];
        waiting_lines[w]  <= tile_lines[tile_oldest];
        waiting_timer[w]  <= tile_timer[tile_oldest] - 3'd1;
      end else if (waiting_timer[w] != '0) begin
        waiting_timer[w] <= waiting_timer[w] - 3'd1;
      end
    end
  end

  // Base address of a tile, 18 words per region and 2 per line pair
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic record_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_valid && arrive_beat == '0 && tile_new == TILE_BITS'(t)),
      .scan_en   (scan_en),
      .gated_clk (record_clock)
    );

    logic [3:0]            region;
    logic [3:0]            index;
    logic [1:0]            lines;
    logic [7:0]            base;
    logic [PLACE_BITS-1:0] place;

    always_ff @(posedge record_clock) begin
      region <= arriving[9:6];
      index  <= arriving[5:2];
      lines  <= arriving[1:0];
      base   <= {arriving[9:6], 4'b0} + {3'b0, arriving[9:6], 1'b0} + {3'b0, arriving[5:2], 1'b0};
      place  <= place_write;
    end

    assign tile_region[t] = region;
    assign tile_index[t]  = index;
    assign tile_lines[t]  = lines;
    assign tile_base[t]   = base;
    assign tile_place[t]  = place;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_busy       <= '0;
      tile_new        <= '0;
      tile_oldest     <= '0;
      tile_arriving   <= '0;
      credits_pending <= '0;
      credit          <= 1'b0;
      for (int t = 0; t < TILES; t++) begin
        tile_beats[t]   <= '0;
        tile_written[t] <= '0;
        tile_timer[t]   <= '0;
      end
    end else begin
      if (beat_valid && arrive_beat == '0) begin
        tile_new      <= tile_new + TILE_BITS'(1);
        tile_arriving <= tile_new;
      end
      if (filled)
        tile_oldest <= tile_oldest + TILE_BITS'(1);

      for (int t = 0; t < TILES; t++) begin
        if (beat_valid && arrive_beat == '0 && tile_new == TILE_BITS'(t)) begin
          tile_busy[t]    <= 1'b1;
          tile_beats[t]   <= 3'd1;
          tile_written[t] <= '0;
        end else begin
          if (filled && tile_oldest == TILE_BITS'(t))
            tile_busy[t] <= 1'b0;
          if (beat_valid && arrive_beat != '0 && tile_arriving == TILE_BITS'(t))
            tile_beats[t] <= tile_beats[t] + 3'd1;
          if (fill && fill_tile == TILE_BITS'(t))
            tile_written[t][fill_word] <= 1'b1;
        end

        if (tile_arrived && tile_arriving == TILE_BITS'(t))
          tile_timer[t] <= 3'(READY_DELAY);
        else if (tile_timer[t] != '0)
          tile_timer[t] <= tile_timer[t] - 3'd1;
      end

      credit          <= (credits_pending != '0);
      credits_pending <= credits_pending - CREDIT_BITS'((credits_pending != '0))
                         + (filled ? CREDIT_BITS'(oldest_beats) : '0);
    end
  end

  // BANK PORTS
  logic [3:0]  bank_write;
  logic [3:0]  bank_enable;
  logic [7:0]  bank_address [4];
  logic [63:0] bank_data [4][2];
  logic [63:0] bank_read [4][2];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b]   = fill_parity[b % 2] & fill_lines[b / 2];
      bank_enable[b]  = read_enable[b] | bank_write[b];
      bank_address[b] = read_enable[b] ? read_address[b] : fill_address;
      bank_data[b][0] = {4'b0, fill_line[b / 2][59:0]};
      bank_data[b][1] = {4'b0, fill_line[b / 2][119:60]};
    end
  end

  sram_256x64 u_bank_l0_w0_lo (.clk(clk), .ce(bank_enable[0]), .we(bank_write[0]), .addr(bank_address[0]), .wdata(bank_data[0][0]), .rdata(bank_read[0][0]));
  sram_256x64 u_bank_l0_w0_hi (.clk(clk), .ce(bank_enable[0]), .we(bank_write[0]), .addr(bank_address[0]), .wdata(bank_data[0][1]), .rdata(bank_read[0][1]));
  sram_256x64 u_bank_l0_w1_lo (.clk(clk), .ce(bank_enable[1]), .we(bank_write[1]), .addr(bank_address[1]), .wdata(bank_data[1][0]), .rdata(bank_read[1][0]));
  sram_256x64 u_bank_l0_w1_hi (.clk(clk), .ce(bank_enable[1]), .we(bank_write[1]), .addr(bank_address[1]), .wdata(bank_data[1][1]), .rdata(bank_read[1][1]));
  sram_256x64 u_bank_l1_w0_lo (.clk(clk), .ce(bank_enable[2]), .we(bank_write[2]), .addr(bank_address[2]), .wdata(bank_data[2][0]), .rdata(bank_read[2][0]));
  sram_256x64 u_bank_l1_w0_hi (.clk(clk), .ce(bank_enable[2]), .we(bank_write[2]), .addr(bank_address[2]), .wdata(bank_data[2][1]), .rdata(bank_read[2][1]));
  sram_256x64 u_bank_l1_w1_lo (.clk(clk), .ce(bank_enable[3]), .we(bank_write[3]), .addr(bank_address[3]), .wdata(bank_data[3][0]), .rdata(bank_read[3][0]));
  sram_256x64 u_bank_l1_w1_hi (.clk(clk), .ce(bank_enable[3]), .we(bank_write[3]), .addr(bank_address[3]), .wdata(bank_data[3][1]), .rdata(bank_read[3][1]));

  // FOOTPRINT SELECT AND READ REGISTERS AT E3
  // The four pixels are picked straight from the macro outputs and registered.
  logic         e3_valid;
  logic         select_clock;
  logic         read_clock;
  logic [3:0]   e3_select;
  logic [7:0]   e3_fraction;
  logic [119:0] bank_word [4];
  logic [2:0]   column;
  logic         line_odd;
  logic [29:0]  left [2];
  logic [29:0]  right [2];
  logic [1:0]   line_bank [2];
  logic [1:0]   right_slot;

  clock_gate u_select_gate (.clk(clk), .enable(read_valid), .scan_en(scan_en), .gated_clk(select_clock));

  always_ff @(posedge select_clock) begin
    e3_select   <= read_select;
    e3_fraction <= read_fraction;
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      bank_word[b] = {bank_read[b][1][59:0], bank_read[b][0][59:0]};
    column     = e3_select[3:1];
    line_odd   = e3_select[0];
    right_slot = column[1:0] + 2'd1;
    for (int r = 0; r < 2; r++) begin
      line_bank[r] = {line_odd ^ r[0], 1'b0};
      left[r]      = bank_word[line_bank[r] | {1'b0, column[2]}][30*column[1:0] +: 30];
      right[r]     = bank_word[line_bank[r] | {1'b0, column[2] ^ (column[1:0] == 2'd3)}][30*right_slot +: 30];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_valid        <= 1'b0;
      footprint_valid <= 1'b0;
    end else begin
      e3_valid        <= read_valid;
      footprint_valid <= e3_valid;
    end
  end

  clock_gate u_read_gate (.clk(clk), .enable(e3_valid), .scan_en(scan_en), .gated_clk(read_clock));

  always_ff @(posedge read_clock) begin
    footprint[0]       <= left[0];
    footprint[1]       <= right[0];
    footprint[2]       <= left[1];
    footprint[3]       <= right[1];
    footprint_fraction <= e3_fraction;
  end

  // CHECKS
`ifndef SYNTHESIS
  // The checks start with the first reset, since the state before it is arbitrary.
  bit checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  // Every read, first fetch or refetch, hits a valid line of the region that its address names.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (checks_on && rst_n && read_enable[b]) begin
        automatic int region = int'(read_address[b]) / 18;
        automatic int pair = (int'(read_address[b]) % 18) / 2;
        automatic int x = int'(read_x) + ((read_x[2] == b[0]) ? 0 : 1);
        automatic int y = int'(read_y) + ((read_y[0] == b[1]) ? 0 : 1);
        assert (region < REGIONS && tag_valid[region] && line_valid[region][2 * pair + b / 2]
                && int'(tag[region][20:12]) == x / 16 && int'(tag[region][11:0]) + pair == y / 2
                && read_address[b][0] == 1'((x / 8) % 2))
          else $error("cache read misses a valid line of its region at bank %0d", b);
      end
    end
  end

  // Timers run in arrival order, so two tiles never become valid in one cycle and two waiting places suffice.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(waiting_done && filled && tile_timer[tile_oldest] == '0))
        else $error("two tiles become valid in one cycle");
      assert (!(filled && tile_timer[tile_oldest] != '0 && waiting[waiting_slot]))
        else $error("no place for a filled tile whose timer runs");
    end
  end

  // A beat never lands in a place or a record that a tile still holds.
  int places_held;
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      places_held <= 0;
    end else begin
      places_held <= places_held + int'(beat_valid) - (filled ? int'(oldest_beats) : 0);
      if (checks_on) begin
        assert (!beat_valid || places_held < LANDING_DEPTH)
          else $error("beat without a free landing place");
        assert (!(beat_valid && arrive_beat == '0 && tile_busy[tile_new]))
          else $error("tile record reused while its tile is in the buffer");
        assert (!tile_request || request_lines != '0)
          else $error("tile request with no line");
      end
    end
  end

  // A fill never meets a read on one bank.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n)
      assert ((bank_write & read_enable) == '0)
        else $error("fill meets a read");
  end
`endif

endmodule
