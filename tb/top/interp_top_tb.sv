module interp_top_tb;
  import interp_ref_pkg::*;
  import top_bench_pkg::*;

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  real         ring_period_ns;
  longint      watchdog_cycles;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts at an odd offset, so that its edges fall at every phase of clk over a run.
  initial begin
    if (!$value$plusargs("ring_period_ns=%f", ring_period_ns)) ring_period_ns = 10.0;
    #(3.3);
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  // DUT
  logic         rst_n = 1'b1;
  logic         ring_rst_n = 1'b1;
  logic         frame_sync = 1'b0;
  logic [18:0]  scan_out;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_araddr;
  logic [3:0]   axi_arid;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic [3:0]   pix_valid;
  logic [3:0]   pix_ready = 4'b0;
  logic [29:0]  pix_data [4];
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = 8'h0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  interp_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (19'h0),
    .scan_out       (scan_out),
    .frame_sync     (frame_sync),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .pix0_valid     (pix_valid[0]),
    .pix0_ready     (pix_ready[0]),
    .pix0_data      (pix_data[0]),
    .pix1_valid     (pix_valid[1]),
    .pix1_ready     (pix_ready[1]),
    .pix1_data      (pix_data[1]),
    .pix2_valid     (pix_valid[2]),
    .pix2_ready     (pix_ready[2]),
    .pix2_data      (pix_data[2]),
    .pix3_valid     (pix_valid[3]),
    .pix3_ready     (pix_ready[3]),
    .pix3_data      (pix_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  axi_memory memory (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // CYCLE COUNTERS AND WATCHDOG
  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("run %s: %0d errors, %0d cycles, %0d AXI beats (%0d with an error response)",
             test_name, error_count, cycle, axi_beats, axi_error_beats);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  always @(posedge clk)
    if (error_count >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", error_count);
      finish_run();
    end

  // ============================================================================================
  // CONFIGURATION MODEL
  // ============================================================================================

  // Ring domain
  logic [31:0]  ring_registers [REGISTER_WORDS];
  frame_setup   ring_staging = null;
  bit           ring_pending = 0;
  bit           ring_again = 0;
  interp_scene  scene_at_base [longint];

  // Core domain
  frame_setup   core_request = null;     // staged configuration that has reached the core
  frame_setup   shadow = null;           // null while the core holds its defaults
  int           phase_index = 0;
  longint       frame_count = 0;
  longint       overrun_count = 0;
  longint       excluded_last = 0;
  longint       errors_at_reset = 0;     // error beats counted before the last rst_n
  longint       errors_at_clear = 0;     // error beats counted before the last take with restart

  // Bookkeeping
  int           apply_count = 0;
  int           ring_reset_count = 0;
  frame_setup   last_frame = null;       // configuration of the last frame
  bit           trace = 0;

  function automatic void ring_defaults();
    for (int n = 0; n < REGISTER_WORDS; n++) ring_registers[n] = register_writable(4 * n) ? register_default(4 * n) : '0;
  endfunction

  function automatic frame_setup ring_snapshot();
    frame_setup f;
    f = new();
    for (int n = 0; n < REGISTER_WORDS; n++) f.registers[n] = ring_registers[n];
    if (scene_at_base.exists(f.prev_base())) f.scene = scene_at_base[f.prev_base()];
    return f;
  endfunction

  function automatic bit core_enabled();
    return shadow != null && shadow.enabled();
  endfunction

  // The core takes the staging register into its shadows and acknowledges; a remembered apply reloads the
  // staging register, which a core left disabled takes again at once.
  function automatic void core_take();
    do begin
      shadow = core_request;
      core_request = null;
      if (shadow.restart()) begin
        phase_index = 0;
        errors_at_clear = axi_error_beats;
      end
      if (ring_again) begin
        ring_staging = ring_snapshot();
        core_request = ring_staging;
        ring_again = 0;
      end else begin
        ring_pending = 0;
      end
    end while (core_request != null && !core_enabled());
  endfunction

  // CONTROL write with apply set, at the node's last flit; a disabled core takes it at once
  function automatic void ring_apply();
    if (!ring_pending) begin
      ring_staging = ring_snapshot();
      ring_pending = 1;
      core_request = ring_staging;
      if (!core_enabled()) core_take();
    end else begin
      ring_again = 1;
    end
  endfunction

  // An apply pending at a core reset is taken once the core runs again, since it is then disabled.
  function automatic void model_core_reset();
    shadow = null;
    phase_index = 0;
    frame_count = 0;
    overrun_count = 0;
    excluded_last = 0;
    errors_at_reset = axi_error_beats;
    core_request = ring_pending ? ring_staging : null;
    if (core_request != null) core_take();
  endfunction

  function automatic void model_ring_reset();
    ring_reset_count++;
    ring_defaults();
    ring_pending = 0;
    ring_again = 0;
    ring_staging = null;
    core_request = null;
  endfunction

  // STATUS.axi_error: an error response since rst_n and since the last take of a restart
  function automatic bit expected_axi_error();
    return axi_error_beats > errors_at_reset && axi_error_beats > errors_at_clear;
  endfunction

  function automatic longint saturate_count(longint value, int bits);
    longint top;
    top = (longint'(1) << bits) - 1;
    return (value > top) ? top : value;
  endfunction

  // ============================================================================================
  // RING DRIVER AND MONITOR
  // ============================================================================================

  typedef struct {
    bit         valid;
    logic [7:0] data;
  } ring_slot_t;

  ring_slot_t   ring_slots [$];
  logic [7:0]   ring_forwarded [$];      // every flit seen on ring_out
  int           ring_gap_per_mille = 0;

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    if (ring_slots.size() > 0) begin
      ring_slot_t slot;
      slot = ring_slots.pop_front();
      ring_in_valid <= slot.valid;
      ring_in_data <= slot.valid ? slot.data : 8'(random32());
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(random32());
    end
  end

  // Mirror of the node: the flit it takes at one edge is expected on ring_out at the next
  bit          node_live = 0;
  int          node_position = 0;
  int          node_operation;
  int          node_hop;
  bit          node_execute;
  int          node_address;
  logic [31:0] node_value;
  bit          node_value_known;
  logic [31:0] node_write_data;
  int          ring_low_edges = 0;
  int          ring_high_edges = 0;
  int          ring_ignored_after_release = 0;

  bit          expect_valid = 0;
  logic [7:0]  expect_data;
  bit          expect_checked = 0;       // data is compared, not only recorded
  bit          expect_skip = 1;          // nothing is known about the next output
  bit          previous_in_valid = 0;
  logic [7:0]  previous_in_data;

  function automatic logic [31:0] ring_model_read(int address, output bit known);
    known = 1;
    if (!register_present(address)) return '0;
    if (register_writable(address)) return ring_registers[address / 4] & register_mask(address);
    known = 0;
    return '0;
  endfunction

  // Expected output for a flit the live node takes now
  function automatic void node_take(logic [7:0] flit, output logic [7:0] out, output bit checked);
    checked = 1;
    case (node_position)
      0: begin
        node_operation = int'(flit[7:6]);
        node_hop = int'(flit[5:0]);
        node_execute = (node_hop == 0) && (node_operation == 1 || node_operation == 2);
        // Operations 0 and 3 pass untouched, hop count included
        out = (node_operation == 1 || node_operation == 2) ? {flit[7:6], 6'(node_hop - 1)} : flit;
      end
      1: begin
        node_address = int'(flit);
        if (node_execute && node_operation == 2) node_value = ring_model_read(node_address, node_value_known);
        out = flit;
      end
      default: begin
        int byte_index;
        byte_index = node_position - 2;
        node_write_data[8*byte_index +: 8] = flit;
        if (node_execute && node_operation == 2) begin
          out = node_value[8*byte_index +: 8];
          checked = node_value_known;
        end else begin
          out = flit;
        end
      end
    endcase
    if (node_position == 5 && node_execute && node_operation == 1) ring_write_effect(node_address, node_write_data);
    node_position = (node_position + 1) % 6;
  endfunction

  function automatic void ring_write_effect(int address, logic [31:0] data);
    if (trace) $display("TRACE %0t: ring write %h = %h", $realtime, address, data);
    if (register_present(address) && register_writable(address))
      ring_registers[address / 4] = data & register_mask(address);
    if (address == REG_CONTROL && data[1]) begin
      apply_count++;
      ring_apply();
    end
  endfunction

  always @(posedge ring_clk) begin
    bit in_valid, out_valid, reset_low;
    logic [7:0] in_data, out_data;
    in_valid = (ring_in_valid === 1'b1);
    in_data = ring_in_data;
    out_valid = ring_out_valid;
    out_data = ring_out_data;
    reset_low = !ring_rst_n;

    if (reset_low) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      ring_high_edges++;
    end

    // No flit leaves a node whose logic is in reset
    if (ring_low_edges >= 2 && (reset_low || ring_high_edges <= 1) && out_valid !== 1'b0)
      fail("ring: ring_out_valid is not low while the ring logic is in reset");

    // Output of the flit taken at the previous edge
    if (!reset_low && !expect_skip) begin
      if (!node_live) begin
        // After a release the first flit that leaves marks the node live: it was flit 0 of a packet.
        if (out_valid === 1'b1) begin
          logic [7:0] out;
          bit checked;
          if (!previous_in_valid) fail("ring: flit on ring_out with no flit on ring_in the cycle before");
          if (ring_high_edges == 2) fail("ring: a flit in the first cycle after the reset ended was taken");
          node_live = 1;
          node_position = 0;
          node_take(previous_in_data, out, checked);
          if (out_data !== out)
            fail($sformatf("ring: first flit after release forwarded as %h, expected %h", out_data, out));
          ring_forwarded.push_back(out_data);
        end else if (out_valid !== 1'b0) begin
          fail("ring: ring_out_valid unknown after release");
        end else if (previous_in_valid) begin
          ring_ignored_after_release++;
          if (ring_high_edges > 6) fail("ring: node still ignores flits five cycles after its reset ended");
        end
      end else begin
        if (out_valid !== expect_valid)
          fail($sformatf("ring: ring_out_valid %b, expected %b one cycle after ring_in", out_valid, expect_valid));
        else if (expect_valid) begin
          if (expect_checked && out_data !== expect_data)
            fail($sformatf("ring: flit %h forwarded, expected %h", out_data, expect_data));
          ring_forwarded.push_back(out_data);
        end
      end
    end

    // Flit taken at this edge
    expect_valid = 0;
    expect_checked = 0;
    if (reset_low) begin
      node_live = 0;
      node_position = 0;
      expect_skip = 1;
      ring_ignored_after_release = 0;
    end else begin
      expect_skip = 0;
      if (node_live && in_valid) begin
        node_take(in_data, expect_data, expect_checked);
        expect_valid = 1;
      end
      // A node that has taken no flit for six cycles after its release is taken as live.
      if (!node_live && ring_high_edges >= 6 && !previous_in_valid && !in_valid) begin
        node_live = 1;
        node_position = 0;
      end
    end
    previous_in_valid = in_valid;
    previous_in_data = in_data;
  end

  // Six flits of one packet with optional gaps, and the six flits that come out
  task automatic ring_packet(input int operation, input int hop, input int address, input logic [31:0] data,
                             output logic [31:0] returned);
    ring_slot_t slot;
    int start, resets;
    start = ring_forwarded.size();
    resets = ring_reset_count;
    for (int n = 0; n < 6; n++) begin
      while (random_chance(ring_gap_per_mille)) begin
        slot.valid = 0;
        slot.data = '0;
        ring_slots.push_back(slot);
      end
      slot.valid = 1;
      case (n)
        0: slot.data = {2'(operation), 6'(hop)};
        1: slot.data = 8'(address);
        default: slot.data = data[8*(n-2) +: 8];
      endcase
      ring_slots.push_back(slot);
    end
    while (ring_slots.size() > 0) @(posedge ring_clk);
    repeat (2) @(posedge ring_clk);
    #1;
    if (resets != ring_reset_count) begin
      returned = 'x;
    end else if (ring_forwarded.size() < start + 6) begin
      fail($sformatf("ring: packet to %h came out with %0d flits", address, ring_forwarded.size() - start));
      returned = 'x;
    end else begin
      for (int n = 0; n < 4; n++) returned[8*n +: 8] = ring_forwarded[start + 2 + n];
      if (ring_forwarded[start] !== ((operation == 1 || operation == 2) ? {2'(operation), 6'(hop - 1)} : {2'(operation), 6'(hop)}))
        fail($sformatf("ring: flit 0 %h forwarded as %h", {2'(operation), 6'(hop)}, ring_forwarded[start]));
    end
    ring_forwarded.delete();
  endtask

  task automatic ring_write(input int address, input logic [31:0] data);
    logic [31:0] returned;
    int resets;
    resets = ring_reset_count;
    ring_packet(1, 0, address, data, returned);
    if (resets == ring_reset_count && returned !== data) fail($sformatf("ring: write data %h forwarded as %h", data, returned));
  endtask

  task automatic ring_read(input int address, output logic [31:0] value);
    ring_packet(2, 0, address, 32'h0, value);
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  // ============================================================================================
  // FRAME SYNC, PIXELS AND RESETS
  // ============================================================================================

  // Pixels expected on each stream, in block order
  logic [29:0] expected_pixels [4][$];
  longint      frame_pixels = 0;
  longint      frame_occluded = 0;
  longint      frame_excluded = 0;
  bit          frame_expected = 0;       // a frame is started and not yet complete
  bit          frame_modelled = 0;       // its pixels are in the expected queues
  string       frame_label = "";
  longint      frame_end_cycle = 0;
  int          model_rows = 0;           // block rows modelled, 0 for all, for a frame that a reset cuts
  longint      frame_near_winners = 0;   // occluded pixels whose cheapest candidate is near the block's own

  // Throughput
  longint      stream_count [4];
  longint      stream_first [4];
  longint      stream_last [4];
  longint      block_gaps [4][$];        // cycles from each block's last pixel to the next block's first

  // Ready patterns: 0 always, 1 random, 2 long stalls
  int          ready_mode = 0;
  int          ready_per_mille = 700;
  int          stall_left [4];

  bit          held_valid [4];
  logic [29:0] held_data [4];
  int          core_low_edges = 0;
  int          core_high_edges = 100;
  bit          release_access = 0;       // the bench offers every transfer around a release
  bit          hold_stream [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    bit reset_low;
    reset_low = !rst_n;
    if (reset_low) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
    end

    // No port takes a transfer from the first edge after assertion to the first cycles after release. A
    // transfer presented before that first edge may still complete at it.
    if ((reset_low && core_low_edges >= 2) || (!reset_low && core_low_edges >= 2 && core_high_edges <= 2)) begin
      if (axi_arvalid !== 1'b0) fail("reset: axi_arvalid is not low while the core is in reset");
      if (axi_rready !== 1'b0) fail("reset: axi_rready is not low while the core is in reset");
      for (int s = 0; s < 4; s++)
        if (pix_valid[s] !== 1'b0) fail($sformatf("reset: pix%0d_valid is not low while the core is in reset", s));
    end
    if (!reset_low && core_high_edges > 2) core_low_edges = 0;

    for (int s = 0; s < 4; s++) begin
      // Valid is held with its data until the handshake
      if (!reset_low && core_low_edges == 0 && held_valid[s] && (pix_valid[s] !== 1'b1 || pix_data[s] !== held_data[s]))
        fail($sformatf("pix%0d: valid or data changed before ready", s));
      if (pix_valid[s] === 1'b1 && pix_ready[s] && reset_low) begin
        // A pixel presented before the reset's first edge may still leave at it.
      end else if (pix_valid[s] === 1'b1 && pix_ready[s]) begin
        if (expected_pixels[s].size() == 0) begin
          fail($sformatf("pix%0d: pixel %h with none expected", s, pix_data[s]));
        end else begin
          logic [29:0] expected;
          expected = expected_pixels[s].pop_front();
          if (pix_data[s] !== expected)
            fail($sformatf("pix%0d: pixel %0d of frame \"%s\" is %h, expected %h", s,
                           frame_pixels / 4 - expected_pixels[s].size() - 1, frame_label, pix_data[s], expected));
        end
        if (stream_count[s] == 0) stream_first[s] = cycle;
        if (stream_count[s] % 256 == 0) block_gaps[s].push_back(cycle - stream_last[s]);
        stream_last[s] = cycle;
        stream_count[s]++;
      end else if (!reset_low && pix_valid[s] !== 1'b0 && pix_valid[s] !== 1'b1 && core_high_edges > 4) begin
        fail($sformatf("pix%0d: valid unknown", s));
      end
      held_valid[s] = (pix_valid[s] === 1'b1) && !pix_ready[s];
      held_data[s] = pix_data[s];
    end

    // Ready for the next edge
    for (int s = 0; s < 4; s++) begin
      bit ready;
      case (ready_mode)
        0: ready = 1;
        1: ready = random_chance(ready_per_mille);
        default: begin
          if (stall_left[s] > 0) begin
            stall_left[s]--;
            ready = 0;
          end else begin
            ready = 1;
            if (random_chance(3)) stall_left[s] = random_range(50, 400);
          end
        end
      endcase
      if (hold_stream[s]) ready = 0;
      if (release_access) ready = 1;
      pix_ready[s] <= ready;
    end
  end

  // PORT HANDSHAKES AND THE STORE'S READY
  longint port_first_request = -1;
  longint port_beats = 0;
  longint port_beats_since_empty = 0;    // R handshakes since the return store was last known empty
  longint port_full_cycles = 0;          // axi_rvalid high and axi_rready low
  int     port_full_run = 0;             // such cycles in a row

  // axi_rready may be low only while the store has no free place, which takes STORE_BEATS beats since it was
  // last empty, less the two that its ready counts ahead (the input register and the beat taken before).
  always @(posedge clk) begin
    if (!rst_n) begin
      port_beats_since_empty = 0;
      port_full_run = 0;
    end else begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1 && port_first_request < 0) port_first_request = cycle;
      if (core_high_edges > 4 && axi_rready === 1'b0 && port_beats_since_empty < STORE_BEATS - 2)
        fail($sformatf("return store: axi_rready low after %0d beats since the store was empty", port_beats_since_empty));
      if (axi_rvalid === 1'b1 && axi_rready === 1'b0) begin
        port_full_cycles++;
        port_full_run++;
      end else begin
        port_full_run = 0;
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) begin
        port_beats++;
        port_beats_since_empty++;
      end
    end
  end

  function automatic void port_statistics_clear();
    port_first_request = -1;
    port_beats = 0;
    port_full_cycles = 0;
  endfunction

  function automatic bit streams_empty();
    for (int s = 0; s < 4; s++) if (expected_pixels[s].size() != 0) return 0;
    return 1;
  endfunction

  function automatic void clear_streams();
    for (int s = 0; s < 4; s++) begin
      expected_pixels[s].delete();
      stream_count[s] = 0;
      stream_first[s] = 0;
      stream_last[s] = 0;
      stall_left[s] = 0;
    end
  endfunction

  // Expected pixels of a frame, once its configuration is known
  function automatic void model_frame(frame_setup f);
    last_frame = f;
    frame_pixels = 0;
    frame_occluded = 0;
    frame_excluded = 0;
    frame_near_winners = 0;
    if (f.scene == null) begin
      fail("bench: frame started on buffers that hold no scene");
      return;
    end
    for (int s = 0; s < 4; s++) begin
      frame_config_t cfg;
      longint excluded;
      cfg = f.stripe_config(s, f.phase);
      excluded = 0;
      for (int by = 0; by < cfg.rows && (model_rows == 0 || by < model_rows); by++)
        for (int bx = cfg.x0 / 16; bx < cfg.x0 / 16 + cfg.cols; bx++) begin
          interp_block block;
          block = new(f.scene, cfg, bx, by);
          excluded += block.excluded_count;
          for (int j = 0; j < 16; j++)
            for (int i = 0; i < 16; i++) begin
              pixel_result_t result;
              result = model_pixel(f.scene, cfg, block, i, j);
              expected_pixels[s].push_back(result.value);
              frame_pixels++;
              if (result.occluded) frame_occluded++;
              if (result.occluded && near_winner(block, i, j)) frame_near_winners++;
            end
        end
      frame_excluded += saturate_count(excluded, 16);
    end
  endfunction

  // A candidate that fails the fg_dist test and would be cheapest if it passed
  function automatic bit near_winner(interp_block block, int i, int j);
    int best, best_cost;
    best = -1;
    best_cost = 0;
    for (int k = 0; k < STRIPE_CANDIDATES; k++) begin
      int cost;
      if (!block.near[k] && !block.eligible[k]) continue;
      cost = candidate_cost(block.candidate[k].err, k, i, j);
      if (best < 0 || cost < best_cost) begin
        best = k;
        best_cost = cost;
      end
    end
    return best >= 0 && block.near[best];
  endfunction

  function automatic frame_setup with_phase(frame_setup f, int phase);
    frame_setup copy;
    copy = f.copy();
    copy.phase = phase;
    return copy;
  endfunction

  task automatic await_frame_model();
    longint limit;
    int resolutions;
    resolutions = axi_frame_resolutions;
    limit = cycle + 20000;
    while (axi_frame_resolutions == resolutions && cycle < limit && axi_frame_open) @(posedge clk);
    if (axi_frame_resolutions == resolutions) begin
      if (axi_frame_open) fail("frame: no vector row read within 20000 cycles of the frame start");
      return;
    end
    model_frame(axi_frame);
    frame_modelled = 1;
  endtask

  // A frame that the core starts with one of these configurations
  function automatic void frame_starts(frame_setup candidates [$]);
    if (frame_expected) fail("bench: a frame is started while the previous one is still expected");
    clear_streams();
    port_beats_since_empty = 0;
    axi_candidates = candidates;
    axi_candidates_left = candidates.size();
    axi_frame = null;
    axi_frame_open = 1;
    frame_expected = 1;
    frame_modelled = 0;
    fork
      await_frame_model();
    join_none
  endfunction

  task automatic wait_frame_done(input longint limit_cycles = 200000);
    longint limit;
    limit = cycle + limit_cycles;
    while (frame_expected && (!frame_modelled || !streams_empty()) && cycle < limit) @(posedge clk);
    if (!frame_expected) return;
    if (cycle >= limit) begin
      int left;
      left = 0;
      for (int s = 0; s < 4; s++) left += expected_pixels[s].size();
      fail($sformatf("frame \"%s\": %0d pixels still missing after %0d cycles", frame_label, left, limit_cycles));
    end
    frame_end_cycle = cycle;
    repeat (60) @(posedge clk);
    if (axi_candidates_left != 1) fail("frame: the configuration it used is not known at its end");
    last_frame = axi_frame;
    memory.close_frame();
    frame_expected = 0;
    excluded_last = frame_excluded;
  endtask

  // Frame sync as seen by the core model
  function automatic void core_sync(bit busy);
    if (!core_enabled()) return;
    if (busy) begin
      overrun_count++;
      phase_index = (phase_index + 1) % shadow.sequence_length();
      return;
    end
    if (core_request != null) core_take();
    if (core_enabled()) begin
      frame_setup started [$];
      started.push_back(with_phase(shadow, shadow.phase_at(phase_index)));
      phase_index = (phase_index + 1) % shadow.sequence_length();
      frame_count++;
      frame_starts(started);
    end
  endfunction

  // Driven at the falling edge, clear of the edge that samples it
  task automatic pulse_sync();
    @(negedge clk);
    if (trace) $display("TRACE %0t: sync", $realtime);
    frame_sync = 1'b1;
    repeat (3) @(negedge clk);
    frame_sync = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  // A sync that the bench knows to be taken or ignored
  task automatic frame_sync_event();
    bit busy;
    busy = frame_expected || (cycle - frame_end_cycle < 40);
    core_sync(busy);
    pulse_sync();
  endtask

  // Resets of the minimum length, 100 ns. Each starts a quarter nanosecond late, so that a reset
  // asked for at a clock edge is not asserted in the same time step as the edge.
  task automatic reset_core(input real low_ns = 100.0);
    #0.25;
    if (trace) $display("TRACE %0t: reset_core", $realtime);
    rst_n = 1'b0;
    model_core_reset();
    abandon_frame();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic reset_ring(input real low_ns = 100.0);
    #0.25;
    if (trace) $display("TRACE %0t: reset_ring", $realtime);
    ring_rst_n = 1'b0;
    ring_slots.delete();
    model_ring_reset();
    #(low_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic reset_both(input real low_ns = 100.0);
    #0.25;
    if (trace) $display("TRACE %0t: reset_both", $realtime);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_slots.delete();
    model_ring_reset();
    model_core_reset();
    abandon_frame();
    #(low_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  endtask

  // A frame cut by rst_n: pixels already handed over in the reset's first cycles were checked.
  function automatic void abandon_frame();
    frame_expected = 0;
    axi_frame = null;
    axi_frame_open = 0;
    axi_candidates.delete();
    axi_candidates_left = 0;
    for (int s = 0; s < 4; s++) expected_pixels[s].delete();
  endfunction

  // Wait for both domains to run again after a reset
  task automatic settle(input int ring_cycles = 8);
    repeat (ring_cycles) @(posedge ring_clk);
    repeat (4) @(posedge clk);
  endtask

  // ============================================================================================
  // CONFIGURATION HELPERS
  // ============================================================================================

  longint next_scene_base = 64'h1000_0000;

  typedef struct {
    longint prev_base, cur_base, fwd_base, bwd_base, frame_stride, vec_stride;
    int width, height;
  } placement_t;

  // Buffers of one scene: bases off 4 KB alignment, strides wider than a line
  function automatic placement_t place_scene(interp_scene scene);
    placement_t p;
    p.width = scene.width;
    p.height = scene.height;
    p.frame_stride = 4 * scene.width + 64 * random_range(0, 3);
    p.vec_stride = 512 * ((scene.width / 4 + 511) / 512 + random_range(0, 1));
    p.prev_base = next_scene_base + 64 * random_range(1, 63);
    p.cur_base = p.prev_base + p.frame_stride * scene.height + 64 * random_range(1, 63);
    p.fwd_base = ((p.cur_base + p.frame_stride * scene.height) / 512 + 1 + random_range(0, 7)) * 512;
    p.bwd_base = p.fwd_base + p.vec_stride * (scene.height / 16) + 512 * random_range(0, 7);
    next_scene_base = (p.bwd_base + p.vec_stride * (scene.height / 16) + 64'h10_0000) & ~64'hF_FFFF;
    scene_at_base[p.prev_base] = scene;
    return p;
  endfunction

  // A second scene of the same size whose buffers share the first one's strides, so that only bases change
  function automatic placement_t same_geometry(placement_t p, placement_t like);
    p.frame_stride = like.frame_stride;
    p.vec_stride = like.vec_stride;
    return p;
  endfunction

  task automatic write_bases(input placement_t p);
    ring_write(REG_PREV_BASE, 32'(p.prev_base));
    ring_write(REG_CUR_BASE, 32'(p.cur_base));
    ring_write(REG_FWD_BASE, 32'(p.fwd_base));
    ring_write(REG_BWD_BASE, 32'(p.bwd_base));
  endtask

  task automatic write_placement(input placement_t p);
    ring_write(REG_PREV_BASE, 32'(p.prev_base));
    ring_write(REG_CUR_BASE, 32'(p.cur_base));
    ring_write(REG_FWD_BASE, 32'(p.fwd_base));
    ring_write(REG_BWD_BASE, 32'(p.bwd_base));
    ring_write(REG_FRAME_STRIDE, 32'(p.frame_stride));
    ring_write(REG_VEC_STRIDE, 32'(p.vec_stride));
    ring_write(REG_FRAME_SIZE, {3'b0, 13'(p.height), 3'b0, 13'(p.width)});
  endtask

  task automatic write_sequence(input int phases [$]);
    logic [63:0] packed_phases;
    packed_phases = '0;
    foreach (phases[n]) packed_phases[8*n +: 8] = 8'(phases[n]);
    ring_write(REG_PHASE_SEQ0, packed_phases[31:0]);
    ring_write(REG_PHASE_SEQ1, packed_phases[63:32]);
    ring_write(REG_SEQ_LEN, 32'(phases.size()));
  endtask

  task automatic write_thresholds(input int err_thresh, input int cons_thresh, input int fg_dist);
    ring_write(REG_THRESH, {3'b0, 13'(cons_thresh), 4'b0, 12'(err_thresh)});
    ring_write(REG_FG_DIST, 32'(fg_dist));
  endtask

  // Apply, then leave the request time to reach the core
  task automatic apply(input bit restart = 0);
    ring_write(REG_CONTROL, CONTROL_ENABLE | CONTROL_APPLY | (restart ? CONTROL_RESTART : 32'h0));
    repeat (3) @(posedge ring_clk);
  endtask

  // Status registers against the model, once the last snapshot has crossed
  task automatic check_status(input string what);
    logic [31:0] status;
    repeat (8) @(posedge ring_clk);
    ring_read(REG_STATUS, status);
    if (status[0] !== ring_pending) fail($sformatf("%s: STATUS.apply_pending %b, expected %b", what, status[0], ring_pending));
    if (status[1] !== frame_expected) fail($sformatf("%s: STATUS.busy %b, expected %b", what, status[1], frame_expected));
    if (status[2] !== expected_axi_error())
      fail($sformatf("%s: STATUS.axi_error %b, expected %b", what, status[2], expected_axi_error()));
    if (status[31:3] !== '0) fail($sformatf("%s: STATUS reserved bits %h", what, status));
    expect_register(REG_FRAME_COUNT, 32'(saturate_count(frame_count, 32)), what);
    expect_register(REG_OVERRUN_COUNT, 32'(saturate_count(overrun_count, 32)), what);
    expect_register(REG_AXI_ERR_COUNT, 32'(saturate_count(axi_error_beats - errors_at_reset, 32)), what);
    expect_register(REG_EXCLUDED_COUNT, 32'(saturate_count(excluded_last, 32)), what);
  endtask

  // Every rw register against the model
  task automatic check_ring_registers(input string what);
    for (int address = 0; address < 4 * REGISTER_WORDS; address += 4)
      if (register_writable(address))
        expect_register(address, ring_registers[address / 4] & register_mask(address), what);
  endtask

  // ============================================================================================
  // SCENES
  // ============================================================================================

  // Smooth motion everywhere, a few foreground blocks
  function automatic interp_scene plain_scene(int width, int height);
    cached_scene scene;
    scene = new(width, height, random32());
    scene.set_content_motion(random_range(-3, 3), random_range(-2, 2));
    scene.set_background_field(4 * scene.content_dx, 4 * scene.content_dy, 2, 0, 200);
    for (int n = 0; n < (width / 16) * (height / 16) / 8; n++) begin
      int bx, by;
      bx = random_below(width / 16);
      by = random_below(height / 16);
      scene.add_vector_rect(bx, by, bx, by, random_range(-160, 160), random_range(-40, 40),
                            random_range(20, 60), 0, random_range(0, 1023), random_range(0, 1023));
    end
    return scene;
  endfunction

  // Foreground blocks, a quarter and a little more of the frame. One in three moves far from the
  // background, so that its background candidates lie well away from its own footprint. The others move
  // a few pixels against it, and a patch in the current frame makes their match error large.
  function automatic interp_scene occluded_scene(int width, int height, int inconsistent_blocks);
    cached_scene scene;
    int columns, rows;
    bit taken [int];
    columns = width / 16;
    rows = height / 16;
    scene = new(width, height, random32());
    scene.set_content_motion(3, 1);
    scene.set_background_field(12, 4, 2, 0, 200);
    for (int n = 0; n < inconsistent_blocks; n++) begin
      int bx, by, fwd_x, fwd_y, bwd_dx, bwd_dy, fwd_err, bwd_err;
      do begin
        bx = random_below(columns);
        by = random_below(rows);
      end while (taken.exists(by * columns + bx));
      taken[by * columns + bx] = 1;
      if (n % 3 == 0) begin
        fwd_x = (random_chance(500) ? 1 : -1) * random_range(240, 480);
        fwd_y = random_range(-24, 24);
      end else begin
        fwd_x = 12 + (random_chance(500) ? 1 : -1) * random_range(16, 40);
        fwd_y = 4 + random_range(-8, 8);
        scene.add_patch(CACHE_CUR, 16 * bx - 8, 16 * by - 8, 16 * bx + 23, 16 * by + 23, 250);
      end
      bwd_dx = random_range(40, 80);
      bwd_dy = random_range(-8, 8);
      fwd_err = random_chance(500) ? 700 : 100;
      bwd_err = 800 - fwd_err;
      scene.add_vector_rect(bx, by, bx, by, fwd_x, fwd_y, bwd_dx, bwd_dy, fwd_err, bwd_err);
    end
    return scene;
  endfunction

  // Objects of two or three blocks square, moving far from a background in smooth motion, in the first
  // block rows. Inside an object the neighbours carry the block's own vector with a low error, so only
  // the fg_dist test keeps them from being the cheapest background candidate.
  function automatic interp_scene object_scene(int width, int height, int object_rows);
    cached_scene scene;
    int columns;
    columns = width / 16;
    scene = new(width, height, random32());
    scene.set_content_motion(2, 1);
    scene.set_background_field(8, 4, 2, 0, 200);
    for (int n = 0; n < columns * object_rows / 6; n++) begin
      int bx, by, size_x, size_y, fwd_err;
      size_x = random_range(2, 3);
      size_y = random_range(2, 3);
      bx = random_below(columns - size_x + 1);
      by = random_below(object_rows - size_y + 1);
      fwd_err = random_range(1, 12);
      scene.add_vector_rect(bx, by, bx + size_x - 1, by + size_y - 1,
                            (random_chance(500) ? 1 : -1) * random_range(80, 240), random_range(-24, 24),
                            random_range(40, 80), random_range(-8, 8), fwd_err, random_chance(500) ? 0 : 600);
      scene.add_patch(CACHE_CUR, 16 * bx - 8, 16 * by - 8, 16 * (bx + size_x) + 7, 16 * (by + size_y) + 7, 250);
    end
    return scene;
  endfunction

  // Full-range random vectors in every block, so that blocks wait for free regions
  function automatic interp_scene random_scene(int width, int height);
    cached_scene scene;
    scene = new(width, height, random32());
    scene.random_field = 1;
    return scene;
  endfunction

  // Ring registers for a scene, thresholds and a phase sequence, then apply
  task automatic set_up(input interp_scene scene, input int phases [$], input bit restart = 1);
    placement_t p;
    p = place_scene(scene);
    write_placement(p);
    write_sequence(phases);
    apply(restart);
  endtask

  // One frame from the sync to its last pixel
  task automatic run_frame(input string what);
    frame_label = what;
    frame_sync_event();
    wait_frame_done();
  endtask

  // ============================================================================================
  // RUNS
  // ============================================================================================

  // Both resets fall before the first clock edge. A reset held low from time zero has no falling edge, and the
  // synchronisers would then clear only at the first edge, a cycle late for the port rule.
  task automatic power_on();
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_defaults();
    model_ring_reset();
    model_core_reset();
    clear_streams();
    #(100.0);
    rst_n = 1'b1;
    #(7.0);
    ring_rst_n = 1'b1;
    settle();
  endtask

  `include "interp_top_runs.svh"

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    axi_trace = trace;
    if ($value$plusargs("latency=%d", axi_read_latency)) $display("read latency %0d cycles", axi_read_latency);
    random_seed(seed);
    watchdog_cycles = 300_000;
    for (int s = 0; s < 4; s++) begin
      held_valid[s] = 0;
      stall_left[s] = 0;
      stream_count[s] = 0;
    end
    power_on();
    case (test_name)
      "workload":     run_workload();
      "longlatency":  run_long_latency();
      "store":        run_store();
      "axierror":     run_axierror();
      "frames":       run_frames();
      "regions":      run_regions();
      "onefree":      run_onefree();
      "overrun":      run_overrun();
      "ring":         run_ring();
      "resets":       run_resets();
      "transfer":     run_transfer();
      "restartclear": run_restart_clear();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
