// In-order output FIFO of 32 pixels and the pix_ port.
module pixel_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        frame_clear,

  input  logic [6:0]  block_columns,
  input  logic [8:0]  block_rows,

  input  logic        write,
  input  logic [29:0] write_pixel,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [29:0] pix_data,

  output logic        pixel_leave,
  output logic        frame_last_pixel
);

  // The output register is the FIFO's head entry, so the store holds the other 31.
  localparam int STORE = 31;

  logic [29:0] store [32];                 // the last entry is never read
  logic [4:0]  store_write;
  logic [4:0]  store_read;
  logic [4:0]  store_count;
  logic        output_free;
  logic        from_store;
  logic        bypass;
  logic        store_push;
  logic        output_load;
  logic        output_clock;

  assign pixel_leave = pix_valid & pix_ready;
  assign output_free = ~pix_valid | pix_ready;
  assign from_store  = output_free & (store_count != '0);
  assign bypass      = output_free & (store_count == '0) & write;
  assign store_push  = write & ~bypass;
  assign output_load = from_store | bypass;

  for (genvar e = 0; e < STORE; e++) begin : g_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (store_push && store_write == 5'(e)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    logic [29:0] pixel;

    always_ff @(posedge entry_clock) begin
      pixel <= write_pixel;
    end

    assign store[e] = pixel;
  end

  assign store[31] = '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= '0;
      store_read  <= '0;
      store_count <= '0;
      pix_valid   <= 1'b0;
    end else begin
      if (store_push)
        store_write <= (store_write == 5'(STORE - 1)) ? '0 : store_write + 5'd1;
      if (from_store)
        store_read <= (store_read == 5'(STORE - 1)) ? '0 : store_read + 5'd1;
      store_count <= store_count + 5'(store_push) - 5'(from_store);
      if (output_free)
        pix_valid <= output_load;
    end
  end

  clock_gate u_output_gate (.clk(clk), .enable(output_load), .scan_en(scan_en), .gated_clk(output_clock));

  always_ff @(posedge output_clock) begin
    pix_data <= from_store ? store[store_read] : write_pixel;
  end

`ifndef SYNTHESIS
  // The checks start with the first reset, since the state before it is arbitrary.
  bit checks_on = 1'b0;
  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_on <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n)
      assert (!(store_push && store_count == 5'(STORE) && !from_store))
        else $error("output FIFO overflow");
  end
`endif

  // FRAME END
  logic [7:0] position;
  logic [6:0] block_x;
  logic [8:0] block_y;

  assign frame_last_pixel = pixel_leave & (position == 8'hff) & (block_x == block_columns - 7'd1)
                            & (block_y == block_rows - 9'd1);

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      position <= '0;
      block_x  <= '0;
      block_y  <= '0;
    end else if (pixel_leave) begin
      position <= position + 8'd1;
      if (position == 8'hff) begin
        if (block_x == block_columns - 7'd1) begin
          block_x <= '0;
          block_y <= block_y + 9'd1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
    end
  end

endmodule
