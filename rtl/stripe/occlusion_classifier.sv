// Background choice per pixel, match error and the occlusion decision.
module occlusion_classifier #(
  parameter int BG_CANDIDATES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_clear,

  input  logic [11:0]  err_thresh,

  // BLOCK DATA BY SLOT
  input  logic [3:0]   inconsistent,
  input  logic [3:0]   covered,
  input  logic [9:0]   candidate_error [4][9],
  input  logic [8:0]   candidate_far [4],
  input  logic [8:0]   excluded [4],

  // POSITIONS
  input  logic         e1_valid,
  input  logic [1:0]   e1_slot,
  input  logic [7:0]   e1_position,
  input  logic         e6_valid,
  input  logic         e7_valid,
  input  logic [1:0]   e7_slot,

  // FIRST-FETCH SAMPLES AT E6
  input  logic [29:0]  previous_sample,
  input  logic [29:0]  current_sample,

  // BACKGROUND CHOICE AT E7
  output logic [3:0]   e7_candidate,
  output logic         e7_found,
  output logic         e7_covered,

  // SAMPLES FOR THE BLEND AT E7
  output logic [29:0]  e7_previous,
  output logic [32:0]  e7_difference,      // three signed 11-bit P - C

  // DECISION AT E8
  output logic         e8_occluded,
  output logic         e8_covered
);

  localparam int LEAVES = 16;
  localparam int LEVELS = 4;
  localparam int DX [9] = '{-1, 1, 0, 0, -1, 1, -1, 1, 0};
  localparam int DY [9] = '{0, 0, -1, 1, -1, -1, 1, 1, 0};

  typedef struct packed {
    logic        valid;
    logic [10:0] cost;
    logic [3:0]  index;
  } choice_t;

  function automatic choice_t better(input choice_t a, input choice_t b);
    if (a.valid && (!b.valid || a.cost <= b.cost))
      return a;
    else
      return b;
  endfunction

  // CANDIDATE COSTS AT E1
  choice_t cost_next [LEAVES];
  choice_t level [LEVELS+1][LEAVES];
  logic    level_valid [LEVELS+2];
  logic    level_clock [LEVELS+1];

  for (genvar k = 0; k < LEAVES; k++) begin : g_leaf
    if (k < BG_CANDIDATES) begin : g_cost
      logic [10:0] cost;

      candidate_cost #(.DX(DX[k]), .DY(DY[k])) u_cost (
        .i     (e1_position[3:0]),
        .j     (e1_position[7:4]),
        .error (candidate_error[e1_slot][k]),
        .cost  (cost)
      );

      assign cost_next[k] = '{valid: candidate_far[e1_slot][k] & ~excluded[e1_slot][k], cost: cost, index: 4'(k)};
    end else begin : g_none
      assign cost_next[k] = '{valid: 1'b0, cost: '0, index: 4'(k)};
    end
  end

  // MINIMUM TREE E2 TO E5
  // Ties go to the lower candidate, which is always the left operand.
  assign level_valid[0] = e1_valid;

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int WIDTH = LEAVES >> l;

    clock_gate u_gate (.clk(clk), .enable(level_valid[l]), .scan_en(scan_en), .gated_clk(level_clock[l]));

    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear)
        level_valid[l+1] <= 1'b0;
      else
        level_valid[l+1] <= level_valid[l];
    end

    for (genvar n = 0; n < WIDTH; n++) begin : g_node
      choice_t node;

      if (l == 0) begin : g_leaf
        always_ff @(posedge level_clock[l]) begin
          node <= cost_next[n];
        end
      end else begin : g_inner
        always_ff @(posedge level_clock[l]) begin
          node <= better(level[l-1][2*n], level[l-1][2*n+1]);
        end
      end

      assign level[l][n] = node;
    end
  end

  // CARRY TO E7
  logic [3:0] e6_candidate;
  logic       e6_found;
  logic       e6_clock;

  clock_gate u_e6_gate (.clk(clk), .enable(level_valid[LEVELS+1]), .scan_en(scan_en), .gated_clk(e6_clock));

  always_ff @(posedge e6_clock) begin
    e6_candidate <= level[LEVELS][0].index;
    e6_found     <= level[LEVELS][0].valid;
  end

  assign e7_candidate = e6_candidate;
  assign e7_found     = e6_found;
  assign e7_covered   = covered[e7_slot];

  // SAMPLE DIFFERENCES AT E6
  logic [32:0] difference;
  logic        e7_clock;

  always_comb begin
    for (int c = 0; c < 3; c++)
      difference[11*c +: 11] = {1'b0, previous_sample[10*c +: 10]} - {1'b0, current_sample[10*c +: 10]};
  end

  clock_gate u_e7_gate (.clk(clk), .enable(e6_valid), .scan_en(scan_en), .gated_clk(e7_clock));

  always_ff @(posedge e7_clock) begin
    e7_previous   <= previous_sample;
    e7_difference <= difference;
  end

  // MATCH ERROR AND DECISION AT E7
  logic [12:0] match_error;
  logic        e8_clock;

  always_comb begin
    match_error = '0;
    for (int c = 0; c < 3; c++) begin
      logic signed [10:0] d;
      d = e7_difference[11*c +: 11];
      match_error = match_error + 13'(d < 0 ? 11'(-d) : 11'(d));
    end
  end

  clock_gate u_e8_gate (.clk(clk), .enable(e7_valid), .scan_en(scan_en), .gated_clk(e8_clock));

  always_ff @(posedge e8_clock) begin
    e8_covered <= covered[e7_slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      e8_occluded <= 1'b0;
    else
      e8_occluded <= e7_valid & inconsistent[e7_slot] & (match_error > {1'b0, err_thresh});
  end

endmodule
