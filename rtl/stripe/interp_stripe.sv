// Stripe partition of the frame interpolator.
module interp_stripe #(
  parameter int BG_CANDIDATES = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // FRAME CONTROL
  input  logic         frame_start,
  input  logic [7:0]   frame_phase,
  input  logic [12:0]  frame_width,
  input  logic [12:0]  frame_height,
  input  logic [12:0]  frame_x0,
  input  logic [6:0]   frame_cols,
  input  logic [8:0]   frame_rows,
  output logic         frame_busy,

  // CONFIGURATION AND STATUS
  input  logic [11:0]  cfg_err_thresh,
  input  logic [12:0]  cfg_cons_thresh,
  input  logic [11:0]  cfg_fg_dist,
  output logic [15:0]  cfg_excluded,

  // TILE REQUESTS
  output logic         rd_req_valid,
  input  logic         rd_req_ready,
  output logic         rd_req_frame,
  output logic [8:0]   rd_req_col,
  output logic [11:0]  rd_req_pair,

  // TILE RETURNS
  input  logic         rd_ret_valid,
  input  logic         rd_ret_frame,
  input  logic [255:0] rd_ret_data,
  output logic [1:0]   rd_ret_credit,

  // VECTORS
  input  logic         vec_valid,
  output logic         vec_ready,
  input  logic [30:0]  vec_fwd,
  input  logic [30:0]  vec_bwd,

  // PIXELS
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [29:0]  pix_data
);

  logic [3:0]   read_enable [2];
  logic [7:0]   read_address [2][4];
  logic [119:0] read_word [2][4];
  logic [1:0]   fill_enable [2];
  logic [7:0]   fill_address [2];
  logic [119:0] fill_line0 [2];
  logic [119:0] fill_line1 [2];

  assign scan_out = '0;

  reference_cache u_cache_prev (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable[0]),
    .read_address (read_address[0]),
    .read_word    (read_word[0]),
    .fill_enable  (fill_enable[0]),
    .fill_address (fill_address[0]),
    .fill_line0   (fill_line0[0]),
    .fill_line1   (fill_line1[0])
  );

  reference_cache u_cache_cur (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .read_enable  (read_enable[1]),
    .read_address (read_address[1]),
    .read_word    (read_word[1]),
    .fill_enable  (fill_enable[1]),
    .fill_address (fill_address[1]),
    .fill_line0   (fill_line0[1]),
    .fill_line1   (fill_line1[1])
  );

  // Placeholder wiring until the datapath lands
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      read_enable[c]  = '0;
      fill_enable[c]  = {2{rd_ret_valid & (rd_ret_frame == c[0])}};
      fill_address[c] = rd_ret_data[7:0];
      fill_line0[c]   = rd_ret_data[119:0];
      fill_line1[c]   = rd_ret_data[247:128];
      for (int b = 0; b < 4; b++)
        read_address[c][b] = '0;
    end
  end

  assign frame_busy    = 1'b0;
  assign cfg_excluded  = '0;
  assign rd_req_valid  = 1'b0;
  assign rd_req_frame  = 1'b0;
  assign rd_req_col    = '0;
  assign rd_req_pair   = '0;
  assign rd_ret_credit = '0;
  assign vec_ready     = 1'b0;
  assign pix_valid     = 1'b0;
  assign pix_data      = '0;

endmodule
