// Frame interpolator top level: AXI read port, vector rows, sequencing, ring and four stripes.
module interp_top (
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
  logic core_reset_n;
  logic ring_reset_n;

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

  // VECTOR ROW BUFFERS
  logic [38:0] fwd_read_data;
  logic [38:0] bwd_read_data;

  sram_2048x39 u_vector_fwd (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (11'd0),
    .wdata (39'd0),
    .rdata (fwd_read_data)
  );

  sram_2048x39 u_vector_bwd (
    .clk   (clk),
    .ce    (1'b0),
    .we    (1'b0),
    .addr  (11'd0),
    .wdata (39'd0),
    .rdata (bwd_read_data)
  );

  // PORTS NOT YET DRIVEN
  assign scan_out       = '0;
  assign axi_arvalid    = 1'b0;
  assign axi_araddr     = '0;
  assign axi_arid       = '0;
  assign axi_arlen      = '0;
  assign axi_arsize     = 3'd5;
  assign axi_arburst    = 2'd1;
  assign axi_rready     = 1'b0;
  assign pix0_valid     = 1'b0;
  assign pix0_data      = '0;
  assign pix1_valid     = 1'b0;
  assign pix1_data      = '0;
  assign pix2_valid     = 1'b0;
  assign pix2_data      = '0;
  assign pix3_valid     = 1'b0;
  assign pix3_data      = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data  = '0;

endmodule
