// Stripe partition of the frame interpolator.
module interp_stripe #(
  parameter int BG_CANDIDATES = 5,
  parameter int LANDING_DEPTH = 4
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
  output logic [1:0]   rd_req_lines,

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

  // FRAME CONFIGURATION
  logic [7:0]  phase;
  logic [8:0]  first_column;
  logic [6:0]  block_columns;
  logic [8:0]  block_rows;
  logic [12:0] width;
  logic [12:0] height;
  logic [12:0] x_limit;
  logic [12:0] y_limit;
  logic [11:0] last_pair;
  logic        frame_clear;
  logic        frame_active;
  logic        frame_active_next;
  logic        frame_last_pixel;

  logic config_clock;

  clock_gate u_config_gate (.clk(clk), .enable(frame_start), .scan_en(scan_en), .gated_clk(config_clock));

  always_ff @(posedge config_clock) begin
    phase         <= frame_phase;
    first_column  <= frame_x0[12:4];
    block_columns <= frame_cols;
    block_rows    <= frame_rows;
    width         <= frame_width;
    height        <= frame_height;
  end

  // The limits are formed in the cycle after frame_start, from the registered size, so that
  // the size ports meet a register and no adder. Nothing reads them before the frame is active.
  logic limit_clock;

  clock_gate u_limit_gate (.clk(clk), .enable(frame_clear), .scan_en(scan_en), .gated_clk(limit_clock));

  always_ff @(posedge limit_clock) begin
    x_limit   <= width - 13'd2;
    y_limit   <= height - 13'd2;
    last_pair <= height[12:1] - 12'd1;
  end

  // CONFIGURATION REGISTERS
  // The top holds cfg_* for the whole frame, so registering them changes no behaviour.
  logic [11:0] err_thresh;
  logic [12:0] cons_thresh;
  logic [11:0] fg_dist;

  always_ff @(posedge clk) begin
    err_thresh  <= cfg_err_thresh;
    cons_thresh <= cfg_cons_thresh;
    fg_dist     <= cfg_fg_dist;
  end

  assign scan_out = '0;

  // UNIT CONNECTIONS
  logic         retire;
  logic         issue;
  logic [1:0]   issue_slot;
  logic [7:0]   issue_position;
  logic         e1_valid;
  logic [1:0]   e1_slot;
  logic [7:0]   e1_position;
  logic         e6_valid;
  logic         e7_valid;
  logic [1:0]   e7_slot;
  logic [1:0]   e8_slot;
  logic [7:0]   e8_position;
  logic [3:0]   block_ready;
  logic         pixel_leave;

  logic         multiply;
  logic [1:0]   multiply_slot;
  logic [3:0]   multiply_vector;
  logic         multiply_cache;
  logic [10:0]  multiply_x;
  logic [9:0]   multiply_y;
  logic [3:0]   inconsistent;
  logic [3:0]   covered;
  logic [9:0]   candidate_error [4][9];
  logic [8:0]   candidate_far [4];
  logic [9:0]   info_ready [4];
  logic [3:0]   vector_ready;

  logic [1:0]   offset_slot;
  logic [3:0]   offset_vector;
  logic [24:0]  offset;
  logic         region_write;
  logic [1:0]   region_slot;
  logic [3:0]   region_vector;
  logic [14:0]  region_value;
  logic [8:0]   origin_x [4];
  logic [8:0]   origin_y [4];
  logic [8:0]   excluded [4];

  logic [8:0]   lookup_column [2];
  logic [11:0]  lookup_pair;
  logic [13:0]  lookup_match [2][2];
  logic [17:0]  lookup_requested [2][2];
  logic [1:0]   update;
  logic         update_new;
  logic [3:0]   update_region;
  logic [20:0]  update_key;
  logic [17:0]  update_valid;
  logic [17:0]  update_lines;
  logic [1:0]   tile_request;
  logic [3:0]   request_region;
  logic [3:0]   request_index;
  logic [1:0]   request_lines;
  logic [1:0]   request_room;
  logic [1:0]   tile_done;

  logic         read_valid [2];
  logic [3:0]   read_enable [2];
  logic [7:0]   read_address [2][4];
  logic [3:0]   read_select [2];
  logic [7:0]   read_fraction [2];
  logic [12:0]  read_x [2];
  logic [12:0]  read_y [2];
  logic         footprint_valid [2];
  logic [29:0]  footprint [2][4];
  logic [7:0]   footprint_fraction [2];
  logic [29:0]  sample [2];

  logic [3:0]   e7_candidate;
  logic         e7_found;
  logic         e7_covered;
  logic [29:0]  e7_previous;
  logic [32:0]  e7_difference;
  logic         e8_occluded;
  logic         e8_covered;
  logic         e18_valid;
  logic [29:0]  e18_pixel;

  // SEQUENCING
  position_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame_start      (frame_start),
    .frame_last_pixel (frame_last_pixel),
    .frame_busy       (frame_busy),
    .frame_clear      (frame_clear),
    .frame_active     (frame_active),
    .frame_active_next (frame_active_next),
    .block_columns    (block_columns),
    .block_rows       (block_rows),
    .block_ready      (block_ready),
    .e8_occluded      (e8_occluded),
    .pixel_leave      (pixel_leave),
    .issue            (issue),
    .issue_slot       (issue_slot),
    .issue_position   (issue_position),
    .e1_valid         (e1_valid),
    .e1_slot          (e1_slot),
    .e1_position      (e1_position),
    .e6_valid         (e6_valid),
    .e7_valid         (e7_valid),
    .e7_slot          (e7_slot),
    .e8_slot          (e8_slot),
    .e8_position      (e8_position),
    .retire           (retire)
  );

  vector_window #(.BG_CANDIDATES(BG_CANDIDATES)) u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_clear     (frame_clear),
    .frame_active_next (frame_active_next),
    .cons_thresh     (cons_thresh),
    .fg_dist         (fg_dist),
    .vec_valid       (vec_valid),
    .vec_ready       (vec_ready),
    .vec_fwd         (vec_fwd),
    .vec_bwd         (vec_bwd),
    .retire          (retire),
    .multiply        (multiply),
    .multiply_slot   (multiply_slot),
    .multiply_vector (multiply_vector),
    .multiply_cache  (multiply_cache),
    .multiply_x      (multiply_x),
    .multiply_y      (multiply_y),
    .inconsistent    (inconsistent),
    .covered         (covered),
    .candidate_error (candidate_error),
    .candidate_far   (candidate_far),
    .info_ready      (info_ready),
    .vector_ready    (vector_ready)
  );

  tile_prefetcher #(.BG_CANDIDATES(BG_CANDIDATES)) u_prefetcher (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .frame_clear        (frame_clear),
    .frame_active       (frame_active),
    .first_column       (first_column),
    .block_columns      (block_columns),
    .block_rows         (block_rows),
    .x_limit            (x_limit),
    .y_limit            (y_limit),
    .last_pair          (last_pair),
    .inconsistent       (inconsistent),
    .covered            (covered),
    .candidate_error    (candidate_error),
    .candidate_far      (candidate_far),
    .info_ready         (info_ready),
    .vector_ready       (vector_ready),
    .offset_slot        (offset_slot),
    .offset_vector      (offset_vector),
    .offset             (offset),
    .region_write       (region_write),
    .region_slot        (region_slot),
    .region_vector      (region_vector),
    .region_value       (region_value),
    .origin_x           (origin_x),
    .origin_y           (origin_y),
    .lookup_column      (lookup_column),
    .lookup_pair        (lookup_pair),
    .lookup_match       (lookup_match),
    .lookup_requested   (lookup_requested),
    .update             (update),
    .update_new         (update_new),
    .update_region      (update_region),
    .update_key         (update_key),
    .update_valid       (update_valid),
    .update_lines       (update_lines),
    .tile_request       (tile_request),
    .request_region     (request_region),
    .request_index      (request_index),
    .request_lines      (request_lines),
    .request_room       (request_room),
    .tile_done          (tile_done),
    .rd_req_valid       (rd_req_valid),
    .rd_req_ready       (rd_req_ready),
    .rd_req_frame       (rd_req_frame),
    .rd_req_col         (rd_req_col),
    .rd_req_pair        (rd_req_pair),
    .rd_req_lines       (rd_req_lines),
    .retire             (retire),
    .block_ready        (block_ready),
    .excluded           (excluded),
    .excluded_count     (cfg_excluded)
  );

  address_generator u_address (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .phase           (phase),
    .x_limit         (x_limit),
    .y_limit         (y_limit),
    .multiply        (multiply),
    .multiply_slot   (multiply_slot),
    .multiply_vector (multiply_vector),
    .multiply_cache  (multiply_cache),
    .multiply_x      (multiply_x),
    .multiply_y      (multiply_y),
    .offset_slot     (offset_slot),
    .offset_vector   (offset_vector),
    .offset          (offset),
    .region_write    (region_write),
    .region_slot     (region_slot),
    .region_vector   (region_vector),
    .region_value    (region_value),
    .origin_x        (origin_x),
    .origin_y        (origin_y),
    .issue           (issue),
    .issue_slot      (issue_slot),
    .issue_position  (issue_position),
    .e7_valid        (e7_valid),
    .e7_slot         (e7_slot),
    .e7_covered      (e7_covered),
    .e7_candidate    (e7_candidate),
    .e7_found        (e7_found),
    .e8_refetch      (e8_occluded),
    .e8_covered      (e8_covered),
    .e8_slot         (e8_slot),
    .e8_position     (e8_position),
    .read_valid      (read_valid),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_select     (read_select),
    .read_fraction   (read_fraction),
    .read_x          (read_x),
    .read_y          (read_y)
  );

  // CACHES AND FILTERS
  for (genvar c = 0; c < 2; c++) begin : g_frame
    logic credit;
    logic beat_valid;

    assign beat_valid = rd_ret_valid & (rd_ret_frame == c[0]);
    assign rd_ret_credit[c] = credit;

    if (c == 0) begin : g_prev
      reference_cache #(.LANDING_DEPTH(LANDING_DEPTH)) u_cache_prev (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .frame_clear        (frame_clear),
        .read_valid         (read_valid[c]),
        .read_enable        (read_enable[c]),
        .read_address       (read_address[c]),
        .read_select        (read_select[c]),
        .read_fraction      (read_fraction[c]),
        .read_x             (read_x[c]),
        .read_y             (read_y[c]),
        .footprint_valid    (footprint_valid[c]),
        .footprint          (footprint[c]),
        .footprint_fraction (footprint_fraction[c]),
        .lookup_column      (lookup_column),
        .lookup_pair        (lookup_pair),
        .lookup_match       (lookup_match[c]),
        .lookup_requested   (lookup_requested[c]),
        .update             (update[c]),
        .update_new         (update_new),
        .update_region      (update_region),
        .update_key         (update_key),
        .update_valid       (update_valid),
        .update_lines       (update_lines),
        .tile_request       (tile_request[c]),
        .request_region     (request_region),
        .request_index      (request_index),
        .request_lines      (request_lines),
        .request_room       (request_room[c]),
        .beat_valid         (beat_valid),
        .beat_data          (rd_ret_data),
        .credit             (credit),
        .tile_done          (tile_done[c])
      );
    end else begin : g_cur
      reference_cache #(.LANDING_DEPTH(LANDING_DEPTH)) u_cache_cur (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (scan_en),
        .frame_clear        (frame_clear),
        .read_valid         (read_valid[c]),
        .read_enable        (read_enable[c]),
        .read_address       (read_address[c]),
        .read_select        (read_select[c]),
        .read_fraction      (read_fraction[c]),
        .read_x             (read_x[c]),
        .read_y             (read_y[c]),
        .footprint_valid    (footprint_valid[c]),
        .footprint          (footprint[c]),
        .footprint_fraction (footprint_fraction[c]),
        .lookup_column      (lookup_column),
        .lookup_pair        (lookup_pair),
        .lookup_match       (lookup_match[c]),
        .lookup_requested   (lookup_requested[c]),
        .update             (update[c]),
        .update_new         (update_new),
        .update_region      (update_region),
        .update_key         (update_key),
        .update_valid       (update_valid),
        .update_lines       (update_lines),
        .tile_request       (tile_request[c]),
        .request_region     (request_region),
        .request_index      (request_index),
        .request_lines      (request_lines),
        .request_room       (request_room[c]),
        .beat_valid         (beat_valid),
        .beat_data          (rd_ret_data),
        .credit             (credit),
        .tile_done          (tile_done[c])
      );
    end

    bilinear_filter u_filter (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .footprint_valid    (footprint_valid[c]),
      .footprint          (footprint[c]),
      .footprint_fraction (footprint_fraction[c]),
      .sample             (sample[c])
    );
  end

  // CLASSIFICATION, BLEND AND OUTPUT
  occlusion_classifier #(.BG_CANDIDATES(BG_CANDIDATES)) u_classifier (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_clear     (frame_clear),
    .err_thresh      (err_thresh),
    .inconsistent    (inconsistent),
    .covered         (covered),
    .candidate_error (candidate_error),
    .candidate_far   (candidate_far),
    .excluded        (excluded),
    .e1_valid        (e1_valid),
    .e1_slot         (e1_slot),
    .e1_position     (e1_position),
    .e6_valid        (e6_valid),
    .e7_valid        (e7_valid),
    .e7_slot         (e7_slot),
    .previous_sample (sample[0]),
    .current_sample  (sample[1]),
    .e7_candidate    (e7_candidate),
    .e7_found        (e7_found),
    .e7_covered      (e7_covered),
    .e7_previous     (e7_previous),
    .e7_difference   (e7_difference),
    .e8_occluded     (e8_occluded),
    .e8_covered      (e8_covered)
  );

  pixel_blend u_blend (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .frame_clear     (frame_clear),
    .phase           (phase),
    .e7_valid        (e7_valid),
    .e7_previous     (e7_previous),
    .e7_difference   (e7_difference),
    .e8_occluded     (e8_occluded),
    .e8_covered      (e8_covered),
    .previous_sample (sample[0]),
    .current_sample  (sample[1]),
    .e18_valid       (e18_valid),
    .e18_pixel       (e18_pixel)
  );

  pixel_output u_output (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .frame_clear      (frame_clear),
    .block_columns    (block_columns),
    .block_rows       (block_rows),
    .write            (e18_valid),
    .write_pixel      (e18_pixel),
    .pix_valid        (pix_valid),
    .pix_ready        (pix_ready),
    .pix_data         (pix_data),
    .pixel_leave      (pixel_leave),
    .frame_last_pixel (frame_last_pixel)
  );

endmodule
