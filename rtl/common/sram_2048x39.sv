// Single-port 2048x39 SRAM behind the kit macro.
module sram_2048x39 (
  input  logic        clk,
  input  logic        ce,      // access enable
  input  logic        we,      // write when ce is high
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata    // valid after the clock edge of the read, only then
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
