module xcheck_top_tb;

  // CLOCKS AND RUN SETTINGS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  bit   skip_reset;
  int   errors = 0;
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         frame_sync = 1'b0;
  logic [18:0]  scan_out;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [31:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid = '0;
  logic         axi_rlast = 1'b0;
  logic [3:0]   pix_valid;
  logic [29:0]  pix_data [4];
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  interp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (19'h0),
    .scan_out       (scan_out),
    .frame_sync     (frame_sync),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (256'h0),
    .axi_rresp      (2'b00),
    .axi_rlast      (axi_rlast),
    .pix0_valid     (pix_valid[0]),
    .pix0_ready     (1'b1),
    .pix0_data      (pix_data[0]),
    .pix1_valid     (pix_valid[1]),
    .pix1_ready     (1'b1),
    .pix1_data      (pix_data[1]),
    .pix2_valid     (pix_valid[2]),
    .pix2_ready     (1'b1),
    .pix2_data      (pix_data[2]),
    .pix3_valid     (pix_valid[3]),
    .pix3_ready     (1'b1),
    .pix3_data      (pix_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // CONTROL OUTPUTS KNOWN ONCE THE RESETS HAVE ACTED
  bit checking = 0;
  always @(posedge clk)
    if (checking && ($isunknown({axi_arvalid, axi_rready, pix_valid, ring_out_valid}) ||
                     (axi_arvalid === 1'b1 && $isunknown({axi_araddr, axi_arid, axi_arlen, axi_arsize, axi_arburst})))) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK unknown control output at %0t: axi_arvalid %b axi_rready %b pix_valid %b ring_out_valid %b arid %h",
                 $realtime, axi_arvalid, axi_rready, pix_valid, ring_out_valid, axi_arid);
    end

  // ACTIVITY
  int pixels = 0;
  int reads = 0;
  always @(posedge clk) begin
    int handed;
    handed = 0;
    for (int s = 0; s < 4; s++) if (pix_valid[s] === 1'b1) handed++;
    pixels <= pixels + handed;
    if (axi_arvalid === 1'b1) reads <= reads + 1;
  end

  // READ RESPONSES, ZERO DATA
  int burst_id [$];
  int burst_beats [$];
  int beat = 0;
  always @(posedge clk) begin
    if (!rst_n) begin
      burst_id.delete();
      burst_beats.delete();
      axi_rvalid <= 1'b0;
      beat = 0;
    end else begin
      if (axi_arvalid === 1'b1) begin
        burst_id.push_back(int'(axi_arid));
        burst_beats.push_back(int'(axi_arlen) + 1);
      end
      if (axi_rvalid && axi_rready === 1'b1) begin
        beat++;
        if (beat == burst_beats[0]) begin
          void'(burst_id.pop_front());
          void'(burst_beats.pop_front());
          beat = 0;
        end
      end
      if (burst_id.size() > 0) begin
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(burst_id[0]);
        axi_rlast <= (beat + 1 == burst_beats[0]);
      end else begin
        axi_rvalid <= 1'b0;
      end
    end
  end

  // RING WRITES
  task automatic ring_write(input logic [7:0] address, input logic [31:0] data);
    logic [7:0] flits [6];
    flits = '{8'h40, address, data[7:0], data[15:8], data[23:16], data[31:24]};
    foreach (flits[n]) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flits[n];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    #40;
    checking = 1;
    #60;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #100;
    ring_write(8'h20, {3'b0, 13'd16, 3'b0, 13'd128});
    ring_write(8'h18, 32'd512);
    ring_write(8'h1C, 32'd512);
    ring_write(8'h0C, 32'h0001_0000);
    ring_write(8'h10, 32'h0002_0000);
    ring_write(8'h14, 32'h0003_0000);
    ring_write(8'h00, 32'h3);
    #100;
    @(negedge clk);
    frame_sync = 1'b1;
    #10;
    frame_sync = 1'b0;
    #8000;
    $display("XCHECK %0d bursts, %0d pixels", reads, pixels);
    if (errors != 0) begin
      $error("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
