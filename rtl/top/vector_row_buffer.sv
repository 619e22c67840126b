// Fetches the block rows of one vector field into a ring of four rows.
module vector_row_buffer (
  input  logic         clk,
  input  logic         rst_n,               // synchronous
  input  logic         scan_en,

  // FRAME
  input  logic         frame_begin,
  input  logic [22:0]  base,                // address bits 31:9
  input  logic [22:0]  stride,              // address bits 31:9
  input  logic [8:0]   row_entries,         // width/16
  input  logic [8:0]   frame_rows,
  input  logic [8:0]   rows_released,       // rows that every feed has finished

  // AXI REQUESTS
  output logic         request,
  output logic [24:0]  request_address,     // address bits 31:7
  output logic [3:0]   request_length,      // ARLEN
  input  logic         grant,

  // RETURNED BEATS
  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [255:0] beat_data,
  output logic         beat_credit,         // one beat has left the beat buffer

  // FEED READS
  output logic [8:0]   rows_resident,
  output logic         write_active,        // the macro is written this cycle
  input  logic         read_enable,
  input  logic [10:0]  read_address,
  output logic [30:0]  read_data,           // three cycles after read_enable
  output logic         busy
);

  localparam int BEAT_SLOTS = 4;

  // ROW FETCH
  logic        fetching;
  logic [8:0]  fetch_row;
  logic [22:0] row_address;
  logic [5:0]  beats_left;
  logic [5:0]  row_beats;
  logic [3:0]  bursts_open;               // bursts granted whose last beat has not arrived

  localparam int BURST = interp_top_pkg::VECTOR_QUEUE;

  logic [5:0] burst_beats;
  logic [2:0] reserved;                   // beats requested that have not left the return store

  assign row_beats       = 6'((row_entries + 9'd7) >> 3);
  assign burst_beats     = beats_left > 6'(BURST) ? 6'(BURST) : beats_left;
  assign request_length  = 4'(burst_beats - 6'd1);

  // Registered, and low in the cycle after a grant while the counts move on.
  // A burst is requested only when the return store's queue has a place reserved
  // for each of its beats, so vector beats never take more than their share of it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= fetching && !frame_begin && !grant && fetch_row < frame_rows
                 && 10'(fetch_row) < 10'(rows_released) + 10'd3
                 && 6'(reserved) + burst_beats <= 6'(BURST);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 3'd0;
    end else begin
      reserved <= reserved + (grant ? 3'(burst_beats) : 3'd0) - 3'(beat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_row <= 9'd0;
    end else if (frame_begin) begin
      fetch_row <= 9'd0;
    end else if (grant && beats_left <= 6'(BURST)) begin
      fetch_row <= fetch_row + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      row_address     <= base;
      request_address <= {base, 2'd0};
      beats_left      <= row_beats;
    end else if (grant) begin
      if (beats_left > 6'(BURST)) begin
        request_address <= request_address + 25'd1;
        beats_left      <= beats_left - 6'(BURST);
      end else begin
        row_address     <= row_address + stride;
        request_address <= {row_address + stride, 2'd0};
        beats_left      <= row_beats;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bursts_open <= 4'd0;
    end else begin
      bursts_open <= bursts_open + 4'(grant) - 4'(beat_valid && beat_last);
    end
  end

  // BEAT BUFFER
  logic [1:0]  slot_write;
  logic [1:0]  slot_read;
  logic [2:0]  slots_used;
  logic [2:0]  entry;                     // next entry of the oldest beat
  logic [247:0] slot_word [BEAT_SLOTS];   // eight entries of 31 bits
  logic [BEAT_SLOTS-1:0] slot_clk;
  logic        beat_done;

  for (genvar i = 0; i < BEAT_SLOTS; i++) begin : g_slot
    logic [247:0] word;

    clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (beat_valid && slot_write == 2'(i)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i]) begin
      for (int k = 0; k < 8; k++) begin
        word[31*k +: 31] <= beat_data[32*k +: 31];
      end
    end

    assign slot_word[i] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_write <= 2'd0;
      slot_read  <= 2'd0;
      slots_used <= 3'd0;
    end else begin
      slot_write <= slot_write + 2'(beat_valid);
      slot_read  <= slot_read + 2'(beat_done);
      slots_used <= slots_used + 3'(beat_valid) - 3'(beat_done);
    end
  end

  // ENTRY WRITES
  // Rows start on a beat, so the entries of a last beat beyond the row are dropped with it
  logic [8:0]  write_col;
  logic [1:0]  write_ring;                // ring slot of the row being written
  logic [1:0]  next_ring;
  logic [10:0] write_address;
  logic        row_done;

  assign next_ring    = write_ring + 2'd1;
  assign write_active = slots_used != 3'd0;
  assign row_done     = write_active && write_col == row_entries - 9'd1;
  assign beat_done    = write_active && (entry == 3'd7 || row_done);
  assign beat_credit  = beat_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry         <= 3'd0;
      write_col     <= 9'd0;
      write_ring    <= 2'd0;
      write_address <= 11'd0;
      rows_resident <= 9'd0;
    end else if (frame_begin) begin
      entry         <= 3'd0;
      write_col     <= 9'd0;
      write_ring    <= 2'd0;
      write_address <= 11'd0;
      rows_resident <= 9'd0;
    end else if (write_active) begin
      if (row_done) begin
        entry         <= 3'd0;
        write_col     <= 9'd0;
        write_ring    <= next_ring;
        write_address <= 11'(interp_top_pkg::ROW_ENTRIES) * 11'(next_ring);
        rows_resident <= rows_resident + 9'd1;
      end else begin
        entry         <= entry + 3'd1;
        write_col     <= write_col + 9'd1;
        write_address <= write_address + 11'd1;
      end
    end
  end

  // MACRO PORT
  logic        memory_enable;
  logic        memory_write;
  logic [10:0] memory_address;
  logic [30:0] memory_wdata;
  logic [38:0] memory_rdata;
  logic        read_issued;
  logic        read_out;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      read_issued   <= 1'b0;
      read_out      <= 1'b0;
    end else begin
      memory_enable <= write_active || read_enable;
      memory_write  <= write_active;
      read_issued   <= read_enable && !write_active;
      read_out      <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    memory_address <= write_active ? write_address : read_address;
    memory_wdata   <= slot_word[slot_read][31*entry +: 31];
  end

  sram_2048x39 u_sram (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata ({8'd0, memory_wdata}),
    .rdata (memory_rdata)
  );

  always_ff @(posedge clk) begin
    if (read_out) begin
      read_data <= memory_rdata[30:0];
    end
  end

  // FRAME STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching <= 1'b0;
    end else if (frame_begin) begin
      fetching <= 1'b1;
    end else if (rows_resident == frame_rows) begin
      fetching <= 1'b0;
    end
  end

  assign busy = fetching || bursts_open != 4'd0;

endmodule
