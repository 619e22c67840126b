// Two-entry pixel buffer between a stripe's pix_ port and its top-level stream.
module pixel_buffer (
  input  logic        clk,
  input  logic        rst_n,            // synchronous
  input  logic        port_enable,      // low from the first edge of a reset

  // STRIPE SIDE
  input  logic        in_valid,
  output logic        in_ready,         // registered
  input  logic [29:0] in_data,

  // PORT SIDE
  output logic        out_valid,        // registered
  input  logic        out_ready,
  output logic [29:0] out_data          // registered
);

  logic        second_valid;
  logic [29:0] second_data;
  logic        push;
  logic        pop;
  logic [1:0]  count;
  logic [1:0]  count_next;

  assign push       = in_valid && in_ready;
  assign pop        = out_valid && out_ready;
  assign count      = 2'(out_valid) + 2'(second_valid);
  assign count_next = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid    <= 1'b0;
      second_valid <= 1'b0;
      in_ready     <= 1'b0;
    end else begin
      out_valid    <= port_enable && count_next != 2'd0;
      second_valid <= count_next == 2'd2;
      in_ready     <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid || pop) begin
      out_data <= second_valid ? second_data : in_data;
    end
    // Loaded on every push behind a valid head; unused unless the head stays
    if (push && out_valid) begin
      second_data <= in_data;
    end
  end

endmodule
