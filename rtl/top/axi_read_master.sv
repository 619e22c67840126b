// Round-robin AXI read master for the tile queues and the vector fetchers.
module axi_read_master (
  input  logic         clk,
  input  logic         rst_n,               // synchronous

  // ADDRESSING
  input  logic [25:0]  prev_base,           // address bits 31:6
  input  logic [25:0]  cur_base,
  input  logic [25:0]  frame_stride,

  // TILE REQUESTS, ONE PORT PER STRIPE
  input  logic [3:0]   tile_valid,
  output logic [3:0]   tile_ready,
  input  logic [3:0]   tile_frame,
  input  logic [8:0]   tile_col [4],
  input  logic [11:0]  tile_pair [4],
  input  logic [1:0]   tile_lines [4],

  // VECTOR ROW REQUESTS
  input  logic [1:0]   vector_valid,        // forward, backward
  input  logic [24:0]  vector_address [2],  // address bits 31:7
  input  logic [3:0]   vector_length [2],   // ARLEN
  output logic [1:0]   vector_grant,

  // AXI AR CHANNEL
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [3:0]   axi_arid,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst
);

  localparam int REQUESTERS = 10;
  localparam int COMMANDS   = 4;          // command queue slots, reserved at grant

  // TILE QUEUES
  logic [1:0]  head_valid [4];
  logic [8:0]  head_col [4][2];
  logic [11:0] head_pair [4][2];
  logic [1:0]  head_lines [4][2];
  logic [1:0]  queue_pop [4];

  for (genvar s = 0; s < 4; s++) begin : g_queue
    tile_request_queue u_queue (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (tile_valid[s]),
      .req_ready  (tile_ready[s]),
      .req_frame  (tile_frame[s]),
      .req_col    (tile_col[s]),
      .req_pair   (tile_pair[s]),
      .req_lines  (tile_lines[s]),
      .head_valid (head_valid[s]),
      .head_col   (head_col[s]),
      .head_pair  (head_pair[s]),
      .head_lines (head_lines[s]),
      .pop        (queue_pop[s])
    );
  end

  // ROUND ROBIN
  logic [REQUESTERS-1:0] request;
  logic [REQUESTERS-1:0] after_last;      // requesters after the last one served
  logic [REQUESTERS-1:0] masked;
  logic [3:0]            last_served;
  logic [3:0]            winner;
  logic                  grant;
  logic [2:0]            slots;           // free command slots not yet reserved
  logic                  slot_release;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      request[2*s]   = head_valid[s][0];
      request[2*s+1] = head_valid[s][1];
    end
    request[8] = vector_valid[0];
    request[9] = vector_valid[1];
    for (int i = 0; i < REQUESTERS; i++) begin
      after_last[i] = 4'(i) > last_served;
    end
    masked = request & after_last;
  end

  always_comb begin
    winner = 4'd0;
    if (masked != '0) begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (masked[i]) winner = 4'(i);
      end
    end else begin
      for (int i = REQUESTERS - 1; i >= 0; i--) begin
        if (request[i]) winner = 4'(i);
      end
    end
  end

  assign grant = request != '0 && slots != 3'd0;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      queue_pop[s][0] = grant && winner == 4'(2*s);
      queue_pop[s][1] = grant && winner == 4'(2*s+1);
    end
    vector_grant[0] = grant && winner == 4'd8;
    vector_grant[1] = grant && winner == 4'd9;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_served <= 4'(REQUESTERS - 1);
      slots       <= 3'(COMMANDS);
    end else begin
      if (grant) begin
        last_served <= winner;
      end
      slots <= slots - 3'(grant) + 3'(slot_release);
    end
  end

  // GRANT STAGE
  logic        grant_valid;
  logic [3:0]  grant_id;
  logic        grant_tile;
  logic [25:0] grant_base;
  logic [8:0]  grant_col;
  logic [11:0] grant_pair;
  logic [1:0]  grant_lines;
  logic [3:0]  grant_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_id <= winner;
    if (winner[3]) begin
      grant_tile   <= 1'b0;
      grant_base   <= {vector_address[winner[0]], 1'd0};
      grant_col    <= 9'd0;
      grant_pair   <= 12'd0;
      grant_lines  <= 2'b01;
      grant_length <= vector_length[winner[0]];
    end else begin
      grant_tile   <= 1'b1;
      grant_base   <= winner[0] ? cur_base : prev_base;
      grant_col    <= head_col[winner[2:1]][winner[0]];
      grant_pair   <= head_pair[winner[2:1]][winner[0]];
      grant_lines  <= head_lines[winner[2:1]][winner[0]];
      grant_length <= 4'd1;
    end
  end

  // PRODUCT STAGE
  // The line offset 2*pair*stride, in 64-byte units, is summed from 2-bit slices of the pair,
  // each of which picks 0, 1, 2 or 3 strides. Only the product modulo 2^25 is needed.
  logic [24:0] stride_triple;
  logic [24:0] slice_product [6];
  logic        product_valid;
  logic [3:0]  product_id;
  logic        product_tile;
  logic [1:0]  product_lines;
  logic [3:0]  product_length;
  logic [25:0] product_base;
  logic [24:0] product_low;
  logic [20:0] product_mid;
  logic [16:0] product_high;

  always_ff @(posedge clk) begin
    stride_triple <= frame_stride[24:0] + {frame_stride[23:0], 1'b0};
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      case (grant_pair[2*k +: 2])
        2'd1:    slice_product[k] = frame_stride[24:0];
        2'd2:    slice_product[k] = {frame_stride[23:0], 1'b0};
        2'd3:    slice_product[k] = stride_triple;
        default: slice_product[k] = 25'd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_id     <= grant_id;
    product_tile   <= grant_tile;
    product_lines  <= grant_lines;
    product_length <= grant_length;
    product_base   <= grant_base + 26'(grant_col);
    product_low    <= slice_product[0] + {slice_product[1][22:0], 2'd0};
    product_mid    <= slice_product[2][20:0] + {slice_product[3][18:0], 2'd0};
    product_high   <= slice_product[4][16:0] + {slice_product[5][14:0], 2'd0};
  end

  // OFFSET STAGE
  logic        offset_valid;
  logic [3:0]  offset_id;
  logic        offset_tile;
  logic        offset_both;
  logic [3:0]  offset_length;
  logic [25:0] offset_base;
  logic [24:0] line_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
    end else begin
      offset_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_id     <= product_id;
    offset_tile   <= product_tile;
    offset_both   <= product_lines == 2'b11;
    offset_length <= product_length;
    if (product_lines == 2'b10) begin
      offset_base <= product_base + frame_stride;
    end else begin
      offset_base <= product_base;
    end
    line_offset   <= product_low + {product_mid, 4'd0} + {product_high, 8'd0};
  end

  // ADDRESS STAGE
  logic        address_valid;
  logic [3:0]  address_id;
  logic        address_pair;            // both lines of a tile
  logic [3:0]  address_length;
  logic [25:0] address_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else begin
      address_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    address_id     <= offset_id;
    address_pair   <= offset_tile && offset_both;
    address_length <= offset_length;
    address_sum    <= offset_base + {line_offset, 1'b0};
  end

  // COMMAND QUEUE
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  queued;
  logic [3:0]  command_id [COMMANDS];
  logic        command_pair [COMMANDS];
  logic [3:0]  command_length [COMMANDS];
  logic [25:0] command_address [COMMANDS];
  logic        command_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot  <= 2'd0;
      queued     <= 3'd0;
    end else begin
      write_slot <= write_slot + 2'(address_valid);
      read_slot  <= read_slot + 2'(command_pop);
      queued     <= queued + 3'(address_valid) - 3'(command_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (address_valid) begin
      command_id[write_slot]      <= address_id;
      command_pair[write_slot]    <= address_pair;
      command_length[write_slot]  <= address_length;
      command_address[write_slot] <= address_sum;
    end
  end

  assign slot_release = command_pop;

  // AR CHANNEL
  // A tile's second line follows its first burst directly, one frame stride on.
  // A tile of one line is one burst, with line 2*pair+1 offset at the offset stage.
  logic        advance;
  logic        second_line;
  logic [25:0] address_q;
  logic [3:0]  length_q;

  assign advance     = !axi_arvalid || axi_arready;
  assign command_pop = advance && !second_line && queued != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_arvalid <= 1'b0;
      second_line <= 1'b0;
    end else if (advance) begin
      if (second_line) begin
        axi_arvalid <= 1'b1;
        second_line <= 1'b0;
      end else begin
        axi_arvalid <= queued != 3'd0;
        second_line <= queued != 3'd0 && command_pair[read_slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (second_line) begin
        address_q <= address_q + frame_stride;
      end else begin
        address_q <= command_address[read_slot];
        axi_arid  <= command_id[read_slot];
        length_q  <= command_length[read_slot];
      end
    end
  end

  assign axi_araddr  = {address_q, 6'd0};
  assign axi_arlen   = {4'd0, length_q};
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'd1;

endmodule
