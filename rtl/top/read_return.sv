// Holds AXI read beats in a shared store and sends them to their destinations against credits.
module read_return
  import interp_top_pkg::*;
#(
  parameter int STORE_BEATS  = 32,
  parameter int TILE_CREDITS = 8            // the stripe's landing depth
)
(
  input  logic         clk,
  input  logic         rst_n,               // synchronous
  input  logic         port_enable,         // low from the first edge of a reset
  input  logic         scan_en,

  // AXI R CHANNEL
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // STRIPES
  output logic [3:0]   stripe_valid,        // rd_ret_valid of each stripe
  output logic         return_frame,        // rd_ret_frame, shared
  output logic [255:0] return_data,         // rd_ret_data, shared
  input  logic [1:0]   stripe_credit [4],   // rd_ret_credit of each stripe

  // VECTOR ROW BUFFERS
  output logic [1:0]   vector_valid,        // forward, backward
  output logic         vector_last,
  input  logic [1:0]   vector_credit,

  // ERRORS
  input  logic         error_clear,         // a configuration with restart was taken last cycle
  output logic         axi_error,
  output logic [31:0]  axi_error_count
);

  localparam int QUEUES = 10;
  localparam int INDEX  = $clog2(STORE_BEATS);
  localparam int COUNT  = $clog2(STORE_BEATS + 1);

  // INPUT REGISTER
  logic         input_valid;
  logic [3:0]   input_id;
  logic         input_last;
  logic         input_error;
  logic [247:0] input_data;               // bits 30:0 of each word; bit 31 is zero in every format

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= axi_rvalid && axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    input_id    <= axi_rid;
    input_last  <= axi_rlast;
    input_error <= axi_rresp[1];
    for (int k = 0; k < 8; k++) begin
      input_data[31*k +: 31] <= axi_rdata[32*k +: 31];
    end
  end

  // ERROR FLAG AND COUNT
  // An error in the cycle of a restart's clear sets the flag again.
  logic error_now;

  assign error_now = input_valid && input_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error <= 1'b0;
    end else begin
      axi_error <= error_now || (axi_error && !error_clear);
    end
  end

  // The all-ones value is flagged one count early, so that no 32-bit compare sits
  // in front of the counter's enable.
  logic error_count_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error_count  <= 32'd0;
      error_count_full <= 1'b0;
    end else if (error_now) begin
      if (!error_count_full) begin
        axi_error_count  <= axi_error_count + 32'd1;
        error_count_full <= axi_error_count == 32'hffff_fffe;
      end
    end
  end

  // CREDITS
  logic [3:0]        credit [QUEUES];
  logic [1:0]        credit_seen [4];
  logic [QUEUES-1:0] credit_return;
  logic [QUEUES-1:0] credit_spend;
  logic [QUEUES-1:0] has_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        credit_seen[s] <= 2'd0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        credit_seen[s] <= stripe_credit[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      credit_return[2*s]   = credit_seen[s][0];
      credit_return[2*s+1] = credit_seen[s][1];
    end
    credit_return[8] = vector_credit[0];
    credit_return[9] = vector_credit[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        credit[i] <= 4'(TILE_CREDITS);
      end
      credit[8] <= 4'(VECTOR_CREDITS);
      credit[9] <= 4'(VECTOR_CREDITS);
    end else begin
      for (int i = 0; i < QUEUES; i++) begin
        credit[i] <= credit[i] + 4'(credit_return[i]) - 4'(credit_spend[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUES; i++) begin
      has_credit[i] = credit[i] != 4'd0;
    end
  end

  // FREE PLACES
  // A beat with an ID that was never issued has no destination and is dropped
  logic [STORE_BEATS-1:0] free;
  logic [STORE_BEATS-1:0] allocate;       // lowest free entry, one-hot
  logic [STORE_BEATS-1:0] release_entry;
  logic [INDEX-1:0]       allocate_index;
  logic [COUNT-1:0]       free_count;
  logic [COUNT-1:0]       free_next;
  logic                   store_write;
  logic                   release_valid;
  logic [INDEX-1:0]       release_index;

  assign store_write = input_valid && input_id < 4'(QUEUES);

  always_comb begin
    allocate       = '0;
    allocate_index = '0;
    for (int e = STORE_BEATS - 1; e >= 0; e--) begin
      if (free[e]) begin
        allocate       = '0;
        allocate[e]    = 1'b1;
        allocate_index = INDEX'(e);
      end
    end
  end

  always_comb begin
    release_entry = '0;
    release_entry[release_index] = release_valid;
  end

  assign free_next = free_count - COUNT'(store_write) + COUNT'(release_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free       <= '1;
      free_count <= COUNT'(STORE_BEATS);
    end else begin
      free       <= (free & ~(allocate & {STORE_BEATS{store_write}})) | release_entry;
      free_count <= free_next;
    end
  end

  // The port takes a beat only while a place is left for it after the beat in the
  // input register and the one that the port may be taking now.
  // The unregistered reset closes the port one edge ahead of the synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= port_enable && free_next > COUNT'(axi_rready);
    end
  end

  // ENTRIES
  logic [247:0] entry_data [STORE_BEATS];
  logic         entry_last [STORE_BEATS];

  for (genvar e = 0; e < STORE_BEATS; e++) begin : g_entry
    logic         entry_clk;
    logic [247:0] data;
    logic         last;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (store_write && allocate[e]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= input_data;
      last <= input_last;
    end

    assign entry_data[e] = data;
    assign entry_last[e] = last;
  end

  // QUEUES
  // Each destination's queue is a linked list through the entries, head first
  logic [INDEX-1:0] next [STORE_BEATS];
  logic [INDEX-1:0] head [QUEUES];
  logic [INDEX-1:0] tail [QUEUES];
  logic [COUNT-1:0] queued [QUEUES];
  logic [INDEX-1:0] head_next [QUEUES];
  logic [QUEUES-1:0] push;
  logic [QUEUES-1:0] pop;
  logic [COUNT-1:0] queued_after_pop [QUEUES];

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      push[q]             = store_write && input_id == 4'(q);
      queued_after_pop[q] = queued[q] - COUNT'(pop[q]);
      head_next[q]        = next[head[q]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < QUEUES; q++) begin
        queued[q] <= '0;
      end
    end else begin
      for (int q = 0; q < QUEUES; q++) begin
        queued[q] <= queued_after_pop[q] + COUNT'(push[q]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (push[q] && queued_after_pop[q] == '0) begin
        head[q] <= allocate_index;
      end else if (pop[q]) begin
        head[q] <= head_next[q];
      end
      if (push[q]) begin
        tail[q] <= allocate_index;
      end
    end
  end

  // A push behind a queue's tail links the new entry; with the queue emptied by a
  // pop in the same cycle the new entry becomes the head instead.
  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUES; q++) begin
      if (push[q] && queued_after_pop[q] != '0) begin
        next[tail[q]] <= allocate_index;
      end
    end
  end

  // SEND CHOICE
  // Round robin over queues whose head has a credit, after the last one served
  logic [QUEUES-1:0] ready_queue;
  logic [QUEUES-1:0] after_last;
  logic [QUEUES-1:0] masked;
  logic [3:0]        last_served;
  logic [3:0]        winner;
  logic              send;
  logic              send_valid;
  logic [3:0]        send_queue;
  logic [INDEX-1:0]  send_index;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      ready_queue[q] = queued[q] != '0 && has_credit[q];
      after_last[q]  = 4'(q) > last_served;
    end
    masked = ready_queue & after_last;
  end

  always_comb begin
    winner = 4'd0;
    if (masked != '0) begin
      for (int q = QUEUES - 1; q >= 0; q--) begin
        if (masked[q]) winner = 4'(q);
      end
    end else begin
      for (int q = QUEUES - 1; q >= 0; q--) begin
        if (ready_queue[q]) winner = 4'(q);
      end
    end
  end

  assign send = ready_queue != '0;

  always_comb begin
    for (int q = 0; q < QUEUES; q++) begin
      pop[q]          = send && winner == 4'(q);
      credit_spend[q] = pop[q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 4'(QUEUES - 1);
      send_valid  <= 1'b0;
    end else begin
      if (send) begin
        last_served <= winner;
      end
      send_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    send_queue <= winner;
    send_index <= head[winner];
  end

  // READ SELECT AND BROADCAST
  // The entry is freed as it is read, so it cannot be written again before it leaves
  assign release_valid = send_valid;
  assign release_index = send_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_valid <= 4'd0;
      vector_valid <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        stripe_valid[s] <= send_valid && send_queue[3:1] == 3'(s);
      end
      vector_valid[0] <= send_valid && send_queue == 4'd8;
      vector_valid[1] <= send_valid && send_queue == 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    return_frame <= send_queue[0];
    vector_last  <= entry_last[send_index];
    for (int k = 0; k < 8; k++) begin
      return_data[32*k +: 32] <= {1'b0, entry_data[send_index][31*k +: 31]};
    end
  end

endmodule
