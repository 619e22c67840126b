// Phase-weighted blend of normal pixels, or the refetched sample of an occluded one.
module pixel_blend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_clear,

  input  logic [7:0]  phase,

  // SAMPLES AT E7, DECISION AT E8
  input  logic        e7_valid,
  input  logic [29:0] e7_previous,
  input  logic [32:0] e7_difference,
  input  logic        e8_occluded,
  input  logic        e8_covered,

  // REFETCHED SAMPLES AT E14
  input  logic [29:0] previous_sample,
  input  logic [29:0] current_sample,

  // TO THE OUTPUT FIFO AT E18
  output logic        e18_valid,
  output logic [29:0] e18_pixel
);

  // out = (P * (256 - a) + C * a + 128) >> 8 = (256 * P - a * (P - C) + 128) >> 8

  // HALF PRODUCTS AT E7
  logic               e8_valid;
  logic               e8_clock;
  logic signed [15:0] e8_low [3];
  logic signed [15:0] e8_high [3];
  logic [29:0]        e8_previous;

  clock_gate u_e8_gate (.clk(clk), .enable(e7_valid), .scan_en(scan_en), .gated_clk(e8_clock));

  always_ff @(posedge e8_clock) begin
    for (int c = 0; c < 3; c++) begin
      e8_low[c]  <= $signed({1'b0, phase[3:0]}) * $signed(e7_difference[11*c +: 11]);
      e8_high[c] <= $signed({1'b0, phase[7:4]}) * $signed(e7_difference[11*c +: 11]);
    end
    e8_previous <= e7_previous;
  end

  // BLEND AT E8
  logic [29:0] blended;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic signed [19:0] sum;
      sum = $signed({2'b0, e8_previous[10*c +: 10], 8'd128}) - 20'(e8_low[c]) - (20'(e8_high[c]) <<< 4);
      blended[10*c +: 10] = sum[17:8];
    end
  end

  // DELAY TO E14, WHERE THE REFETCH ARRIVES
  localparam int DELAY = 6;

  logic        delay_valid [DELAY+1];
  logic        delay_occluded [DELAY+1];
  logic        delay_covered [DELAY+1];
  logic [29:0] delay_pixel [DELAY+1];
  logic        delay_clock [DELAY+1];

  assign delay_valid[0]    = e8_valid;
  assign delay_pixel[0]    = blended;
  assign delay_occluded[0] = e8_occluded;
  assign delay_covered[0]  = e8_covered;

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
    if (!rst_n || frame_clear)
      e8_valid <= 1'b0;
    else
      e8_valid <= e7_valid;
  end

  // SELECT AT E14, THEN THREE STAGES TO THE FIFO
  logic        output_valid [15:18];
  logic [29:0] output_pixel [15:18];
  logic        output_clock [15:18];

  for (genvar e = 15; e <= 18; e++) begin : g_output
    logic        valid_in;
    logic [29:0] pixel_in;
    logic [29:0] pixel;

    if (e == 15) begin : g_select
      assign valid_in = delay_valid[DELAY];
      assign pixel_in = !delay_occluded[DELAY] ? delay_pixel[DELAY]
                      : delay_covered[DELAY] ? previous_sample : current_sample;
    end else begin : g_carry
      assign valid_in = output_valid[e-1];
      assign pixel_in = output_pixel[e-1];
    end

    clock_gate u_gate (.clk(clk), .enable(valid_in), .scan_en(scan_en), .gated_clk(output_clock[e]));

    always_ff @(posedge output_clock[e]) begin
      pixel <= pixel_in;
    end

    assign output_pixel[e] = pixel;

    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear)
        output_valid[e] <= 1'b0;
      else
        output_valid[e] <= valid_in;
    end
  end

  assign e18_valid = output_valid[18];
  assign e18_pixel = output_pixel[18];

endmodule
