// Reset synchroniser, asserted asynchronously and released after two edges.
module reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic meta;

  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      meta        <= 1'b0;
      reset_out_n <= 1'b0;
    end else begin
      meta        <= 1'b1;
      reset_out_n <= meta;
    end
  end

endmodule
