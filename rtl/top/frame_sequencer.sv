// Starts frames on sync events and steps through the phase sequence.
module frame_sequencer
  import interp_top_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,                // synchronous

  // SYNC AND CONFIGURATION
  input  logic        frame_sync,
  input  config_t     shadow,
  input  logic        outstanding,
  output logic        take,
  output logic        restart_taken,        // a configuration with restart was taken last cycle

  // FRAME STATE OF THE UNITS
  input  logic [3:0]  stripe_busy,          // stripe ports
  input  logic [15:0] stripe_excluded [4],  // stripe ports
  input  logic        vector_busy,
  input  logic        feeds_done,

  // FRAME FIELDS, REGISTERED
  output logic        frame_start,          // to the stripes and the top's units alike
  output logic [7:0]  frame_phase,
  output logic [12:0] frame_width,
  output logic [12:0] frame_height,
  output logic [12:0] frame_x0 [4],
  output logic [6:0]  frame_cols,
  output logic [8:0]  frame_rows,

  // STATUS
  output logic        frame_active,
  output logic [31:0] overrun_count,
  output logic [31:0] frame_count,
  output logic [17:0] excluded_count
);

  // SYNC EVENT
  logic sync_sample;
  logic sync_last;
  logic sync_event;

  // Input samples follow the pin in reset too, so an edge in the first cycle after reset counts
  always_ff @(posedge clk) begin
    sync_sample <= frame_sync;
    sync_last   <= sync_sample;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_event <= 1'b0;
    end else begin
      sync_event <= sync_sample && !sync_last;
    end
  end

  // STRIPE STATE
  logic [3:0]  busy_seen;
  logic [15:0] excluded_seen [4];
  logic [17:0] excluded_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= 4'd0;
    end else begin
      busy_seen <= stripe_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      excluded_seen[s] <= stripe_excluded[s];
    end
    excluded_sum <= 18'(excluded_seen[0]) + 18'(excluded_seen[1]) + 18'(excluded_seen[2]) + 18'(excluded_seen[3]);
  end

  // PHASE INDEX
  logic       idle;
  logic       starting;                 // a sync event was taken; the frame starts next cycle
  logic       took;                     // a configuration was taken last cycle
  logic [2:0] index;
  logic [2:0] last_index;
  logic [2:0] start_index;
  logic       frame_end;

  assign idle = !frame_active && !starting && !took;

  always_comb begin
    if (shadow.seq_len == 4'd0) begin
      last_index = 3'd0;
    end else if (shadow.seq_len > 4'd8) begin
      last_index = 3'd7;
    end else begin
      last_index = 3'(shadow.seq_len - 4'd1);
    end
  end

  // While disabled the block is idle, so a pending configuration is taken at once
  always_comb begin
    take = 1'b0;
    if (shadow.enable) begin
      take = sync_event && idle && outstanding;
    end else begin
      take = idle && outstanding;
    end
  end

  assign restart_taken = took && shadow.restart;
  assign start_index   = restart_taken ? 3'd0 : index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starting <= 1'b0;
      took     <= 1'b0;
    end else begin
      starting <= shadow.enable && sync_event && idle;
      took     <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index <= 3'd0;
    end else if (starting && shadow.enable) begin
      index <= (start_index >= last_index) ? 3'd0 : start_index + 3'd1;
    end else if (took) begin
      index <= start_index;
    end else if (shadow.enable && sync_event && !idle) begin
      index <= (index >= last_index) ? 3'd0 : index + 3'd1;
    end
  end

  // FRAME START
  logic       start_now;
  logic [7:0] phase_select;
  logic [10:0] quarter_width;

  assign start_now     = starting && shadow.enable;
  assign phase_select  = shadow.phase_seq[8*start_index +: 8];
  assign quarter_width = shadow.width[12:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= start_now;
    end
  end

  logic [10:0] stripe_width;
  logic [12:0] third_x0;

  always_ff @(posedge clk) begin
    if (start_now) begin
      frame_phase  <= phase_select;
      frame_width  <= shadow.width;
      frame_height <= shadow.height;
      stripe_width <= quarter_width;
      third_x0     <= 13'(quarter_width) + 13'({quarter_width, 1'b0});
    end
  end

  // Fields that are parts or multiples of these registers come straight from them
  assign frame_x0[0] = 13'd0;
  assign frame_x0[1] = {2'd0, stripe_width};
  assign frame_x0[2] = {1'd0, stripe_width, 1'd0};
  assign frame_x0[3] = third_x0;
  assign frame_cols  = frame_width[12:6];
  assign frame_rows  = frame_height[12:4];

  // FRAME END
  // The feeds clear their done flags on frame_start, so the end is looked for only after it
  assign frame_end = frame_active && !frame_start && feeds_done && !vector_busy && busy_seen == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
    end else if (start_now) begin
      frame_active <= 1'b1;
    end else if (frame_end) begin
      frame_active <= 1'b0;
    end
  end

  // COUNTERS
  // Each saturating counter flags its all-ones value one count early, so that no
  // 32-bit compare sits in front of its enable.
  logic overrun_full;
  logic frame_count_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_count    <= 32'd0;
      overrun_full     <= 1'b0;
      frame_count      <= 32'd0;
      frame_count_full <= 1'b0;
      excluded_count   <= 18'd0;
    end else begin
      if (shadow.enable && sync_event && !idle && !overrun_full) begin
        overrun_count <= overrun_count + 32'd1;
        overrun_full  <= overrun_count == 32'hffff_fffe;
      end
      if (start_now && !frame_count_full) begin
        frame_count      <= frame_count + 32'd1;
        frame_count_full <= frame_count == 32'hffff_fffe;
      end
      if (frame_end) begin
        excluded_count <= excluded_sum;
      end
    end
  end

endmodule
