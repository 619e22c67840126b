// Tie cells that hold the layout revision, one cell for each bit.
module revision_ties #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] revision
);

  // Each bit keeps its own cell through synthesis and layout, so that a metal-only change can re-tie it to a
  // spare tie cell of the other kind.
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_bit
    if (VALUE[bit_index]) begin : g_high
      TIEHIx1_ASAP7_75t_R u_tie (.H(revision[bit_index]));
    end else begin : g_low
      TIELOx1_ASAP7_75t_R u_tie (.L(revision[bit_index]));
    end
  end

endmodule
