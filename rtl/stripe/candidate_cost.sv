// Cost of one background candidate for one pixel: its error plus the distance to the neighbour's centre.
module candidate_cost #(
  parameter int DX = 0,
  parameter int DY = 0
) (
  input  logic [3:0]  i,
  input  logic [3:0]  j,
  input  logic [9:0]  error,
  output logic [10:0] cost
);

  // |i - (16*d + 8)| for d = -1, 0 and 1
  function automatic logic [4:0] distance(input logic [3:0] p, input int d);
    if (d < 0)
      return 5'(p) + 5'd8;
    else if (d > 0)
      return 5'd24 - 5'(p);
    else
      return (p >= 4'd8) ? 5'(p - 4'd8) : 5'(4'd8 - p);
  endfunction

  assign cost = 11'(error) + 11'(distance(i, DX)) + 11'(distance(j, DY));

endmodule
