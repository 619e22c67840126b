// Vector beats of up to four blocks: block decision, candidate errors and distances, offset requests.
module vector_window #(
  parameter int BG_CANDIDATES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_clear,
  input  logic         frame_active_next,

  input  logic [12:0]  cons_thresh,
  input  logic [11:0]  fg_dist,

  // VEC PORT
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [30:0]  vec_fwd,
  input  logic [30:0]  vec_bwd,

  input  logic         retire,

  // SHARED MULTIPLIER REQUESTS
  output logic         multiply,
  output logic [1:0]   multiply_slot,
  output logic [3:0]   multiply_vector,
  output logic         multiply_cache,
  output logic [10:0]  multiply_x,
  output logic [9:0]   multiply_y,

  // PER BLOCK SLOT
  output logic [3:0]   inconsistent,
  output logic [3:0]   covered,
  output logic [9:0]   candidate_error [4][9],
  output logic [8:0]   candidate_far [4],      // far enough from the block's own vector
  output logic [9:0]   info_ready [4],         // bit 9 the block's own vector, bits 8:0 candidates
  output logic [3:0]   vector_ready            // ninth beat seen long enough ago
);

  localparam int READY_VECTOR_DELAY = 63;

  // ACCEPT
  logic       accept;
  logic [3:0] beat_index;
  logic [1:0] receive_slot;
  logic [1:0] retire_slot;
  logic [2:0] blocks_held;
  logic [3:0] beat_index_next;
  logic [2:0] blocks_held_next;

  assign accept = vec_valid & vec_ready;

  always_comb begin
    if (frame_clear) begin
      beat_index_next  = '0;
      blocks_held_next = '0;
    end else begin
      beat_index_next  = accept ? ((beat_index == 4'd8) ? '0 : beat_index + 4'd1) : beat_index;
      blocks_held_next = blocks_held + 3'(accept && beat_index == '0) - 3'(retire);
    end
  end

  // vec_ready leaves from a register, computed from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_index   <= '0;
      receive_slot <= '0;
      retire_slot  <= '0;
      blocks_held  <= '0;
      vec_ready    <= 1'b0;
    end else begin
      beat_index  <= beat_index_next;
      blocks_held <= blocks_held_next;
      vec_ready   <= frame_active_next & ((beat_index_next != '0) | (blocks_held_next != 3'd4));
      if (frame_clear) begin
        receive_slot <= '0;
        retire_slot  <= '0;
      end else begin
        if (accept && beat_index == 4'd8)
          receive_slot <= receive_slot + 2'd1;
        if (retire)
          retire_slot <= retire_slot + 2'd1;
      end
    end
  end

  // BEAT REGISTER
  logic        v1_valid;
  logic        v1_clock;
  logic [3:0]  v1_index;
  logic [1:0]  v1_slot;
  logic [30:0] v1_fwd;
  logic [30:0] v1_bwd;

  clock_gate u_v1_gate (.clk(clk), .enable(accept), .scan_en(scan_en), .gated_clk(v1_clock));

  always_ff @(posedge v1_clock) begin
    v1_index <= beat_index;
    v1_slot  <= receive_slot;
    v1_fwd   <= vec_fwd;
    v1_bwd   <= vec_bwd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      v1_valid <= 1'b0;
    else
      v1_valid <= accept;
  end

  // CENTRE OF THE BLOCK BEING RECEIVED
  logic               v1_centre;
  logic signed [10:0] centre_x;
  logic signed [9:0]  centre_y;
  logic signed [10:0] beat_x;
  logic signed [9:0]  beat_y;
  logic signed [10:0] backward_x;
  logic signed [9:0]  backward_y;
  logic signed [10:0] reverse_x;
  logic signed [9:0]  reverse_y;
  logic               centre_clock;

  always_comb begin
    v1_centre  = v1_valid & (v1_index == '0);
    beat_x     = v1_fwd[10:0];
    beat_y     = v1_fwd[20:11];
    backward_x = v1_bwd[10:0];
    backward_y = v1_bwd[20:11];
    reverse_x  = (backward_x == -11'sd1024) ? 11'sd1023 : -backward_x;
    reverse_y  = (backward_y == -10'sd512) ? 10'sd511 : -backward_y;
  end

  clock_gate u_centre_gate (.clk(clk), .enable(v1_centre), .scan_en(scan_en), .gated_clk(centre_clock));

  always_ff @(posedge centre_clock) begin
    centre_x <= beat_x;
    centre_y <= beat_y;
  end

  // Candidate 8 is the reversed backward vector of the centre, and its products wait for an idle multiplier.
  logic signed [10:0] reverse_store_x [4];
  logic signed [9:0]  reverse_store_y [4];
  logic [3:0]         reverse_waiting;
  logic               reverse_issue;
  logic [1:0]         reverse_slot;

  always_comb begin
    reverse_issue = 1'b0;
    reverse_slot  = '0;
    for (int s = 3; s >= 0; s--) begin
      if (reverse_waiting[s] && BG_CANDIDATES > 8) begin
        reverse_issue = ~v1_valid;
        reverse_slot  = 2'(s);
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_reverse
    logic reverse_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (v1_centre && v1_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (reverse_clock)
    );

    logic signed [10:0] stored_x;
    logic signed [9:0]  stored_y;

    always_ff @(posedge reverse_clock) begin
      stored_x <= reverse_x;
      stored_y <= reverse_y;
    end

    assign reverse_store_x[s] = stored_x;
    assign reverse_store_y[s] = stored_y;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      reverse_waiting <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (v1_centre && v1_slot == 2'(s) && BG_CANDIDATES > 8)
          reverse_waiting[s] <= 1'b1;
        else if (reverse_issue && reverse_slot == 2'(s))
          reverse_waiting[s] <= 1'b0;
      end
    end
  end

  // MULTIPLIER REQUESTS
  always_comb begin
    multiply        = 1'b0;
    multiply_slot   = v1_slot;
    multiply_vector = 4'd9;
    multiply_cache  = ~covered[v1_slot];
    multiply_x      = beat_x;
    multiply_y      = beat_y;
    if (v1_valid) begin
      multiply        = (v1_index == '0) || (int'(v1_index) <= BG_CANDIDATES);
      multiply_vector = (v1_index == '0) ? 4'd9 : v1_index - 4'd1;
    end else if (reverse_issue) begin
      multiply        = 1'b1;
      multiply_slot   = reverse_slot;
      multiply_vector = 4'd8;
      multiply_cache  = ~covered[reverse_slot];
      multiply_x      = reverse_store_x[reverse_slot];
      multiply_y      = reverse_store_y[reverse_slot];
    end
  end

  logic       reverse_d1;
  logic       reverse_d2;
  logic [1:0] reverse_slot_d1;
  logic [1:0] reverse_slot_d2;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      reverse_d1 <= 1'b0;
      reverse_d2 <= 1'b0;
    end else begin
      reverse_d1 <= reverse_issue;
      reverse_d2 <= reverse_d1;
    end
  end

  always_ff @(posedge clk) begin
    reverse_slot_d1 <= reverse_slot;
    reverse_slot_d2 <= reverse_slot_d1;
  end

  // DISTANCE FROM THE BLOCK'S OWN VECTOR AND FIELD CONSISTENCY
  logic               v2_valid;
  logic               v2_centre;
  logic               v2_clock;
  logic [3:0]         v2_index;
  logic [1:0]         v2_slot;
  logic signed [11:0] v2_far_x;
  logic signed [10:0] v2_far_y;
  logic signed [11:0] v2_sum_x;
  logic signed [10:0] v2_sum_y;

  clock_gate u_v2_gate (.clk(clk), .enable(v1_valid), .scan_en(scan_en), .gated_clk(v2_clock));

  // The centre beat measures candidate 8; a neighbour beat measures itself against the stored centre.
  always_ff @(posedge v2_clock) begin
    v2_index <= v1_index;
    v2_slot  <= v1_slot;
    if (v1_index == '0) begin
      v2_far_x <= 12'(reverse_x) - 12'(beat_x);
      v2_far_y <= 11'(reverse_y) - 11'(beat_y);
    end else begin
      v2_far_x <= 12'(beat_x) - 12'(centre_x);
      v2_far_y <= 11'(beat_y) - 11'(centre_y);
    end
    v2_sum_x <= 12'(beat_x) + 12'(backward_x);
    v2_sum_y <= 11'(beat_y) + 11'(backward_y);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      v2_valid  <= 1'b0;
      v2_centre <= 1'b0;
    end else begin
      v2_valid  <= v1_valid;
      v2_centre <= v1_centre;
    end
  end

  logic        v3_valid;
  logic        v3_centre;
  logic        v3_clock;
  logic [3:0]  v3_index;
  logic [1:0]  v3_slot;
  logic [12:0] v3_distance;
  logic [12:0] v3_consistency;

  clock_gate u_v3_gate (.clk(clk), .enable(v2_valid), .scan_en(scan_en), .gated_clk(v3_clock));

  always_ff @(posedge v3_clock) begin
    v3_index       <= v2_index;
    v3_slot        <= v2_slot;
    v3_distance    <= 13'(v2_far_x < 0 ? -v2_far_x : v2_far_x) + 13'(v2_far_y < 0 ? 12'(-v2_far_y) : 12'(v2_far_y));
    v3_consistency <= 13'(v2_sum_x < 0 ? -v2_sum_x : v2_sum_x) + 13'(v2_sum_y < 0 ? 12'(-v2_sum_y) : 12'(v2_sum_y));
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      v3_valid  <= 1'b0;
      v3_centre <= 1'b0;
    end else begin
      v3_valid  <= v2_valid;
      v3_centre <= v2_centre;
    end
  end

  // SLOT STORES
  logic far;
  assign far = v3_distance >= {1'b0, fg_dist};

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic centre_store;
    logic decision_clock;

    assign centre_store = v3_centre && v3_slot == 2'(s);

    clock_gate u_decision_gate (
      .clk       (clk),
      .enable    (v1_centre && v1_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (decision_clock)
    );

    logic covered_block;

    always_ff @(posedge decision_clock) begin
      covered_block <= v1_fwd[30:21] > v1_bwd[30:21];
    end

    assign covered[s] = covered_block;

    always_ff @(posedge clk) begin
      if (centre_store)
        inconsistent[s] <= v3_consistency > cons_thresh;
    end

    for (genvar k = 0; k < 9; k++) begin : g_candidate
      if (k < BG_CANDIDATES) begin : g_used
        logic error_clock;
        logic far_store;

        clock_gate u_error_gate (
          .clk       (clk),
          .enable    (v1_valid && v1_slot == 2'(s) && (k == 8 ? v1_index == '0 : v1_index == 4'(k + 1))),
          .scan_en   (scan_en),
          .gated_clk (error_clock)
        );

        logic [9:0] error;

        always_ff @(posedge error_clock) begin
          error <= (k == 8) ? v1_bwd[30:21] : v1_fwd[30:21];
        end

        assign candidate_error[s][k] = error;

        assign far_store = v3_valid && v3_slot == 2'(s) && (k == 8 ? v3_index == '0 : v3_index == 4'(k + 1));

        always_ff @(posedge clk) begin
          if (far_store)
            candidate_far[s][k] <= far;
        end
      end else begin : g_unused
        assign candidate_error[s][k] = '0;
        assign candidate_far[s][k]   = 1'b0;
      end
    end

    // Ready bits: offsets, distances and the decision of each vector are stored
    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear || (retire && retire_slot == 2'(s))) begin
        info_ready[s] <= '0;
      end else begin
        if (centre_store)
          info_ready[s][9] <= 1'b1;
        for (int k = 0; k < 8; k++)
          if (v3_valid && v3_slot == 2'(s) && v3_index == 4'(k + 1))
            info_ready[s][k] <= 1'b1;
        if (reverse_d2 && reverse_slot_d2 == 2'(s))
          info_ready[s][8] <= 1'b1;
        for (int k = BG_CANDIDATES; k < 9; k++)
          if (centre_store)
            info_ready[s][k] <= 1'b1;
      end
    end

    // Readiness delay from the ninth beat
    logic [5:0] timer;
    logic       ninth_seen;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear || (retire && retire_slot == 2'(s))) begin
        ninth_seen <= 1'b0;
        timer      <= '0;
      end else if (accept && beat_index == 4'd8 && receive_slot == 2'(s)) begin
        ninth_seen <= 1'b1;
        timer      <= 6'(READY_VECTOR_DELAY);
      end else if (timer != '0) begin
        timer <= timer - 6'd1;
      end
    end

    assign vector_ready[s] = ninth_seen & (timer == '0);
  end

endmodule
