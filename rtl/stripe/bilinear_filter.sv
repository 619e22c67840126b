// Bilinear sample of one footprint, horizontal then vertical, one rounding.
module bilinear_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        footprint_valid,
  input  logic [29:0] footprint [4],      // (x, y), (x+1, y), (x, y+1), (x+1, y+1)
  input  logic [7:0]  footprint_fraction, // fy, fx

  output logic [29:0] sample
);

  // HORIZONTAL AT E4
  // q0 * (16 - f) + q1 * f is summed as q0 plus, for each bit of f, q1 or q0 at that weight.
  logic        horizontal_clock;
  logic        horizontal_valid;
  logic [3:0]  vertical_fraction;
  logic [13:0] horizontal [2][3];
  logic [13:0] horizontal_next [2][3];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      for (int c = 0; c < 3; c++) begin
        logic [9:0] near;
        logic [9:0] far;
        near = footprint[2*r][10*c +: 10];
        far  = footprint[2*r + 1][10*c +: 10];
        horizontal_next[r][c] = 14'(near)
                              + 14'(footprint_fraction[0] ? far : near)
                              + (14'(footprint_fraction[1] ? far : near) << 1)
                              + (14'(footprint_fraction[2] ? far : near) << 2)
                              + (14'(footprint_fraction[3] ? far : near) << 3);
      end
    end
  end

  clock_gate u_horizontal_gate (.clk(clk), .enable(footprint_valid), .scan_en(scan_en), .gated_clk(horizontal_clock));

  always_ff @(posedge horizontal_clock) begin
    horizontal        <= horizontal_next;
    vertical_fraction <= footprint_fraction[7:4];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      horizontal_valid <= 1'b0;
    else
      horizontal_valid <= footprint_valid;
  end

  // VERTICAL AND ROUNDING AT E5
  logic        vertical_clock;
  logic [29:0] sample_next;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [13:0] top;
      logic [13:0] bottom;
      logic [17:0] sum;
      top    = horizontal[0][c];
      bottom = horizontal[1][c];
      sum    = 18'(top) + 18'd128
             + 18'(vertical_fraction[0] ? bottom : top)
             + (18'(vertical_fraction[1] ? bottom : top) << 1)
             + (18'(vertical_fraction[2] ? bottom : top) << 2)
             + (18'(vertical_fraction[3] ? bottom : top) << 3);
      sample_next[10*c +: 10] = sum[17:8];
    end
  end

  clock_gate u_vertical_gate (.clk(clk), .enable(horizontal_valid), .scan_en(scan_en), .gated_clk(vertical_clock));

  always_ff @(posedge vertical_clock) begin
    sample <= sample_next;
  end

endmodule
