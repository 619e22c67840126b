// Phase-weighted blend of normal pixels, or the refetched sample of an occluded one.
module pixel_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_clear,

  input  logic [7:0]  phase,

  // DECISION AT E8
  input  logic        e8_valid,
  input  logic        e8_occluded,
  input  logic        e8_covered,
  input  logic [29:0] e8_previous,
  input  logic [32:0] e8_difference,

  // REFETCHED SAMPLES AT E15
  input  logic [29:0] previous_sample,
  input  logic [29:0] current_sample,

  // TO THE OUTPUT FIFO AT E18
  output logic        e18_valid,
  output logic [29:0] e18_pixel
);

  // out = (P * (256 - a) + C * a + 128) >> 8 = (256 * P - a * (P - C) + 128) >> 8

  // HALF PRODUCTS AT E8
  logic               e9_valid;
  logic               e9_clock;
  logic signed [15:0] e9_low [3];
  logic signed [15:0] e9_high [3];
  logic [29:0]        e9_previous;

  clock_gate u_e9_gate (.clk(clk), .enable(e8_valid), .scan_en(scan_en), .gated_clk(e9_clock));

  always_ff @(posedge e9_clock) begin
    for (int c = 0; c < 3; c++) begin
      e9_low[c]  <= $signed({1'b0, phase[3:0]}) * $signed(e8_difference[11*c +: 11]);
      e9_high[c] <= $signed({1'b0, phase[7:4]}) * $signed(e8_difference[11*c +: 11]);
    end
    e9_previous <= e8_previous;
  end

  // BLEND AT E9
  logic [29:0] blended;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [19:0] sum;
      sum = $signed({2'b0, e9_previous[10*c +: 10], 8'd128}) - 20'(e9_low[c]) - (20'(e9_high[c]) <<< 4);
      blended[10*c +: 10] = sum[17:8];
    end
  end

  // DELAY TO E15, WHERE THE REFETCH ARRIVES
  localparam int DELAY = 6;

  logic        delay_valid [DELAY+1];
  logic        delay_occluded [DELAY+1];
  logic        delay_covered [DELAY+1];
  logic [29:0] delay_pixel [DELAY+1];
  logic        delay_clock [DELAY+1];

  assign delay_valid[0]    = e9_valid;
  assign delay_pixel[0]    = blended;

  for (genvar d = 0; d < DELAY; d++) begin : g_delay
    clock_gate u_gate (.clk(clk), .enable(delay_valid[d]), .scan_en(scan_en), .gated_clk(delay_clock[d]));

    logic [29:0] pixel;

    always_ff @(posedge delay_clock[d]) begin
      pixel <= delay_pixel[d];
    end

    assign delay_pixel[d+1] = pixel;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear) begin
        delay_valid[d+1]    <= 1'b0;
        delay_occluded[d+1] <= 1'b0;
        delay_covered[d+1]  <= 1'b0;
      end else begin
        delay_valid[d+1]    <= delay_valid[d];
        delay_occluded[d+1] <= delay_valid[d] & delay_occluded[d];
        delay_covered[d+1]  <= delay_covered[d];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      e9_valid          <= 1'b0;
      delay_occluded[0] <= 1'b0;
      delay_covered[0]  <= 1'b0;
    end else begin
      e9_valid          <= e8_valid;
      delay_occluded[0] <= e8_valid & e8_occluded;
      delay_covered[0]  <= e8_covered;
    end
  end

  // SELECT AT E15, THEN E16 AND E17
  logic        e16_valid;
  logic        e17_valid;
  logic [29:0] e16_pixel;
  logic        e16_clock;
  logic        e17_clock;
  logic        e18_clock;

  clock_gate u_e16_gate (.clk(clk), .enable(delay_valid[DELAY]), .scan_en(scan_en), .gated_clk(e16_clock));
  clock_gate u_e17_gate (.clk(clk), .enable(e16_valid), .scan_en(scan_en), .gated_clk(e17_clock));
  clock_gate u_e18_gate (.clk(clk), .enable(e17_valid), .scan_en(scan_en), .gated_clk(e18_clock));

  logic [29:0] e17_pixel;

  always_ff @(posedge e16_clock) begin
    if (delay_occluded[DELAY])
      e16_pixel <= delay_covered[DELAY] ? previous_sample : current_sample;
    else
      e16_pixel <= delay_pixel[DELAY];
  end

  always_ff @(posedge e17_clock) begin
    e17_pixel <= e16_pixel;
  end

  always_ff @(posedge e18_clock) begin
    e18_pixel <= e17_pixel;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      e16_valid <= 1'b0;
      e17_valid <= 1'b0;
      e18_valid <= 1'b0;
    end else begin
      e16_valid <= delay_valid[DELAY];
      e17_valid <= e16_valid;
      e18_valid <= e17_valid;
    end
  end

endmodule
