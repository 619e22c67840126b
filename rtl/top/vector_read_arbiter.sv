// Shares the vector macros' port among the four feeds, after the row writes.
module vector_read_arbiter (
  input  logic        clk,
  input  logic        rst_n,              // synchronous
  input  logic        frame_begin,

  // FEEDS
  input  logic [3:0]  request,
  input  logic [10:0] address [4],
  output logic [3:0]  grant,
  output logic [3:0]  data_ready,         // the read data registers hold this feed's entries
  input  logic [8:0]  rows_sent [4],
  output logic [8:0]  rows_released,      // rows that every feed has finished

  // ROW BUFFERS
  input  logic        write_active,       // either macro is written this cycle
  output logic        read_enable,
  output logic [10:0] read_address
);

  // ROUND ROBIN
  logic [1:0] last_served;
  logic [1:0] winner;
  logic [3:0] after_last;
  logic [3:0] masked;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      after_last[i] = 2'(i) > last_served;
    end
    masked = request & after_last;
    winner = 2'd0;
    if (masked != 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (masked[i]) winner = 2'(i);
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        if (request[i]) winner = 2'(i);
      end
    end
  end

  assign read_enable  = request != 4'd0 && !write_active;
  assign read_address = address[winner];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      grant[i] = read_enable && winner == 2'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 2'd3;
    end else if (read_enable) begin
      last_served <= winner;
    end
  end

  // READ DATA ALIGNMENT
  logic [3:0] granted [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted[0] <= 4'd0;
      granted[1] <= 4'd0;
      data_ready <= 4'd0;
    end else begin
      granted[0] <= grant;
      granted[1] <= granted[0];
      data_ready <= granted[1];
    end
  end

  // RELEASED ROWS
  // Cleared on frame_begin, since the feeds' counts of the last frame are still in the pipeline
  logic [8:0] lower [2];

  always_ff @(posedge clk) begin
    if (!rst_n || frame_begin) begin
      lower[0]      <= 9'd0;
      lower[1]      <= 9'd0;
      rows_released <= 9'd0;
    end else begin
      lower[0]      <= rows_sent[0] < rows_sent[1] ? rows_sent[0] : rows_sent[1];
      lower[1]      <= rows_sent[2] < rows_sent[3] ? rows_sent[2] : rows_sent[3];
      rows_released <= lower[0] < lower[1] ? lower[0] : lower[1];
    end
  end

endmodule
