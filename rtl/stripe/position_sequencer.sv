// Position issue with refetch slots and output credit, frame state and block retirement.
module position_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // FRAME
  input  logic        frame_start,
  input  logic        frame_last_pixel,
  output logic        frame_busy,
  output logic        frame_clear,
  output logic        frame_active,
  output logic        frame_active_next,
  input  logic [6:0]  block_columns,
  input  logic [8:0]  block_rows,

  // ISSUE
  input  logic [3:0]  block_ready,
  input  logic        e8_occluded,
  input  logic        pixel_leave,
  output logic        issue,
  output logic [1:0]  issue_slot,
  output logic [7:0]  issue_position,      // {j, i}

  // POSITION PIPELINE
  output logic        e1_valid,
  output logic [1:0]  e1_slot,
  output logic [7:0]  e1_position,
  output logic        e6_valid,
  output logic        e7_valid,
  output logic [1:0]  e7_slot,
  output logic [1:0]  e8_slot,
  output logic [7:0]  e8_position,
  output logic        retire
);

  localparam int CREDITS = 32;
  localparam int STAGES = 10;

  // FRAME STATE
  logic issue_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_busy  <= 1'b0;
      frame_clear <= 1'b0;
    end else begin
      frame_clear <= frame_start;
      if (frame_start)
        frame_busy <= 1'b1;
      else if (frame_last_pixel)
        frame_busy <= 1'b0;
    end
  end

  assign frame_active      = frame_busy & ~frame_clear;
  assign frame_active_next = rst_n & ~frame_start & frame_busy & ~frame_last_pixel;

  // ISSUE
  logic [5:0] credits;
  logic [6:0] block_x;
  logic [8:0] block_y;

  assign issue = frame_active & ~issue_done & block_ready[issue_slot] & ~e8_occluded & (credits != '0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits <= 6'(CREDITS);
    else
      credits <= credits - 6'(issue) + 6'(pixel_leave);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear) begin
      issue_done     <= 1'b0;
      issue_slot     <= '0;
      issue_position <= '0;
      block_x        <= '0;
      block_y        <= '0;
    end else if (issue) begin
      issue_position <= issue_position + 8'd1;
      if (issue_position == 8'hff) begin
        issue_slot <= issue_slot + 2'd1;
        if (block_x == block_columns - 7'd1) begin
          block_x <= '0;
          block_y <= block_y + 9'd1;
          if (block_y == block_rows - 9'd1)
            issue_done <= 1'b1;
        end else begin
          block_x <= block_x + 7'd1;
        end
      end
    end
  end

  // POSITION PIPELINE E1 TO E10
  logic       stage_valid [1:STAGES];
  logic       stage_last [1:STAGES];
  logic [1:0] stage_slot [1:STAGES];
  logic [7:0] stage_position [1:8];
  logic       stage_clock [1:STAGES];

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic valid_in;
    logic last_in;
    logic [1:0] slot_in;

    if (k == 1) begin : g_first
      assign valid_in = issue;
      assign last_in  = issue_position == 8'hff;
      assign slot_in  = issue_slot;
    end else begin : g_next
      assign valid_in = stage_valid[k-1];
      assign last_in  = stage_last[k-1];
      assign slot_in  = stage_slot[k-1];
    end

    clock_gate u_gate (.clk(clk), .enable(valid_in), .scan_en(scan_en), .gated_clk(stage_clock[k]));

    always_ff @(posedge clk) begin
      if (!rst_n || frame_clear) begin
        stage_valid[k] <= 1'b0;
        stage_last[k]  <= 1'b0;
      end else begin
        stage_valid[k] <= valid_in;
        stage_last[k]  <= valid_in & last_in;
      end
    end

    logic [1:0] slot;

    always_ff @(posedge stage_clock[k]) begin
      slot <= slot_in;
    end

    assign stage_slot[k] = slot;

    if (k <= 8) begin : g_position
      logic [7:0] position;

      always_ff @(posedge stage_clock[k]) begin
        position <= (k == 1) ? issue_position : stage_position[k == 1 ? 1 : k-1];
      end

      assign stage_position[k] = position;
    end
  end

  // Retirement in the cycle after the last position's E10
  always_ff @(posedge clk) begin
    if (!rst_n || frame_clear)
      retire <= 1'b0;
    else
      retire <= stage_last[STAGES];
  end

  assign e1_valid    = stage_valid[1];
  assign e1_slot     = stage_slot[1];
  assign e1_position = stage_position[1];
  assign e6_valid    = stage_valid[6];
  assign e7_valid    = stage_valid[7];
  assign e7_slot     = stage_slot[7];
  assign e8_slot     = stage_slot[8];
  assign e8_position = stage_position[8];

endmodule
