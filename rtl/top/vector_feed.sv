// Sends the nine vector beats of each block to one stripe.
module vector_feed (
  input  logic        clk,
  input  logic        rst_n,              // synchronous

  // FRAME
  input  logic        frame_begin,
  input  logic [8:0]  first_col,          // the stripe's first block column
  input  logic [6:0]  cols,               // block columns of the stripe
  input  logic [8:0]  rows,               // block rows
  input  logic [8:0]  last_col,           // last block column of the frame
  input  logic [8:0]  resident_fwd,       // rows written in each row buffer
  input  logic [8:0]  resident_bwd,

  // ROW BUFFER READS
  output logic        request,
  output logic [10:0] address,
  input  logic        grant,
  input  logic        data_ready,
  input  logic [30:0] data_fwd,
  input  logic [30:0] data_bwd,

  // STRIPE PORT
  output logic        vec_valid,
  input  logic        vec_ready,
  output logic [30:0] vec_fwd,
  output logic [30:0] vec_bwd,

  // PROGRESS
  output logic [8:0]  rows_sent,
  output logic        done
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_ROWS,
    ADDRESS,
    REQUEST,
    READ,
    HOLD
  } state_t;

  state_t     state;
  logic [6:0] block_col;                  // within the stripe
  logic [8:0] block_row;
  logic [8:0] frame_col;                  // first_col + block_col
  logic [3:0] beat;
  logic [8:0] west;
  logic [8:0] east;
  logic [1:0] north;                      // ring slots of the neighbour rows
  logic [1:0] south;
  logic [8:0] needed;
  logic       rows_ready;
  logic [8:0] neighbour_col;
  logic [1:0] neighbour_ring;
  logic       handshake;
  logic       last_beat;
  logic       row_end;
  logic       frame_done;

  // NEIGHBOURS
  // Block rows r-1 to r+1 must be resident, or r alone in the last row
  assign needed     = (block_row + 9'd1 == rows) ? rows : block_row + 9'd2;
  assign rows_ready = resident_fwd >= needed && resident_bwd >= needed;

  always_ff @(posedge clk) begin
    if (state == WAIT_ROWS) begin
      west  <= (frame_col == 9'd0) ? 9'd0 : frame_col - 9'd1;
      east  <= (frame_col == last_col) ? frame_col : frame_col + 9'd1;
      north <= (block_row == 9'd0) ? 2'd0 : block_row[1:0] - 2'd1;
      south <= (block_row + 9'd1 == rows) ? block_row[1:0] : block_row[1:0] + 2'd1;
    end
  end

  // Beats in the order centre, west, east, north, south, north-west, north-east, south-west, south-east
  always_comb begin
    case (beat)
      4'd1:    neighbour_col = west;
      4'd2:    neighbour_col = east;
      4'd5:    neighbour_col = west;
      4'd6:    neighbour_col = east;
      4'd7:    neighbour_col = west;
      4'd8:    neighbour_col = east;
      default: neighbour_col = frame_col;
    endcase
    case (beat)
      4'd3:    neighbour_ring = north;
      4'd4:    neighbour_ring = south;
      4'd5:    neighbour_ring = north;
      4'd6:    neighbour_ring = north;
      4'd7:    neighbour_ring = south;
      4'd8:    neighbour_ring = south;
      default: neighbour_ring = block_row[1:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (state == ADDRESS) begin
      address <= 11'(interp_top_pkg::ROW_ENTRIES) * 11'(neighbour_ring) + 11'(neighbour_col);
    end
  end

  // BEAT SEQUENCE
  assign request    = state == REQUEST;
  assign handshake  = vec_valid && vec_ready;
  assign last_beat  = beat == 4'd8;
  assign row_end    = last_beat && block_col == cols - 7'd1;
  assign frame_done = row_end && block_row + 9'd1 == rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      beat      <= 4'd0;
      block_col <= 7'd0;
      block_row <= 9'd0;
      frame_col <= 9'd0;
      rows_sent <= 9'd0;
    end else if (frame_begin) begin
      state     <= WAIT_ROWS;
      beat      <= 4'd0;
      block_col <= 7'd0;
      block_row <= 9'd0;
      frame_col <= first_col;
      rows_sent <= 9'd0;
    end else begin
      case (state)
        WAIT_ROWS: if (rows_ready) state <= ADDRESS;
        ADDRESS:   state <= REQUEST;
        REQUEST:   if (grant) state <= READ;
        READ:      if (data_ready) state <= HOLD;
        HOLD: begin
          if (handshake) begin
            if (!last_beat) begin
              beat  <= beat + 4'd1;
              state <= ADDRESS;
            end else if (frame_done) begin
              beat      <= 4'd0;
              rows_sent <= rows_sent + 9'd1;
              state     <= IDLE;
            end else if (row_end) begin
              beat      <= 4'd0;
              block_col <= 7'd0;
              block_row <= block_row + 9'd1;
              frame_col <= first_col;
              rows_sent <= rows_sent + 9'd1;
              state     <= WAIT_ROWS;
            end else begin
              beat      <= 4'd0;
              block_col <= block_col + 7'd1;
              frame_col <= frame_col + 9'd1;
              state     <= WAIT_ROWS;
            end
          end
        end
        default: ;
      endcase
    end
  end

  assign done = state == IDLE;

  // STRIPE PORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_valid <= 1'b0;
    end else if (state == READ && data_ready) begin
      vec_valid <= 1'b1;
    end else if (handshake) begin
      vec_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == READ && data_ready) begin
      vec_fwd <= data_fwd;
      vec_bwd <= data_bwd;
    end
  end

endmodule
