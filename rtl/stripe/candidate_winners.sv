// Winning background candidates of a block and the first and last line at which each wins.
module candidate_winners #(
  parameter int BG_CANDIDATES = 5
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_clear,

  input  logic        start,
  input  logic [8:0]  eligible,
  input  logic [9:0]  error [9],

  output logic        done,
  output logic [8:0]  winners,
  output logic [3:0]  first_line [9],
  output logic [3:0]  last_line [9]
);

  localparam int DX [9] = '{-1, 1, 0, 0, -1, 1, -1, 1, 0};
  localparam int DY [9] = '{0, 0, -1, 1, -1, -1, 1, 1, 0};

  // Slope groups in candidate order, -1 for none: left half rising and falling, right half rising and falling
  localparam int GROUPS = 4;

  function automatic int member(input int group, input int place);
    int list [8];
    case (group)
      0:       list = '{0, 4, 6, -1, -1, -1, -1, -1};
      1:       list = '{1, 2, 3, 5, 7, 8, -1, -1};
      2:       list = '{0, 2, 3, 4, 6, 8, -1, -1};
      default: list = '{1, 5, 7, -1, -1, -1, -1, -1};
    endcase
    return list[place];
  endfunction

  typedef struct packed {
    logic        valid;
    logic [11:0] value;
    logic [3:0]  index;
  } choice_t;

  function automatic choice_t cheaper(input choice_t a, input choice_t b);
    if (a.valid && (!b.valid || a.value <= b.value))
      return a;
    else
      return b;
  endfunction

  // BLOCK INPUTS
  logic [8:0] eligible_held;
  logic [9:0] error_held [9];
  logic       input_clock;

  clock_gate u_input_gate (.clk(clk), .enable(start), .scan_en(scan_en), .gated_clk(input_clock));

  always_ff @(posedge input_clock) begin
    eligible_held <= eligible;
    for (int k = 0; k < 9; k++)
      error_held[k] <= error[k];
  end

  // LINE COUNTER
  logic       running;
  logic [3:0] line;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      running <= 1'b0;
      line    <= '0;
    end else if (start) begin
      running <= 1'b1;
      line    <= '0;
    end else if (running) begin
      line <= line + 4'd1;
      if (line == 4'd15)
        running <= 1'b0;
    end
  end

  // LINE CONSTANTS
  // Costs are shifted up by 8 so that every constant is positive. A candidate from the west rises
  // across the whole line (i + 8), one from the east falls (24 - i), and the centre column falls on
  // the left half (8 - i) and rises on the right (i - 8).
  logic [11:0] left_value [9];
  logic [11:0] right_value [9];

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      logic [5:0] vertical;
      if (DY[k] < 0)
        vertical = 6'(line) + 6'd8;
      else if (DY[k] > 0)
        vertical = 6'd24 - 6'(line);
      else
        vertical = (line >= 4'd8) ? 6'(line - 4'd8) : 6'(4'd8 - line);
      left_value[k]  = 12'(error_held[k]) + 12'(vertical) + ((DX[k] > 0) ? 12'd32 : 12'd16);
      right_value[k] = 12'(error_held[k]) + 12'(vertical) + ((DX[k] > 0) ? 12'd32 : (DX[k] < 0) ? 12'd16 : 12'd0);
    end
  end

  // CHEAPEST OF EACH SLOPE GROUP
  // Members are in candidate order, so a tie keeps the left operand, the lower candidate.
  choice_t leaf [GROUPS][8];
  choice_t pairs [GROUPS][4];
  choice_t quads [GROUPS][2];
  choice_t group_best [GROUPS];
  logic    l1_valid;
  logic [3:0] l1_line;
  logic    l1_clock;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar n = 0; n < 8; n++) begin : g_leaf
      localparam int K = member(g, n);
      if (K >= 0 && K < BG_CANDIDATES) begin : g_member
        assign leaf[g][n] = '{valid: eligible_held[K], value: (g < 2) ? left_value[K] : right_value[K], index: 4'(K)};
      end else begin : g_none
        assign leaf[g][n] = '{valid: 1'b0, value: '0, index: '0};
      end
    end

    for (genvar n = 0; n < 4; n++) begin : g_pair
      assign pairs[g][n] = cheaper(leaf[g][2*n], leaf[g][2*n+1]);
    end

    for (genvar n = 0; n < 2; n++) begin : g_quad
      assign quads[g][n] = cheaper(pairs[g][2*n], pairs[g][2*n+1]);
    end
  end

  clock_gate u_l1_gate (.clk(clk), .enable(running), .scan_en(scan_en), .gated_clk(l1_clock));

  always_ff @(posedge l1_clock) begin
    for (int g = 0; g < GROUPS; g++)
      group_best[g] <= cheaper(quads[g][0], quads[g][1]);
    l1_line <= line;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear || start)
      l1_valid <= 1'b0;
    else
      l1_valid <= running;
  end

  // WINNERS OF THE LINE
  // On each half the rising candidate wins at its left end and the falling one at its right end,
  // where it is cheaper, or as cheap with the lower index.
  logic [8:0] line_wins;

  always_comb begin
    choice_t rising [2];
    choice_t falling [2];
    logic    rising_wins [2];
    logic    falling_wins [2];
    logic [11:0] rising_left [2];
    logic [11:0] rising_right [2];
    rising[0]  = group_best[0];
    falling[0] = group_best[1];
    rising[1]  = group_best[2];
    falling[1] = group_best[3];

    // Left half from i = 0 to 8, right half from i = 8 to 15
    rising_left[0]  = rising[0].value;
    rising_right[0] = rising[0].value + 12'd16;
    rising_left[1]  = rising[1].value + 12'd16;
    rising_right[1] = rising[1].value + 12'd30;

    for (int h = 0; h < 2; h++) begin
      logic rising_first;
      rising_first = rising[h].index < falling[h].index;
      rising_wins[h]  = rising[h].valid & (~falling[h].valid | (rising_left[h] < falling[h].value)
                        | ((rising_left[h] == falling[h].value) & rising_first));
      falling_wins[h] = falling[h].valid & (~rising[h].valid | (falling[h].value < rising_right[h])
                        | ((falling[h].value == rising_right[h]) & ~rising_first));
    end

    for (int k = 0; k < 9; k++) begin
      line_wins[k] = 1'b0;
      for (int h = 0; h < 2; h++)
        line_wins[k] = line_wins[k] | (rising_wins[h] & (rising[h].index == 4'(k)))
                       | (falling_wins[h] & (falling[h].index == 4'(k)));
      line_wins[k] = line_wins[k] & l1_valid;
    end
  end

  // LINE RANGES
  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear || start) begin
      done    <= 1'b0;
      winners <= '0;
    end else if (l1_valid) begin
      winners <= winners | line_wins;
      if (l1_line == 4'd15)
        done <= 1'b1;
    end
  end

  for (genvar k = 0; k < 9; k++) begin : g_range
    if (k < BG_CANDIDATES) begin : g_used
      logic range_clock;

      clock_gate u_gate (.clk(clk), .enable(line_wins[k]), .scan_en(scan_en), .gated_clk(range_clock));

      logic [3:0] first;
      logic [3:0] last;

      always_ff @(posedge range_clock) begin
        if (!winners[k])
          first <= l1_line;
        last <= l1_line;
      end

      assign first_line[k] = first;
      assign last_line[k]  = last;
    end else begin : g_unused
      assign first_line[k] = '0;
      assign last_line[k]  = '0;
    end
  end

endmodule
