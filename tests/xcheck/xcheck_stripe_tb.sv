module xcheck_stripe_tb;

  // CLOCK AND RUN SETTINGS
  logic clk = 1'b0;
  bit   skip_reset;
  int   errors = 0;
  always #0.5 clk = ~clk;

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic [3:0]   scan_out;
  logic         frame_start = 1'b0;
  logic         frame_busy;
  logic [15:0]  cfg_excluded;
  logic         rd_req_valid;
  logic         rd_req_frame;
  logic [8:0]   rd_req_col;
  logic [11:0]  rd_req_pair;
  logic         rd_ret_valid = 1'b0;
  logic         rd_ret_frame = 1'b0;
  logic [255:0] rd_ret_data = '0;
  logic [1:0]   rd_ret_credit;
  logic         vec_valid = 1'b0;
  logic         vec_ready;
  logic         pix_valid;
  logic [29:0]  pix_data;

  interp_stripe dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (4'h0),
    .scan_out        (scan_out),
    .frame_start     (frame_start),
    .frame_phase     (8'd128),
    .frame_width     (13'd128),
    .frame_height    (13'd16),
    .frame_x0        (13'd0),
    .frame_cols      (7'd2),
    .frame_rows      (9'd1),
    .frame_busy      (frame_busy),
    .cfg_err_thresh  (12'd64),
    .cfg_cons_thresh (13'd16),
    .cfg_fg_dist     (12'd8),
    .cfg_excluded    (cfg_excluded),
    .rd_req_valid    (rd_req_valid),
    .rd_req_ready    (1'b1),
    .rd_req_frame    (rd_req_frame),
    .rd_req_col      (rd_req_col),
    .rd_req_pair     (rd_req_pair),
    .rd_ret_valid    (rd_ret_valid),
    .rd_ret_frame    (rd_ret_frame),
    .rd_ret_data     (rd_ret_data),
    .rd_ret_credit   (rd_ret_credit),
    .vec_valid       (vec_valid),
    .vec_ready       (vec_ready),
    .vec_fwd         (31'h0),
    .vec_bwd         (31'h0),
    .pix_valid       (pix_valid),
    .pix_ready       (1'b1),
    .pix_data        (pix_data)
  );

  // CONTROL OUTPUTS KNOWN ONCE THE RESET HAS ACTED
  bit checking = 0;
  always @(posedge clk)
    if (checking && $isunknown({frame_busy, rd_req_valid, rd_ret_credit, vec_ready, pix_valid})) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK unknown control output at %0t: frame_busy %b rd_req_valid %b rd_ret_credit %b vec_ready %b pix_valid %b",
                 $realtime, frame_busy, rd_req_valid, rd_ret_credit, vec_ready, pix_valid);
    end

  // TILE RETURNS AGAINST CREDIT
  int beats_owed [2];
  int credits [2];
  always @(posedge clk) begin
    if (!rst_n) begin
      beats_owed[0] <= 0;
      beats_owed[1] <= 0;
      credits[0] <= 8;
      credits[1] <= 8;
      rd_ret_valid <= 1'b0;
    end else begin
      int owed [2];
      int credit [2];
      owed = beats_owed;
      credit = credits;
      if (rd_req_valid === 1'b1) owed[rd_req_frame] += 4;
      for (int f = 0; f < 2; f++) if (rd_ret_credit[f] === 1'b1) credit[f]++;
      rd_ret_valid <= 1'b0;
      for (int f = 0; f < 2; f++)
        if (owed[f] > 0 && credit[f] > 0) begin
          rd_ret_valid <= 1'b1;
          rd_ret_frame <= f[0];
          owed[f]--;
          credit[f]--;
          break;
        end
      beats_owed <= owed;
      credits <= credit;
    end
  end

  // ACTIVITY
  int pixels = 0;
  int tiles = 0;
  always @(posedge clk) begin
    if (pix_valid === 1'b1) pixels <= pixels + 1;
    if (rd_req_valid === 1'b1) tiles <= tiles + 1;
  end

  // VECTOR BEATS
  int vec_sent = 0;
  always @(posedge clk) begin
    if (vec_valid && vec_ready === 1'b1) vec_sent <= vec_sent + 1;
    vec_valid <= checking && frame_busy === 1'b1 && (vec_sent + (vec_valid && vec_ready === 1'b1) < 18);
  end

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) rst_n = 1'b1;
    repeat (10) @(posedge clk);
    checking = 1;
    repeat (90) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    frame_start <= 1'b1;
    @(posedge clk);
    frame_start <= 1'b0;
    repeat (3000) @(posedge clk);
    $display("XCHECK %0d vector beats, %0d tile requests, %0d pixels", vec_sent, tiles, pixels);
    if (frame_busy !== 1'b0) $display("XCHECK note: the frame had not ended");
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
