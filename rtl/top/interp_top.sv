// Top level of the frame interpolator with its four stripes.
module interp_top
  import interp_top_pkg::*;
#(
  parameter int STORE_BEATS  = 32,        // return store entries
  parameter int TILE_CREDITS = 8          // must equal the stripe's LANDING_DEPTH
)
(
  // CLOCKS, RESETS AND TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out,
  input  logic         frame_sync,

  // AXI4 READ PORT
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // PIXEL STREAMS
  output logic         pix0_valid,
  input  logic         pix0_ready,
  output logic [29:0]  pix0_data,
  output logic         pix1_valid,
  input  logic         pix1_ready,
  output logic [29:0]  pix1_data,
  output logic         pix2_valid,
  input  logic         pix2_ready,
  output logic [29:0]  pix2_data,
  output logic         pix3_valid,
  input  logic         pix3_ready,
  output logic [29:0]  pix3_data,

  // CONFIGURATION RING
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data
);

  // RESETS
  // The synchronisers' outputs hold axi_arvalid and ring_out_valid low from the first
  // instant of a reset. axi_rready and the pixel valids leave from flops that the same
  // output clears at the first edge of a reset, a cycle before the synchronous resets act.
  logic core_reset_n;
  logic ring_reset_n;
  logic core_rst_n;                       // registered, for the top's own logic
  logic stripe_rst_n;                     // registered, for the four stripes
  logic ring_node_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  always_ff @(posedge clk) begin
    core_rst_n   <= core_reset_n;
    stripe_rst_n <= core_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_node_rst_n <= ring_reset_n;
  end

  // CONFIGURATION RING
  config_t ring_config;
  config_t shadow;
  status_t status;
  status_t status_view;
  logic    apply;
  logic    apply_pending;
  logic    take;
  logic    outstanding;
  logic    ring_valid;

  ring_node u_ring_node (
    .clk           (ring_clk),
    .rst_n         (ring_node_rst_n),
    .in_valid      (ring_in_valid),
    .in_data       (ring_in_data),
    .out_valid     (ring_valid),
    .out_data      (ring_out_data),
    .ring_config   (ring_config),
    .apply         (apply),
    .apply_pending (apply_pending),
    .status        (status_view)
  );

  assign ring_out_valid = ring_valid && ring_reset_n;

  config_sync u_config_sync (
    .scan_en       (scan_en),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_node_rst_n),
    .ring_config   (ring_config),
    .apply         (apply),
    .apply_pending (apply_pending),
    .status_view   (status_view),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .take          (take),
    .outstanding   (outstanding),
    .shadow        (shadow),
    .status        (status)
  );

  // FRAME SEQUENCER
  logic [3:0]  stripe_busy;
  logic [15:0] stripe_excluded [4];
  logic        vector_busy;
  logic [3:0]  feed_done;
  logic        frame_start;
  logic [7:0]  frame_phase;
  logic [12:0] frame_width;
  logic [12:0] frame_height;
  logic [12:0] frame_x0 [4];
  logic [6:0]  frame_cols;
  logic [8:0]  frame_rows;
  logic        frame_active;
  logic [31:0] overrun_count;
  logic [31:0] frame_count;
  logic [17:0] excluded_count;
  logic        restart_taken;

  frame_sequencer u_frame_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .frame_sync      (frame_sync),
    .shadow          (shadow),
    .outstanding     (outstanding),
    .take            (take),
    .restart_taken   (restart_taken),
    .stripe_busy     (stripe_busy),
    .stripe_excluded (stripe_excluded),
    .vector_busy     (vector_busy),
    .feeds_done      (feed_done == 4'hf),
    .frame_start     (frame_start),
    .frame_phase     (frame_phase),
    .frame_width     (frame_width),
    .frame_height    (frame_height),
    .frame_x0        (frame_x0),
    .frame_cols      (frame_cols),
    .frame_rows      (frame_rows),
    .frame_active    (frame_active),
    .overrun_count   (overrun_count),
    .frame_count     (frame_count),
    .excluded_count  (excluded_count)
  );

  // AXI READ MASTER
  logic [3:0]  tile_valid;
  logic [3:0]  tile_ready;
  logic [3:0]  tile_frame;
  logic [8:0]  tile_col [4];
  logic [11:0] tile_pair [4];
  logic [1:0]  tile_lines [4];
  logic [1:0]  vector_request;
  logic [24:0] vector_address [2];
  logic [3:0]  vector_length [2];
  logic [1:0]  vector_grant;
  logic        arvalid;

  axi_read_master u_axi_read_master (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .prev_base      (shadow.prev_base),
    .cur_base       (shadow.cur_base),
    .frame_stride   (shadow.frame_stride),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_frame     (tile_frame),
    .tile_col       (tile_col),
    .tile_pair      (tile_pair),
    .tile_lines     (tile_lines),
    .vector_valid   (vector_request),
    .vector_address (vector_address),
    .vector_length  (vector_length),
    .vector_grant   (vector_grant),
    .axi_arvalid    (arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst)
  );

  assign axi_arvalid = arvalid && core_reset_n;

  // READ RETURN
  logic [3:0]   return_valid;
  logic         return_frame;
  logic [255:0] return_data;
  logic [1:0]   stripe_credit [4];
  logic [1:0]   vector_beat;
  logic         vector_last;
  logic [1:0]   vector_credit;
  logic         axi_error;
  logic [31:0]  axi_error_count;

  read_return #(
    .STORE_BEATS  (STORE_BEATS),
    .TILE_CREDITS (TILE_CREDITS)
  ) u_read_return (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_enable     (core_reset_n),
    .scan_en         (scan_en),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .stripe_valid    (return_valid),
    .return_frame    (return_frame),
    .return_data     (return_data),
    .stripe_credit   (stripe_credit),
    .vector_valid    (vector_beat),
    .vector_last     (vector_last),
    .vector_credit   (vector_credit),
    .error_clear     (restart_taken),
    .axi_error       (axi_error),
    .axi_error_count (axi_error_count)
  );


  // STATUS
  assign status.busy            = frame_active;
  assign status.axi_error       = axi_error;
  assign status.overrun_count   = overrun_count;
  assign status.axi_error_count = axi_error_count;
  assign status.excluded_count  = excluded_count;
  assign status.frame_count     = frame_count;

  // VECTOR ROW BUFFERS
  logic [8:0]  rows_released;
  logic [8:0]  rows_resident [2];
  logic [1:0]  write_active;
  logic        read_enable;
  logic [10:0] read_address;
  logic [30:0] read_data [2];
  logic [1:0]  fetch_busy;
  logic [22:0] vector_base [2];

  assign vector_base[0] = shadow.fwd_base;
  assign vector_base[1] = shadow.bwd_base;

  for (genvar f = 0; f < 2; f++) begin : g_field
    vector_row_buffer u_buffer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .scan_en         (scan_en),
      .frame_begin     (frame_start),
      .base            (vector_base[f]),
      .stride          (shadow.vec_stride),
      .row_entries     (frame_width[12:4]),
      .frame_rows      (frame_rows),
      .rows_released   (rows_released),
      .request         (vector_request[f]),
      .request_address (vector_address[f]),
      .request_length  (vector_length[f]),
      .grant           (vector_grant[f]),
      .beat_valid      (vector_beat[f]),
      .beat_last       (vector_last),
      .beat_data       (return_data),
      .beat_credit     (vector_credit[f]),
      .rows_resident   (rows_resident[f]),
      .write_active    (write_active[f]),
      .read_enable     (read_enable),
      .read_address    (read_address),
      .read_data       (read_data[f]),
      .busy            (fetch_busy[f])
    );
  end

  assign vector_busy = fetch_busy != 2'd0;

  // VECTOR FEEDS
  logic [3:0]  feed_request;
  logic [10:0] feed_address [4];
  logic [3:0]  feed_grant;
  logic [3:0]  feed_data_ready;
  logic [8:0]  rows_sent [4];
  logic [3:0]  vec_valid;
  logic [3:0]  vec_ready;
  logic [30:0] vec_fwd [4];
  logic [30:0] vec_bwd [4];

  vector_read_arbiter u_vector_read_arbiter (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_begin   (frame_start),
    .request       (feed_request),
    .address       (feed_address),
    .grant         (feed_grant),
    .data_ready    (feed_data_ready),
    .rows_sent     (rows_sent),
    .rows_released (rows_released),
    .write_active  (write_active != 2'd0),
    .read_enable   (read_enable),
    .read_address  (read_address)
  );

  for (genvar s = 0; s < 4; s++) begin : g_feed
    vector_feed u_feed (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .frame_begin  (frame_start),
      .first_col    (frame_x0[s][12:4]),
      .cols         (frame_cols),
      .rows         (frame_rows),
      .last_col     (frame_width[12:4] - 9'd1),
      .resident_fwd (rows_resident[0]),
      .resident_bwd (rows_resident[1]),
      .request      (feed_request[s]),
      .address      (feed_address[s]),
      .grant        (feed_grant[s]),
      .data_ready   (feed_data_ready[s]),
      .data_fwd     (read_data[0]),
      .data_bwd     (read_data[1]),
      .vec_valid    (vec_valid[s]),
      .vec_ready    (vec_ready[s]),
      .vec_fwd      (vec_fwd[s]),
      .vec_bwd      (vec_bwd[s]),
      .rows_sent    (rows_sent[s]),
      .done         (feed_done[s])
    );
  end

  // PIXEL STREAMS
  logic [3:0]  pix_valid;
  logic [3:0]  pix_ready;
  logic [29:0] pix_data [4];
  logic [3:0]  stream_valid;
  logic [3:0]  stream_ready;
  logic [29:0] stream_data [4];

  for (genvar s = 0; s < 4; s++) begin : g_pixel
    pixel_buffer u_buffer (
      .clk       (clk),
      .rst_n       (core_rst_n),
      .port_enable (core_reset_n),
      .in_valid    (pix_valid[s]),
      .in_ready    (pix_ready[s]),
      .in_data     (pix_data[s]),
      .out_valid   (stream_valid[s]),
      .out_ready   (stream_ready[s]),
      .out_data    (stream_data[s])
    );
  end

  assign pix0_valid      = stream_valid[0];
  assign pix1_valid      = stream_valid[1];
  assign pix2_valid      = stream_valid[2];
  assign pix3_valid      = stream_valid[3];
  assign pix0_data       = stream_data[0];
  assign pix1_data       = stream_data[1];
  assign pix2_data       = stream_data[2];
  assign pix3_data       = stream_data[3];
  assign stream_ready[0] = pix0_ready;
  assign stream_ready[1] = pix1_ready;
  assign stream_ready[2] = pix2_ready;
  assign stream_ready[3] = pix3_ready;

  // STRIPES
  for (genvar s = 0; s < 4; s++) begin : g_stripe
    interp_stripe u_stripe (
      .clk             (clk),
      .rst_n           (stripe_rst_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .scan_in         (scan_in[4*s +: 4]),
      .scan_out        (scan_out[4*s +: 4]),
      .frame_start     (frame_start),
      .frame_phase     (frame_phase),
      .frame_width     (frame_width),
      .frame_height    (frame_height),
      .frame_x0        (frame_x0[s]),
      .frame_cols      (frame_cols),
      .frame_rows      (frame_rows),
      .frame_busy      (stripe_busy[s]),
      .cfg_err_thresh  (shadow.err_thresh),
      .cfg_cons_thresh (shadow.cons_thresh),
      .cfg_fg_dist     (shadow.fg_dist),
      .cfg_excluded    (stripe_excluded[s]),
      .rd_req_valid    (tile_valid[s]),
      .rd_req_ready    (tile_ready[s]),
      .rd_req_frame    (tile_frame[s]),
      .rd_req_col      (tile_col[s]),
      .rd_req_pair     (tile_pair[s]),
      .rd_req_lines    (tile_lines[s]),
      .rd_ret_valid    (return_valid[s]),
      .rd_ret_frame    (return_frame),
      .rd_ret_data     (return_data),
      .rd_ret_credit   (stripe_credit[s]),
      .vec_valid       (vec_valid[s]),
      .vec_ready       (vec_ready[s]),
      .vec_fwd         (vec_fwd[s]),
      .vec_bwd         (vec_bwd[s]),
      .pix_valid       (pix_valid[s]),
      .pix_ready       (pix_ready[s]),
      .pix_data        (pix_data[s])
    );
  end

  // Top chains are stitched after synthesis
  assign scan_out[18:16] = 3'd0;

endmodule
