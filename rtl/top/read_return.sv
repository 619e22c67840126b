// Returns AXI read beats to the stripes and vector buffers against credits.
module read_return
  import interp_top_pkg::*;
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
  output logic         axi_error,
  output logic [31:0]  axi_error_count
);

  localparam int REQUESTERS = 10;

  // INPUT REGISTER
  logic         input_valid;
  logic [3:0]   input_id;
  logic         input_last;
  logic         input_error;
  logic [255:0] input_data;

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
    input_data  <= axi_rdata;
  end

  // ERROR COUNT
  // The all-ones value is flagged one count early, so that no 32-bit compare sits
  // in front of the counter's enable.
  logic error_count_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_error        <= 1'b0;
      axi_error_count  <= 32'd0;
      error_count_full <= 1'b0;
    end else if (input_valid && input_error) begin
      axi_error <= 1'b1;
      if (!error_count_full) begin
        axi_error_count  <= axi_error_count + 32'd1;
        error_count_full <= axi_error_count == 32'hffff_fffe;
      end
    end
  end

  // CREDITS
  logic [3:0] credit [REQUESTERS];
  logic [1:0] credit_seen [4];
  logic [REQUESTERS-1:0] credit_return;
  logic [REQUESTERS-1:0] credit_spend;
  logic [REQUESTERS-1:0] has_credit;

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
      for (int i = 0; i < REQUESTERS; i++) begin
        credit[i] <= credit[i] + 4'(credit_return[i]) - 4'(credit_spend[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      has_credit[i] = credit[i] != 4'd0;
    end
  end

  // SKID BUFFER
  logic [1:0]   skid_count;
  logic [3:0]   first_id;               // oldest beat in the skid buffer
  logic         first_last;
  logic [255:0] first_data;
  logic [3:0]   second_id;
  logic         second_last;
  logic [255:0] second_data;
  logic         head_from_skid;
  logic         head_valid;
  logic [3:0]   head_id;
  logic         head_last;
  logic         head_sendable;
  logic         pop;
  logic         pop_skid;
  logic         push;
  logic [1:0]   count_after_pop;
  logic [1:0]   count_next;
  logic         load_first;
  logic         load_second;
  logic         first_clk;
  logic         second_clk;

  assign head_from_skid = skid_count != 2'd0;
  assign head_valid     = head_from_skid || input_valid;
  assign head_id        = head_from_skid ? first_id : input_id;
  assign head_last      = head_from_skid ? first_last : input_last;

  // A beat with an ID that was never issued has no destination and is dropped
  assign head_sendable  = (head_id >= 4'(REQUESTERS)) || has_credit[head_id];
  assign pop            = head_valid && head_sendable;
  assign pop_skid       = pop && head_from_skid;
  assign push           = input_valid && !(pop && !head_from_skid);
  assign count_after_pop = skid_count - 2'(pop_skid);
  assign count_next     = count_after_pop + 2'(push);
  assign load_first     = (pop_skid && (skid_count == 2'd2 || push)) || (skid_count == 2'd0 && push);
  assign load_second    = push && count_after_pop == 2'd1;

  always_comb begin
    for (int i = 0; i < REQUESTERS; i++) begin
      credit_spend[i] = pop && head_id == 4'(i);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= count_next;
    end
  end

  clock_gate u_first_gate (
    .clk       (clk),
    .enable    (load_first),
    .scan_en   (scan_en),
    .gated_clk (first_clk)
  );

  clock_gate u_second_gate (
    .clk       (clk),
    .enable    (load_second),
    .scan_en   (scan_en),
    .gated_clk (second_clk)
  );

  always_ff @(posedge first_clk) begin
    if (skid_count == 2'd2) begin
      first_id   <= second_id;
      first_last <= second_last;
      first_data <= second_data;
    end else begin
      first_id   <= input_id;
      first_last <= input_last;
      first_data <= input_data;
    end
  end

  always_ff @(posedge second_clk) begin
    second_id   <= input_id;
    second_last <= input_last;
    second_data <= input_data;
  end

  // The port takes a beat only while the skid buffer can hold it and the beat
  // that may already be in the input register, whatever the credits do.
  // The unregistered reset closes the port one edge ahead of the synchronous reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= port_enable && ((count_next == 2'd0) || (count_next == 2'd1 && !axi_rready));
    end
  end

  // BROADCAST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_valid <= 4'd0;
      vector_valid <= 2'd0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        stripe_valid[s] <= pop && head_id[3:1] == 3'(s);
      end
      vector_valid[0] <= pop && head_id == 4'd8;
      vector_valid[1] <= pop && head_id == 4'd9;
    end
  end

  always_ff @(posedge clk) begin
    return_frame <= head_id[0];
    vector_last  <= head_last;
    return_data  <= head_from_skid ? first_data : input_data;
  end

endmodule
