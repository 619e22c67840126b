// Frame memory as an AXI4 read slave, with checks of the master's requests.
module axi_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [31:0]  axi_araddr,
  input  logic [3:0]   axi_arid,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  import interp_ref_pkg::*;
  import top_bench_pkg::*;

  localparam int IDS = 10;
  localparam int MAX_ROWS = 270;

  typedef struct {
    int id;
    longint address;
    int beats;
    int sent;
    longint ready_cycle;
  } burst_t;

  // One queue in AR order: arrays of queues of structures lose updates in the simulator
  burst_t bursts [$];
  longint last_ready [IDS];
  longint cycle = 0;

  // Request stability
  bit ar_held = 0;
  logic [31:0] held_address;
  logic [3:0]  held_id;
  logic [7:0]  held_len;

  // The last AR, to tell two-line tiles from one-line ones
  bit even_line_open = 0;
  int even_line_id;
  longint even_line;
  longint even_line_column;

  // Vector beats requested and not yet returned, by field
  int vector_outstanding [2];

  // Vector rows requested this frame, one bit per beat
  logic [63:0] row_mask [2][MAX_ROWS];
  int highest_row [2];

  // Beat on the R channel
  bit presenting = 0;
  int present_index;
  bit present_error;

  // FRAME BOOKKEEPING
  function automatic void clear_frame_tracking();
    for (int f = 0; f < 2; f++) begin
      highest_row[f] = -1;
      for (int r = 0; r < MAX_ROWS; r++) row_mask[f][r] = '0;
      vector_outstanding[f] = 0;
    end
    even_line_open = 0;
  endfunction

  function automatic int outstanding_beats();
    int total;
    total = 0;
    foreach (bursts[n]) total += bursts[n].beats - bursts[n].sent;
    return total;
  endfunction

  function automatic int row_beats(frame_setup f);
    return (f.width() / 16 + 7) / 8;
  endfunction

  // Called by the bench once every pixel of a frame has left
  function automatic void close_frame();
    frame_setup f;
    f = axi_frame;
    if (f != null) begin
      logic [63:0] full;
      full = (row_beats(f) >= 64) ? '1 : ((64'd1 << row_beats(f)) - 1);
      for (int field = 0; field < 2; field++)
        for (int r = 0; r < f.height() / 16 && r < MAX_ROWS; r++)
          if (row_mask[field][r] != full)
            fail($sformatf("AXI: vector row %0d of field %0d read as beats %h, expected %h", r, field,
                           row_mask[field][r], full));
    end
    if (outstanding_beats() != 0) fail($sformatf("AXI: %0d beats still outstanding at frame end", outstanding_beats()));
    clear_frame_tracking();
    axi_frame = null;
    axi_frame_open = 0;
    axi_candidates.delete();
    axi_candidates_left = 0;
  endfunction

  // REQUEST CHECKS
  // The configurations that a started frame may use narrow with each read; the first that fits gives the data.
  function automatic bit fits(frame_setup f, int id, longint address);
    longint base, size;
    if (id < 8) begin
      base = (id & 1) ? f.cur_base() : f.prev_base();
      size = f.frame_stride() * f.height();
    end else begin
      base = (id == 8) ? f.fwd_base() : f.bwd_base();
      size = f.vec_stride() * (f.height() / 16);
    end
    return address >= base && address < base + size;
  endfunction

  function automatic bit resolve_frame(int id, longint address);
    frame_setup left [$];
    string bases;
    if (!axi_frame_open || axi_candidates.size() == 0) begin
      fail($sformatf("AXI: read ID %0d at %h while no frame was started", id, address));
      return 0;
    end
    if (axi_frame == null && id < 8) begin
      fail($sformatf("AXI: first read of a frame is a tile (ID %0d), not a vector row", id));
      return 0;
    end
    foreach (axi_candidates[n]) if (fits(axi_candidates[n], id, address)) left.push_back(axi_candidates[n]);
    if (left.size() != 0) begin
      axi_candidates = left;
      axi_candidates_left = left.size();
      if (axi_frame == null) axi_frame_resolutions++;
      if (axi_frame == null || left.size() == 1) axi_frame = left[0];
      return 1;
    end
    bases = "";
    foreach (axi_candidates[n])
      bases = {bases, $sformatf(" %h/%h/%h/%h", axi_candidates[n].prev_base(), axi_candidates[n].cur_base(),
                                axi_candidates[n].fwd_base(), axi_candidates[n].bwd_base())};
    fail($sformatf("AXI: read ID %0d at %h fits no configuration that the frame may use:%s", id, address, bases));
    return 0;
  endfunction

  function automatic void check_request(int id, longint address, int len, int size, int burst);
    frame_setup f;
    if (size != 5) fail($sformatf("AXI: ARSIZE %0d, expected 5", size));
    if (burst != 1) fail($sformatf("AXI: ARBURST %0d, expected INCR", burst));
    if (id >= IDS) begin
      fail($sformatf("AXI: ARID %0d out of range", id));
      return;
    end
    if (address[4:0] != 0) fail($sformatf("AXI: address %h not aligned to the beat", address));
    if ((address & 64'hFFF) + 32 * (len + 1) > 4096)
      fail($sformatf("AXI: burst at %h of %0d beats crosses a 4 KB boundary", address, len + 1));
    if (!resolve_frame(id, address)) return;
    f = axi_frame;

    if (id < 8) begin
      int frame;
      longint base, offset, line, column, in_line;
      frame = id & 1;
      axi_tile_requests++;
      base = frame ? f.cur_base() : f.prev_base();
      offset = address - base;
      line = (offset >= 0) ? offset / f.frame_stride() : -1;
      in_line = (offset >= 0) ? offset % f.frame_stride() : -1;
      column = in_line / 64;
      if (len != 1) fail($sformatf("AXI: tile burst of ID %0d has ARLEN %0d, expected 1", id, len));
      if (offset < 0 || in_line % 64 != 0 || column >= f.width() / 16 || line >= f.height())
        fail($sformatf("AXI: tile read ID %0d at %h is not a tile of frame %0d (base %h, stride %h, line %0d, byte %0d)",
                       id, address, frame, base, f.frame_stride(), line, in_line));

      // A tile reads one line or both, line 2*pair first and back to back
      if (even_line_open && id == even_line_id && line == even_line + 1 && column == even_line_column) begin
        axi_two_line_tiles++;
        axi_one_line_tiles--;
        even_line_open = 0;
      end else begin
        axi_one_line_tiles++;
        even_line_open = (line % 2 == 0);
        even_line_id = id;
        even_line = line;
        even_line_column = column;
      end
    end else begin
      int field;
      longint base, offset, row, in_line, first_beat;
      field = id - 8;
      even_line_open = 0;
      base = field ? f.bwd_base() : f.fwd_base();
      offset = address - base;
      row = (offset >= 0) ? offset / f.vec_stride() : -1;
      in_line = (offset >= 0) ? offset % f.vec_stride() : -1;
      first_beat = in_line / 32;
      if (len + 1 > VECTOR_QUEUE_BEATS)
        fail($sformatf("AXI: vector burst of %0d beats, at most %0d", len + 1, VECTOR_QUEUE_BEATS));
      if (offset < 0 || row >= f.height() / 16 || first_beat + len + 1 > row_beats(f)) begin
        fail($sformatf("AXI: vector read ID %0d at %h of %0d beats is outside the field (base %h, stride %h)",
                       id, address, len + 1, base, f.vec_stride()));
      end else begin
        if (row < highest_row[field])
          fail($sformatf("AXI: vector row %0d of field %0d read after row %0d", row, field, highest_row[field]));
        if (row > highest_row[field]) highest_row[field] = int'(row);
        for (int b = 0; b <= len; b++) begin
          if (row_mask[field][row][first_beat + b])
            fail($sformatf("AXI: vector row %0d beat %0d of field %0d read twice", row, first_beat + b, field));
          row_mask[field][row][first_beat + b] = 1'b1;
        end
      end
    end
  endfunction

  // BEAT DATA
  function automatic logic [255:0] beat_data(int id, longint address);
    frame_setup f;
    logic [255:0] data;
    f = axi_frame;
    data = '0;
    if (f == null || f.scene == null) return {8{32'hDEAD_BEEF}};
    if (id < 8) begin
      int frame;
      longint base, offset;
      frame = id & 1;
      base = frame ? f.cur_base() : f.prev_base();
      offset = address - base;
      if (offset < 0) return {8{32'hDEAD_BEEF}};
      return f.scene.beat(frame, int'((offset % f.frame_stride()) / 4), int'(offset / f.frame_stride()));
    end else begin
      longint base, offset;
      int row, entry;
      base = (id == 9) ? f.bwd_base() : f.fwd_base();
      offset = address - base;
      if (offset < 0) return {8{32'hDEAD_BEEF}};
      row = int'(offset / f.vec_stride());
      entry = int'((offset % f.vec_stride()) / 4);
      for (int k = 0; k < 8; k++) begin
        int bx;
        bx = entry + k;
        // Words past the end of a row hold a vector that would show in the pixels if used
        if (bx >= f.width() / 16) data[32*k +: 32] = {1'b0, vector_pack(make_vector(-700, 300, 1000))};
        else if (id == 9) data[32*k +: 32] = {1'b0, vector_pack(f.scene.bwd(bx, row))};
        else data[32*k +: 32] = {1'b0, vector_pack(f.scene.fwd(bx, row))};
      end
      return data;
    end
  endfunction

  // BEAT SELECTION
  // The favoured ID's beats are held until enough of them are ready, or the oldest has waited long enough,
  // and then go back to back ahead of every other ID.
  bit favour_releasing = 0;

  function automatic bit beat_ready(int n);
    return bursts[n].ready_cycle + bursts[n].sent <= cycle;
  endfunction

  function automatic bit favour_due();
    int ready_beats;
    longint oldest;
    ready_beats = 0;
    oldest = -1;
    foreach (bursts[n])
      if (bursts[n].id == axi_favour_id && bursts[n].ready_cycle <= cycle) begin
        ready_beats += bursts[n].beats - bursts[n].sent;
        if (oldest < 0) oldest = bursts[n].ready_cycle + bursts[n].sent;
      end
    return ready_beats > 0 && (ready_beats >= axi_favour_hold_beats || cycle - oldest >= axi_favour_hold_cycles);
  endfunction

  // Index of the burst whose beat goes next, -1 for none; each ID's oldest burst only
  function automatic int pick_burst();
    int ready [$];
    int vectors [$];
    bit seen [IDS];
    if (axi_favour_id >= 0) begin
      if (!favour_releasing && favour_due()) favour_releasing = 1;
      if (favour_releasing) begin
        foreach (bursts[n])
          if (bursts[n].id == axi_favour_id) begin
            if (beat_ready(n)) return n;
            break;
          end
        favour_releasing = 0;
      end
    end
    for (int id = 0; id < IDS; id++) seen[id] = 0;
    foreach (bursts[n]) begin
      int id;
      id = bursts[n].id;
      if (!seen[id] && id != axi_favour_id && beat_ready(n)) begin
        ready.push_back(n);
        if (id >= 8) vectors.push_back(n);
      end
      seen[id] = 1;
      if (!axi_interleave) break;
    end
    if (axi_vectors_first && vectors.size() != 0) return vectors[random_below(vectors.size())];
    if (ready.size() == 0) return -1;
    return ready[random_below(ready.size())];
  endfunction

  // CHANNELS
  initial begin
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    for (int id = 0; id < IDS; id++) last_ready[id] = 0;
    clear_frame_tracking();
  end

  always @(posedge clk) begin
    burst_t head;
    bit error;
    cycle++;
    if (!rst_n) begin
      // The AXI reset is rst_n on both sides: everything in flight is gone.
      for (int id = 0; id < IDS; id++) last_ready[id] = 0;
      bursts.delete();
      presenting = 0;
      favour_releasing = 0;
      ar_held = 0;
      clear_frame_tracking();
      axi_rvalid <= 1'b0;
      axi_rlast <= 1'b0;
      axi_arready <= 1'b1;
    end else begin
      // AR channel
      if (ar_held && !(axi_arvalid && axi_araddr == held_address && axi_arid == held_id && axi_arlen == held_len))
        fail("AXI: ARVALID or the request changed before ARREADY");
      if (axi_arvalid && axi_arready) begin
        burst_t b;
        if (axi_trace && axi_arid >= 8) $display("TRACE %0t: AR ID %0d at %h", $realtime, axi_arid, axi_araddr);
        check_request(int'(axi_arid), longint'(axi_araddr), int'(axi_arlen), int'(axi_arsize), int'(axi_arburst));
        axi_bursts++;
        if (axi_arid == 8 || axi_arid == 9) begin
          vector_outstanding[axi_arid - 8] += int'(axi_arlen) + 1;
          if (vector_outstanding[axi_arid - 8] > VECTOR_QUEUE_BEATS)
            fail($sformatf("AXI: %0d beats of vector field %0d requested and not returned, more than its queue's %0d",
                           vector_outstanding[axi_arid - 8], axi_arid - 8, VECTOR_QUEUE_BEATS));
        end
        if (axi_first_request_cycle < 0) axi_first_request_cycle = cycle;
        if (int'(axi_arid) < IDS) begin
          b.id = int'(axi_arid);
          b.address = longint'(axi_araddr);
          b.beats = int'(axi_arlen) + 1;
          b.sent = 0;
          b.ready_cycle = cycle + axi_read_latency + random_below(axi_latency_jitter + 1);
          if (b.ready_cycle < last_ready[b.id]) b.ready_cycle = last_ready[b.id];
          last_ready[b.id] = b.ready_cycle;
          bursts.push_back(b);
        end
      end
      ar_held = axi_arvalid && !axi_arready;
      held_address = axi_araddr;
      held_id = axi_arid;
      held_len = axi_arlen;
      axi_arready <= random_chance(axi_arready_per_mille);

      // R channel
      if (presenting && axi_rvalid && axi_rready) begin
        axi_beats++;
        axi_last_beat_cycle = cycle;
        if (present_error) begin
          axi_error_beats++;
          axi_error_handshake_time = $realtime;
        end
        if (present_index < 0) begin
          axi_stray_beats++;
        end else begin
          head = bursts[present_index];
          if (head.id >= 8) begin
            axi_vector_beats++;
            vector_outstanding[head.id - 8]--;
          end
          head.sent++;
          bursts[present_index] = head;
          if (head.sent == head.beats) bursts.delete(present_index);
        end
        presenting = 0;
      end
      if (!presenting) begin
        int index;
        index = pick_burst();
        if (axi_inject_errors > 0) begin
          // An error response that the bench places in a chosen cycle, on an ARID that no requester has
          axi_inject_errors--;
          presenting = 1;
          present_index = -1;
          present_error = 1;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(random_range(IDS, 15));
          axi_rdata <= {8{random32()}};
          axi_rresp <= 2'd2;
          axi_rlast <= 1'b1;
        end else if (axi_stray_per_mille > 0 && random_chance(axi_stray_per_mille)) begin
          // A beat with an ARID that no requester has, which the top must take and drop
          presenting = 1;
          present_index = -1;
          present_error = 0;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(random_range(IDS, 15));
          axi_rdata <= {8{random32()}};
          axi_rresp <= 2'd0;
          axi_rlast <= 1'b1;
        end else if (index >= 0) begin
          head = bursts[index];
          error = random_chance((head.id == axi_favour_id) ? axi_favour_error_per_mille : axi_error_per_mille);
          presenting = 1;
          present_index = index;
          present_error = error;
          axi_rvalid <= 1'b1;
          axi_rid <= 4'(head.id);
          axi_rdata <= beat_data(head.id, head.address + 32 * head.sent);
          axi_rresp <= error ? (random_chance(500) ? 2'd2 : 2'd3) : 2'd0;
          axi_rlast <= (head.sent + 1 == head.beats);
        end else begin
          axi_rvalid <= 1'b0;
          axi_rlast <= 1'b0;
          axi_rresp <= 2'd0;
        end
      end
    end
  end

endmodule
