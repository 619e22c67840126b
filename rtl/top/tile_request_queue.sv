// Tile request intake of one stripe, with a two-entry queue for each frame.
module tile_request_queue (
  input  logic        clk,
  input  logic        rst_n,            // synchronous

  // STRIPE PORT
  input  logic        req_valid,
  output logic        req_ready,        // registered
  input  logic        req_frame,
  input  logic [8:0]  req_col,
  input  logic [11:0] req_pair,
  input  logic [1:0]  req_lines,        // bit 0 line 2*pair, bit 1 line 2*pair+1

  // ARBITER
  output logic [1:0]  head_valid,       // one queue per frame
  output logic [8:0]  head_col [2],
  output logic [11:0] head_pair [2],
  output logic [1:0]  head_lines [2],
  input  logic [1:0]  pop
);

  logic [1:0]  count [2];
  logic [1:0]  count_next [2];
  logic [1:0]  count_after_pop [2];
  logic [1:0]  push;
  logic [8:0]  second_col [2];
  logic [11:0] second_pair [2];
  logic [1:0]  second_lines [2];

  always_comb begin
    for (int f = 0; f < 2; f++) begin
      push[f]            = req_valid && req_ready && req_frame == 1'(f);
      count_after_pop[f] = count[f] - 2'(pop[f]);
      count_next[f]      = count_after_pop[f] + 2'(push[f]);
      head_valid[f]      = count[f] != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count[0]  <= 2'd0;
      count[1]  <= 2'd0;
      req_ready <= 1'b0;
    end else begin
      count[0]  <= count_next[0];
      count[1]  <= count_next[1];
      req_ready <= count_next[0] != 2'd2 && count_next[1] != 2'd2;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int f = 0; f < 2; f++) begin
      if (pop[f] && count[f] == 2'd2) begin
        head_col[f]   <= second_col[f];
        head_pair[f]  <= second_pair[f];
        head_lines[f] <= second_lines[f];
      end else if (push[f] && count_after_pop[f] == 2'd0) begin
        head_col[f]   <= req_col;
        head_pair[f]  <= req_pair;
        head_lines[f] <= req_lines;
      end
      if (push[f] && count_after_pop[f] == 2'd1) begin
        second_col[f]   <= req_col;
        second_pair[f]  <= req_pair;
        second_lines[f] <= req_lines;
      end
    end
  end

endmodule
