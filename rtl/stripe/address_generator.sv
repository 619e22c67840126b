// Phase-scaled offsets per block, and sample positions and bank addresses per pixel.
module address_generator (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [7:0]   phase,
  input  logic [12:0]  x_limit,                // width - 2
  input  logic [12:0]  y_limit,                // height - 2

  // SHARED MULTIPLIER REQUESTS
  // Vector 0 to 8 is a candidate in the refetch cache, 9 the block's own vector in both caches.
  input  logic         multiply,
  input  logic [1:0]   multiply_slot,
  input  logic [3:0]   multiply_vector,
  input  logic         multiply_cache,         // refetch cache of a candidate
  input  logic [10:0]  multiply_x,
  input  logic [9:0]   multiply_y,

  // PREFETCHER ACCESS
  // Vector 0 and 1 are the block's own footprints in the previous and current cache, 2 to 10 candidates.
  input  logic [1:0]   offset_slot,
  input  logic [3:0]   offset_vector,
  output logic [24:0]  offset,                 // {y offset, x offset} in sixteenths
  input  logic         region_write,
  input  logic [1:0]   region_slot,
  input  logic [3:0]   region_vector,
  input  logic [14:0]  region_value,           // {column bit, half bases of second and first column}
  input  logic [8:0]   origin_x [4],           // block origin in units of 16 pixels
  input  logic [8:0]   origin_y [4],

  // FIRST FETCH AT E0
  input  logic         issue,
  input  logic [1:0]   issue_slot,
  input  logic [7:0]   issue_position,         // {j, i}

  // REFETCH
  input  logic         e7_valid,
  input  logic [1:0]   e7_slot,
  input  logic         e7_covered,
  input  logic [3:0]   e7_candidate,
  input  logic         e7_found,
  input  logic         e8_refetch,             // occluded position at E8
  input  logic         e8_covered,
  input  logic [1:0]   e8_slot,
  input  logic [7:0]   e8_position,

  // BANK READS AT E2, PER CACHE
  output logic         read_valid [2],
  output logic [3:0]   read_enable [2],
  output logic [7:0]   read_address [2][4],
  output logic [3:0]   read_select [2],
  output logic [7:0]   read_fraction [2],
  output logic [12:0]  read_x [2],
  output logic [12:0]  read_y [2]
);

  // OFFSET AND REGION STORES
  logic [24:0] own_offset [4][2];
  logic [24:0] candidate_offset [4][9];
  logic [14:0] own_region [4][2];
  logic [14:0] candidate_region [4][9];

  // MULTIPLIER: HALF PRODUCTS
  logic               m1_valid;
  logic [1:0]         m1_slot;
  logic [3:0]         m1_vector;
  logic               m1_cache;
  logic signed [10:0] m1_x;
  logic signed [9:0]  m1_y;
  logic signed [14:0] m1_x_low;
  logic signed [14:0] m1_x_high;
  logic signed [13:0] m1_y_low;
  logic signed [13:0] m1_y_high;
  logic               m1_clock;

  clock_gate u_m1_gate (.clk(clk), .enable(multiply), .scan_en(scan_en), .gated_clk(m1_clock));

  always_ff @(posedge m1_clock) begin
    m1_slot   <= multiply_slot;
    m1_vector <= multiply_vector;
    m1_cache  <= multiply_cache;
    m1_x      <= multiply_x;
    m1_y      <= multiply_y;
    m1_x_low  <= 15'($signed({1'b0, phase[3:0]}) * $signed(multiply_x));
    m1_x_high <= 15'($signed({1'b0, phase[7:4]}) * $signed(multiply_x));
    m1_y_low  <= 14'($signed({1'b0, phase[3:0]}) * $signed(multiply_y));
    m1_y_high <= 14'($signed({1'b0, phase[7:4]}) * $signed(multiply_y));
  end

  // MULTIPLIER: PRODUCTS
  logic               m2_valid;
  logic [1:0]         m2_slot;
  logic [3:0]         m2_vector;
  logic               m2_cache;
  logic signed [10:0] m2_x;
  logic signed [9:0]  m2_y;
  logic signed [18:0] m2_x_product;
  logic signed [17:0] m2_y_product;
  logic               m2_clock;

  clock_gate u_m2_gate (.clk(clk), .enable(m1_valid), .scan_en(scan_en), .gated_clk(m2_clock));

  always_ff @(posedge m2_clock) begin
    m2_slot      <= m1_slot;
    m2_vector    <= m1_vector;
    m2_cache     <= m1_cache;
    m2_x         <= m1_x;
    m2_y         <= m1_y;
    m2_x_product <= 19'(m1_x_low) + (19'(m1_x_high) <<< 4);
    m2_y_product <= 18'(m1_y_low) + (18'(m1_y_high) <<< 4);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m1_valid <= multiply;
      m2_valid <= m1_valid;
    end
  end

  // MULTIPLIER: OFFSETS
  // off_prev = -(a*v) >>> 6 and off_cur = (256*v - a*v) >>> 6, in sixteenths
  logic signed [20:0] prev_x_full;
  logic signed [20:0] cur_x_full;
  logic signed [19:0] prev_y_full;
  logic signed [19:0] cur_y_full;
  logic [24:0]        prev_offset;
  logic [24:0]        cur_offset;

  always_comb begin
    prev_x_full = -21'(m2_x_product);
    cur_x_full  = (21'(m2_x) <<< 8) - 21'(m2_x_product);
    prev_y_full = -20'(m2_y_product);
    cur_y_full  = (20'(m2_y) <<< 8) - 20'(m2_y_product);
    prev_offset = {prev_y_full[17:6], prev_x_full[18:6]};
    cur_offset  = {cur_y_full[17:6], cur_x_full[18:6]};
  end

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic own_clock;
    logic own_region_clock [2];

    clock_gate u_own_gate (
      .clk       (clk),
      .enable    (m2_valid && m2_slot == 2'(s) && m2_vector == 4'd9),
      .scan_en   (scan_en),
      .gated_clk (own_clock)
    );

    logic [24:0] own_prev;
    logic [24:0] own_cur;

    always_ff @(posedge own_clock) begin
      own_prev <= prev_offset;
      own_cur  <= cur_offset;
    end

    assign own_offset[s][0] = own_prev;
    assign own_offset[s][1] = own_cur;

    for (genvar c = 0; c < 2; c++) begin : g_own
      clock_gate u_gate (
        .clk       (clk),
        .enable    (region_write && region_slot == 2'(s) && region_vector == 4'(c)),
        .scan_en   (scan_en),
        .gated_clk (own_region_clock[c])
      );

      logic [14:0] value;

      always_ff @(posedge own_region_clock[c]) begin
        value <= region_value;
      end

      assign own_region[s][c] = value;
    end

    for (genvar k = 0; k < 9; k++) begin : g_candidate
      logic offset_clock;
      logic region_clock;

      clock_gate u_offset_gate (
        .clk       (clk),
        .enable    (m2_valid && m2_slot == 2'(s) && m2_vector == 4'(k)),
        .scan_en   (scan_en),
        .gated_clk (offset_clock)
      );

      logic [24:0] offset_value;
      logic [14:0] region_base;

      always_ff @(posedge offset_clock) begin
        offset_value <= m2_cache ? cur_offset : prev_offset;
      end

      assign candidate_offset[s][k] = offset_value;

      clock_gate u_region_gate (
        .clk       (clk),
        .enable    (region_write && region_slot == 2'(s) && region_vector == 4'(k + 2)),
        .scan_en   (scan_en),
        .gated_clk (region_clock)
      );

      always_ff @(posedge region_clock) begin
        region_base <= region_value;
      end

      assign candidate_region[s][k] = region_base;
    end
  end

  // Candidate indexes stop at 8, so bit 3 alone selects candidate 8
  logic [3:0] offset_candidate;

  always_comb begin
    offset_candidate = offset_vector - 4'd2;
    if (offset_vector < 4'd2)
      offset = own_offset[offset_slot][offset_vector[0]];
    else if (offset_candidate[3])
      offset = candidate_offset[offset_slot][8];
    else
      offset = candidate_offset[offset_slot][{1'b0, offset_candidate[2:0]}];
  end

  // REFETCH CHOICE AT E7
  // The background vector's offsets and regions in the refetch cache, or the block's own if none is eligible.
  logic        e8_clock;
  logic [24:0] e8_offset;
  logic [14:0] e8_region;

  clock_gate u_e8_gate (.clk(clk), .enable(e7_valid), .scan_en(scan_en), .gated_clk(e8_clock));

  always_ff @(posedge e8_clock) begin
    if (e7_found && e7_candidate[3]) begin
      e8_offset <= candidate_offset[e7_slot][8];
      e8_region <= candidate_region[e7_slot][8];
    end else if (e7_found) begin
      e8_offset <= candidate_offset[e7_slot][{1'b0, e7_candidate[2:0]}];
      e8_region <= candidate_region[e7_slot][{1'b0, e7_candidate[2:0]}];
    end else begin
      e8_offset <= own_offset[e7_slot][~e7_covered];
      e8_region <= own_region[e7_slot][~e7_covered];
    end
  end

  // POSITION UNITS, ONE PER CACHE
  // The first fetch enters at E0 and the refetch at E8; the sequencer keeps them out of one cycle.
  logic [12:0] issue_x;
  logic [12:0] issue_y;
  logic [12:0] refetch_x;
  logic [12:0] refetch_y;

  always_comb begin
    issue_x   = {origin_x[issue_slot], issue_position[3:0]};
    issue_y   = {origin_y[issue_slot], issue_position[7:4]};
    refetch_x = {origin_x[e8_slot], e8_position[3:0]};
    refetch_y = {origin_y[e8_slot], e8_position[7:4]};
  end

  for (genvar c = 0; c < 2; c++) begin : g_cache
    logic               refetch;
    logic               load;
    logic [24:0]        source_offset;
    logic [14:0]        source_region;
    logic [12:0]        source_x;
    logic [12:0]        source_y;

    // Unclamped integer position and fraction, per cache (E0 or E8)
    logic               a_valid;
    logic               a_clock;
    logic signed [13:0] a_x;
    logic signed [13:0] a_y;
    logic [3:0]         a_fx;
    logic [3:0]         a_fy;
    logic [14:0]        a_region;

    assign refetch = e8_refetch & (e8_covered == (c == 0));
    assign load    = issue | refetch;

    always_comb begin
      if (refetch) begin
        source_offset = e8_offset;
        source_region = e8_region;
        source_x      = refetch_x;
        source_y      = refetch_y;
      end else begin
        source_offset = own_offset[issue_slot][c];
        source_region = own_region[issue_slot][c];
        source_x      = issue_x;
        source_y      = issue_y;
      end
    end

    clock_gate u_a_gate (.clk(clk), .enable(load), .scan_en(scan_en), .gated_clk(a_clock));

    always_ff @(posedge a_clock) begin
      a_x      <= $signed({1'b0, source_x}) + 14'($signed(source_offset[12:4]));
      a_y      <= $signed({1'b0, source_y}) + 14'($signed(source_offset[24:17]));
      a_fx     <= source_offset[3:0];
      a_fy     <= source_offset[16:13];
      a_region <= source_region;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        a_valid <= 1'b0;
      else
        a_valid <= load;
    end

`ifndef SYNTHESIS
    // The checks start with the first reset, since the state before it is arbitrary.
    bit checks_on = 1'b0;
    always_ff @(posedge clk) begin
      if (!rst_n)
        checks_on <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (checks_on && rst_n)
        assert (!(issue && refetch))
          else $error("first fetch and refetch meet at cache %0d", c);
    end
`endif

    // Clamp, bank and word selects (E1 or E9)
    logic [12:0] xi;
    logic [12:0] yi;
    logic [3:0]  fx;
    logic [3:0]  fy;
    logic [1:0]  b_enable;                 // per word parity
    logic [6:0]  b_base [2];               // per word parity
    logic [1:0]  b_word;                   // per word parity
    logic [6:0]  b_line [2];               // per line parity
    logic        b_valid;
    logic        b_clock;
    logic [3:0]  b_select;
    logic [7:0]  b_fraction;
    logic [12:0] b_x;
    logic [12:0] b_y;
    logic [1:0]  enable_next;
    logic [6:0]  base_next [2];
    logic [1:0]  word_next;
    logic [6:0]  line_next [2];

    always_comb begin
      if (a_x < 0) begin
        xi = '0;
        fx = '0;
      end else if (a_x > $signed({1'b0, x_limit})) begin
        xi = x_limit;
        fx = 4'hf;
      end else begin
        xi = a_x[12:0];
        fx = a_fx;
      end
      if (a_y < 0) begin
        yi = '0;
        fy = '0;
      end else if (a_y > $signed({1'b0, y_limit})) begin
        yi = y_limit;
        fy = 4'hf;
      end else begin
        yi = a_y[12:0];
        fy = a_fy;
      end

      // Column xi + 1 reaches the other word parity only when xi ends a word
      for (int p = 0; p < 2; p++) begin
        logic same_word;
        logic column_bit;
        same_word      = (xi[2] == p[0]);
        enable_next[p] = a_valid & (same_word | (xi[1:0] == 2'd3));
        word_next[p]   = same_word ? xi[3] : (xi[3] ^ xi[2]);
        column_bit     = same_word ? xi[4] : (xi[4] ^ (xi[3] & xi[2]));
        base_next[p]   = (column_bit == a_region[14]) ? a_region[6:0] : a_region[13:7];
      end

      // Line yi + 1 is in the even bank and one pair further down when yi is odd
      line_next[0] = yi[7:1] + {6'd0, yi[0]};
      line_next[1] = yi[7:1];
    end

    clock_gate u_b_gate (.clk(clk), .enable(a_valid), .scan_en(scan_en), .gated_clk(b_clock));

    always_ff @(posedge b_clock) begin
      b_base     <= base_next;
      b_word     <= word_next;
      b_line     <= line_next;
      b_select   <= {xi[2:0], yi[0]};
      b_fraction <= {fy, fx};
      b_x        <= xi;
      b_y        <= yi;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        b_valid  <= 1'b0;
        b_enable <= '0;
      end else begin
        b_valid  <= a_valid;
        b_enable <= enable_next;
      end
    end

    // Bank addresses at the macro pins (E2 or E10)
    always_comb begin
      read_valid[c]    = b_valid;
      read_enable[c]   = {b_enable, b_enable};
      read_select[c]   = b_select;
      read_fraction[c] = b_fraction;
      read_x[c]        = b_x;
      read_y[c]        = b_y;
      for (int b = 0; b < 4; b++)
        read_address[c][b] = {b_base[b % 2] + b_line[b / 2], b_word[b % 2]};
    end
  end

endmodule
