// Two-flop synchroniser for one level signal.
module sync_bit (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  // No reset: the stages follow their input within two edges
  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
