// Node of the configuration ring, holding the ring registers.
module ring_node
  import interp_top_pkg::*;
(
  input  logic        clk,              // ring_clk
  input  logic        rst_n,            // ring reset, synchronous

  // RING
  input  logic        in_valid,
  input  logic [7:0]  in_data,
  output logic        out_valid,
  output logic [7:0]  out_data,

  // REGISTERS
  output config_t     ring_config,
  output logic        apply,            // one cycle after the CONTROL write that set apply
  input  logic        apply_pending,
  input  status_t     status            // last snapshot from the core
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;

  logic [2:0]  flit_index;              // position of the next flit in its packet
  logic [1:0]  operation;
  logic        execute;                 // this node executes the packet
  logic [7:0]  address;
  logic [31:0] read_value;
  logic [23:0] write_low;               // data bytes 0 to 2 of a write
  logic [7:0]  flit_out;
  logic [31:0] register_value;
  logic        write_strobe;
  logic [31:0] write_value;
  logic [15:0] revision;

  // FLIT POSITION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_index <= 3'd0;
    end else if (in_valid) begin
      if (flit_index == 3'd5) begin
        flit_index <= 3'd0;
      end else begin
        flit_index <= flit_index + 3'd1;
      end
    end
  end

  // PACKET HEADER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation <= 2'd0;
      execute   <= 1'b0;
    end else if (in_valid && flit_index == 3'd0) begin
      operation <= in_data[7:6];
      execute   <= (in_data[5:0] == 6'd0) && (in_data[7:6] == OP_WRITE || in_data[7:6] == OP_READ);
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && flit_index == 3'd1) begin
      address <= in_data;
    end
  end

  // REVISION
  revision_ties #(.VALUE({BASE_REVISION, METAL_REVISION})) u_revision (
    .revision (revision)
  );

  // REGISTER READ
  always_comb begin
    register_value = 32'd0;
    case (in_data)
      8'h00: register_value = {29'd0, ring_config.restart, 1'b0, ring_config.enable};
      8'h04: register_value = {29'd0, status.axi_error, status.busy, apply_pending};
      8'h08: register_value = {ring_config.prev_base, 6'd0};
      8'h0c: register_value = {ring_config.cur_base, 6'd0};
      8'h10: register_value = {ring_config.fwd_base, 9'd0};
      8'h14: register_value = {ring_config.bwd_base, 9'd0};
      8'h18: register_value = {ring_config.frame_stride, 6'd0};
      8'h1c: register_value = {ring_config.vec_stride, 9'd0};
      8'h20: register_value = {3'd0, ring_config.height, 3'd0, ring_config.width};
      8'h24: register_value = ring_config.phase_seq[31:0];
      8'h28: register_value = ring_config.phase_seq[63:32];
      8'h2c: register_value = {28'd0, ring_config.seq_len};
      8'h30: register_value = {3'd0, ring_config.cons_thresh, 4'd0, ring_config.err_thresh};
      8'h34: register_value = {20'd0, ring_config.fg_dist};
      8'h38: register_value = status.overrun_count;
      8'h3c: register_value = status.axi_error_count;
      8'h40: register_value = {14'd0, status.excluded_count};
      8'h44: register_value = status.frame_count;
      8'h48: register_value = {16'd0, revision};
      default: register_value = 32'd0;
    endcase
  end

  // The value is taken when flit 1 arrives, as the read returns it
  always_ff @(posedge clk) begin
    if (in_valid && flit_index == 3'd1) begin
      read_value <= register_value;
    end
  end

  // WRITE DATA
  always_ff @(posedge clk) begin
    if (in_valid && flit_index == 3'd2) begin
      write_low[7:0] <= in_data;
    end
    if (in_valid && flit_index == 3'd3) begin
      write_low[15:8] <= in_data;
    end
    if (in_valid && flit_index == 3'd4) begin
      write_low[23:16] <= in_data;
    end
  end

  assign write_strobe = in_valid && flit_index == 3'd5 && execute && operation == OP_WRITE;
  assign write_value  = {in_data, write_low};

  // RING REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_config <= CONFIG_DEFAULT;
    end else if (write_strobe) begin
      case (address)
        8'h00: begin
          ring_config.enable  <= write_value[0];
          ring_config.restart <= write_value[2];
        end
        8'h08: ring_config.prev_base    <= write_value[31:6];
        8'h0c: ring_config.cur_base     <= write_value[31:6];
        8'h10: ring_config.fwd_base     <= write_value[31:9];
        8'h14: ring_config.bwd_base     <= write_value[31:9];
        8'h18: ring_config.frame_stride <= write_value[31:6];
        8'h1c: ring_config.vec_stride   <= write_value[31:9];
        8'h20: begin
          ring_config.width  <= write_value[12:0];
          ring_config.height <= write_value[28:16];
        end
        8'h24: ring_config.phase_seq[31:0]  <= write_value;
        8'h28: ring_config.phase_seq[63:32] <= write_value;
        8'h2c: ring_config.seq_len          <= write_value[3:0];
        8'h30: begin
          ring_config.err_thresh  <= write_value[11:0];
          ring_config.cons_thresh <= write_value[28:16];
        end
        8'h34: ring_config.fg_dist <= write_value[11:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      apply <= 1'b0;
    end else begin
      apply <= write_strobe && address == 8'h00 && write_value[1];
    end
  end

  // FORWARDING
  always_comb begin
    flit_out = in_data;
    case (flit_index)
      3'd0: begin
        if (in_data[7:6] == OP_WRITE || in_data[7:6] == OP_READ) begin
          flit_out = {in_data[7:6], in_data[5:0] - 6'd1};
        end
      end
      3'd2: if (execute && operation == OP_READ) flit_out = read_value[7:0];
      3'd3: if (execute && operation == OP_READ) flit_out = read_value[15:8];
      3'd4: if (execute && operation == OP_READ) flit_out = read_value[23:16];
      3'd5: if (execute && operation == OP_READ) flit_out = read_value[31:24];
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= flit_out;
  end

endmodule
