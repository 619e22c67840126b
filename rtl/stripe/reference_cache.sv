// Reference cache of one source frame: four banks of two 256x64 macros.
module reference_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // bank reads, bank index {line parity, word parity}
  input  logic [3:0]   read_enable,
  input  logic [7:0]   read_address [4],
  output logic [119:0] read_word [4],

  // fills
  input  logic [1:0]   fill_enable,        // per word parity
  input  logic [7:0]   fill_address,
  input  logic [119:0] fill_line0,
  input  logic [119:0] fill_line1
);

  logic [63:0] rdata_lo [4];
  logic [63:0] rdata_hi [4];
  logic [3:0]  bank_ce;
  logic [3:0]  bank_we;
  logic [7:0]  bank_address [4];
  logic [63:0] wdata_lo [4];
  logic [63:0] wdata_hi [4];

  // BANK PORTS
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_we[b]      = fill_enable[b & 1] & ~read_enable[b];
      bank_ce[b]      = read_enable[b] | bank_we[b];
      bank_address[b] = read_enable[b] ? read_address[b] : fill_address;
      wdata_lo[b]     = {4'b0, ((b >> 1) == 0) ? fill_line0[59:0] : fill_line1[59:0]};
      wdata_hi[b]     = {4'b0, ((b >> 1) == 0) ? fill_line0[119:60] : fill_line1[119:60]};
      read_word[b]    = {rdata_hi[b][59:0], rdata_lo[b][59:0]};
    end
  end

  // MACROS
  sram_256x64 u_bank_l0_w0_lo (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_address[0]), .wdata(wdata_lo[0]), .rdata(rdata_lo[0]));
  sram_256x64 u_bank_l0_w0_hi (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_address[0]), .wdata(wdata_hi[0]), .rdata(rdata_hi[0]));
  sram_256x64 u_bank_l0_w1_lo (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_address[1]), .wdata(wdata_lo[1]), .rdata(rdata_lo[1]));
  sram_256x64 u_bank_l0_w1_hi (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_address[1]), .wdata(wdata_hi[1]), .rdata(rdata_hi[1]));
  sram_256x64 u_bank_l1_w0_lo (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_address[2]), .wdata(wdata_lo[2]), .rdata(rdata_lo[2]));
  sram_256x64 u_bank_l1_w0_hi (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_address[2]), .wdata(wdata_hi[2]), .rdata(rdata_hi[2]));
  sram_256x64 u_bank_l1_w1_lo (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_address[3]), .wdata(wdata_lo[3]), .rdata(rdata_lo[3]));
  sram_256x64 u_bank_l1_w1_hi (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_address[3]), .wdata(wdata_hi[3]), .rdata(rdata_hi[3]));

endmodule
