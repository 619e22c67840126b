// Reference cache of one source frame: region tags, landing buffer and four split banks.
module reference_cache (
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

  // REGION TAGS
  input  logic [8:0]   lookup_column [2],    // tile columns of the footprint
  input  logic [11:0]  lookup_pair,          // first line pair of the footprint
  output logic [13:0]  lookup_match [2],
  input  logic         allocate,
  input  logic [3:0]   allocate_region,
  input  logic [20:0]  allocate_key,
  input  logic [8:0]   allocate_valid,       // line pairs below the frame
  output logic [13:0]  region_full,

  // TILE REQUESTS
  input  logic         region_issue,         // tiles of a region start to be requested
  input  logic [3:0]   region_issue_index,
  input  logic [3:0]   region_issue_tiles,
  input  logic         tile_request,
  output logic         request_room,

  // TILE RETURNS
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  output logic         credit
);

  localparam int REGIONS = 14;
  localparam int PAIRS = 9;
  localparam int OUTSTANDING = 32;
  localparam int READY_DELAY = 5;            // from the last beat of a tile to its valid bit

  // REGION TAGS AND TILE VALID BITS
  logic [20:0] tag [REGIONS];
  logic [REGIONS-1:0] tag_valid;
  logic [PAIRS-1:0] tile_valid [REGIONS];
  logic        tile_done;
  logic [3:0]  tile_done_region;
  logic [3:0]  tile_done_pair;

  // Both keys of a footprint share their first line pair
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      logic pair_match;
      pair_match = tag_valid[r] & (tag[r][11:0] == lookup_pair);
      for (int n = 0; n < 2; n++)
        lookup_match[n][r] = pair_match & (tag[r][20:12] == lookup_column[n]);
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_tag
    logic        tag_clock;
    logic [20:0] key;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate && allocate_region == 4'(r)),
      .scan_en   (scan_en),
      .gated_clk (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      key <= allocate_key;
    end

    assign tag[r] = key;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      tag_valid <= '0;
    end else if (allocate) begin
      tag_valid[allocate_region] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++) begin
      if (!rst_n || frame_clear)
        tile_valid[r] <= '0;
      else if (allocate && allocate_region == 4'(r))
        tile_valid[r] <= allocate_valid;
      else if (tile_done && tile_done_region == 4'(r))
        tile_valid[r][tile_done_pair] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGIONS; r++)
      region_full[r] <= &tile_valid[r];
  end

  // OUTSTANDING TILES
  logic [5:0] outstanding;
  logic       tile_arrived;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 6'(tile_request) - 6'(tile_arrived);
  end

  assign request_room = outstanding < 6'(OUTSTANDING);

  // RETURN ORDER
  // Regions whose tiles are requested, in request order; a region is listed at most once.
  logic [3:0] order_region [16];          // entries beyond 13 are never read
  logic [3:0] order_tiles [16];
  logic [3:0] order_write;
  logic [3:0] order_read;
  logic [3:0] return_pair;

  for (genvar e = 0; e < REGIONS; e++) begin : g_order
    logic       order_clock;
    logic [3:0] region;
    logic [3:0] tiles;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (region_issue && order_write == 4'(e)),
      .scan_en   (scan_en),
      .gated_clk (order_clock)
    );

    always_ff @(posedge order_clock) begin
      region <= region_issue_index;
      tiles  <= region_issue_tiles;
    end

    assign order_region[e] = region;
    assign order_tiles[e]  = tiles;
  end

  for (genvar e = REGIONS; e < 16; e++) begin : g_order_none
    assign order_region[e] = '0;
    assign order_tiles[e]  = '0;
  end

  // LANDING BUFFER
  // Two tile slots of four beats: line 0 low half, line 0 high half, line 1 low half, line 1 high half.
  logic [239:0] landing [2][4];
  logic [7:0]   landing_enable;
  logic [7:0]   landing_clock;
  logic         write_slot;
  logic [1:0]   write_beat;
  logic         oldest_slot;
  logic [1:0]   slot_second;                   // the tile's second line has started
  logic [1:0]   slot_arrived;                  // last beat received
  logic [3:0]   slot_written [2];
  logic [7:0]   slot_base [2];
  logic [3:0]   slot_region [2];
  logic [3:0]   slot_pair [2];
  logic [2:0]   slot_timer [2];
  logic [1:0]   slot_busy;
  logic [239:0] beat_pixels;

  always_comb begin
    for (int p = 0; p < 8; p++)
      beat_pixels[30*p +: 30] = beat_data[32*p +: 30];
    for (int e = 0; e < 8; e++)
      landing_enable[e] = beat_valid & (write_slot == e[2]) & (write_beat == e[1:0]);
  end

  for (genvar e = 0; e < 8; e++) begin : g_landing
    clock_gate u_gate (.clk(clk), .enable(landing_enable[e]), .scan_en(scan_en), .gated_clk(landing_clock[e]));

    logic [239:0] beat;

    always_ff @(posedge landing_clock[e]) begin
      beat <= beat_pixels;
    end

    assign landing[e / 4][e % 4] = beat;
  end

  assign tile_arrived = beat_valid & (write_beat == 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot  <= 1'b0;
      write_beat  <= '0;
      order_write <= '0;
      order_read  <= '0;
      return_pair <= '0;
    end else begin
      if (region_issue)
        order_write <= (order_write == 4'(REGIONS - 1)) ? '0 : order_write + 4'd1;
      if (beat_valid) begin
        write_beat <= write_beat + 2'd1;
        if (write_beat == 2'd3) begin
          write_slot <= ~write_slot;
          if (return_pair == order_tiles[order_read] - 4'd1) begin
            return_pair <= '0;
            order_read  <= (order_read == 4'(REGIONS - 1)) ? '0 : order_read + 4'd1;
          end else begin
            return_pair <= return_pair + 4'd1;
          end
        end
      end
    end
  end

  // Base address of a tile, 18 words per region and 2 per line pair
  always_ff @(posedge clk) begin
    if (beat_valid && write_beat == 2'd0) begin
      slot_region[write_slot] <= order_region[order_read];
      slot_pair[write_slot]   <= return_pair;
      slot_base[write_slot]   <= {order_region[order_read], 4'b0} + {3'b0, order_region[order_read], 1'b0}
                                 + {3'b0, return_pair, 1'b0};
    end
  end

  // HALF FILLS
  // The oldest waiting word whose word parity no read uses in this cycle is written.
  logic [1:0]   parity_free;
  logic [3:0]   word_waiting [2];
  logic         fill;
  logic         fill_slot;
  logic [1:0]   fill_word;
  logic [7:0]   fill_address;
  logic [119:0] fill_line [2];
  logic [1:0]   fill_parity;

  always_comb begin
    parity_free[0] = ~read_enable[0] & ~read_enable[2];
    parity_free[1] = ~read_enable[1] & ~read_enable[3];
    for (int t = 0; t < 2; t++) begin
      word_waiting[t][0] = slot_busy[t] & slot_second[t] & ~slot_written[t][0];
      word_waiting[t][1] = slot_busy[t] & slot_second[t] & ~slot_written[t][1];
      word_waiting[t][2] = slot_arrived[t] & ~slot_written[t][2];
      word_waiting[t][3] = slot_arrived[t] & ~slot_written[t][3];
    end
    fill      = 1'b0;
    fill_slot = oldest_slot;
    fill_word = '0;
    for (int n = 7; n >= 0; n--) begin
      if (word_waiting[oldest_slot ^ n[2]][n[1:0]] && parity_free[n[0]]) begin
        fill      = 1'b1;
        fill_slot = oldest_slot ^ n[2];
        fill_word = n[1:0];
      end
    end
    fill_parity  = {fill & fill_word[0], fill & ~fill_word[0]};
    fill_address = slot_base[fill_slot] + {7'b0, fill_word[1]};
    fill_line[0] = landing[fill_slot][{1'b0, fill_word[1]}][120*fill_word[0] +: 120];
    fill_line[1] = landing[fill_slot][{1'b1, fill_word[1]}][120*fill_word[0] +: 120];
  end

  // TILE SLOT STATE
  // A slot is free and its four credits go back once its last word is written. The tile's valid
  // bit waits for its own timer, which keeps readiness a fixed delay after the tile's last beat.
  logic       filled;
  logic [3:0] credits_pending;
  logic [1:0] waiting;                         // filled tiles whose timer still runs
  logic [3:0] waiting_region [2];
  logic [3:0] waiting_pair [2];
  logic [2:0] waiting_timer [2];
  logic       waiting_slot;
  logic       waiting_done;
  logic       waiting_oldest;

  always_comb begin
    filled = slot_busy[oldest_slot] & slot_arrived[oldest_slot]
             & ((slot_written[oldest_slot] | ({4{fill && fill_slot == oldest_slot}} & (4'b1 << fill_word))) == 4'hf);
    waiting_done = waiting[waiting_oldest] & (waiting_timer[waiting_oldest] == '0);
    if (waiting_done) begin
      tile_done        = 1'b1;
      tile_done_region = waiting_region[waiting_oldest];
      tile_done_pair   = waiting_pair[waiting_oldest];
    end else begin
      tile_done        = filled & (slot_timer[oldest_slot] == '0);
      tile_done_region = slot_region[oldest_slot];
      tile_done_pair   = slot_pair[oldest_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= '0;
      waiting_slot   <= 1'b0;
      waiting_oldest <= 1'b0;
    end else begin
      if (filled && slot_timer[oldest_slot] != '0) begin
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
      if (filled && slot_timer[oldest_slot] != '0 && waiting_slot == w[0]) begin
        waiting_region[w] <= slot_region[oldest_slot];
        waiting_pair[w]   <= slot_pair[oldest_slot];
        waiting_timer[w]  <= slot_timer[oldest_slot] - 3'd1;
      end else if (waiting_timer[w] != '0) begin
        waiting_timer[w] <= waiting_timer[w] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy       <= '0;
      slot_arrived    <= '0;
      slot_second     <= '0;
      oldest_slot     <= 1'b0;
      credits_pending <= '0;
      credit          <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        slot_written[t] <= '0;
        slot_timer[t]   <= '0;
      end
    end else begin
      for (int t = 0; t < 2; t++) begin
        if (beat_valid && write_slot == t[0]) begin
          slot_busy[t]  <= 1'b1;
          slot_second[t] <= write_beat[1];
        end else if (filled && oldest_slot == t[0]) begin
          slot_busy[t] <= 1'b0;
        end

        if (beat_valid && write_slot == t[0] && write_beat == 2'd0)
          slot_written[t] <= '0;
        else if (fill && fill_slot == t[0])
          slot_written[t][fill_word] <= 1'b1;

        if (beat_valid && write_slot == t[0] && write_beat == 2'd3)
          slot_arrived[t] <= 1'b1;
        else if (filled && oldest_slot == t[0])
          slot_arrived[t] <= 1'b0;

        if (beat_valid && write_slot == t[0] && write_beat == 2'd3)
          slot_timer[t] <= 3'(READY_DELAY);
        else if (slot_timer[t] != '0)
          slot_timer[t] <= slot_timer[t] - 3'd1;
      end
      if (filled)
        oldest_slot <= ~oldest_slot;
      credit          <= (credits_pending != '0);
      credits_pending <= credits_pending - 4'((credits_pending != '0)) + (filled ? 4'd4 : 4'd0);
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
      bank_write[b]   = fill_parity[b % 2];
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

  // Every read hits a valid tile of the region that its address names.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (checks_on && rst_n && read_enable[b]) begin
        automatic int region = int'(read_address[b]) / 18;
        automatic int pair = (int'(read_address[b]) % 18) / 2;
        automatic int x = int'(read_x) + ((read_x[2] == b[0]) ? 0 : 1);
        automatic int y = int'(read_y) + ((read_y[0] == b[1]) ? 0 : 1);
        assert (region < REGIONS && tag_valid[region] && tile_valid[region][pair]
                && int'(tag[region][20:12]) == x / 16 && int'(tag[region][11:0]) + pair == y / 2
                && read_address[b][0] == 1'((x / 8) % 2))
          else $error("cache read misses its region at bank %0d", b);
      end
    end
  end

  // Timers run in arrival order, so two valid bits never land in one cycle and two waiting places suffice.
  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(waiting_done && filled && slot_timer[oldest_slot] == '0))
        else $error("two tiles become valid in one cycle");
      assert (!(filled && slot_timer[oldest_slot] != '0 && waiting[waiting_slot]))
        else $error("no place for a filled tile whose timer runs");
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
