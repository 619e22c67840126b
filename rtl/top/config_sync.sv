// Carries configuration and status between the ring and core clocks.
module config_sync
  import interp_top_pkg::*;
(
  input  logic    scan_en,

  // RING SIDE
  input  logic    ring_clk,
  input  logic    ring_rst_n,        // synchronous
  input  config_t ring_config,
  input  logic    apply,
  output logic    apply_pending,
  output status_t status_view,

  // CORE SIDE
  input  logic    clk,
  input  logic    rst_n,             // synchronous
  input  logic    take,              // copy the staging register, only while outstanding
  output logic    outstanding,       // an applied configuration waits to be taken
  output config_t shadow,
  input  status_t status
);

  // Both directions use a four-phase level handshake. Each reset drives its own
  // end's request or acknowledge low, which the other end never reads as an event.

  // CONFIGURATION, RING SIDE
  logic    request;
  logic    again;                    // an apply arrived while one was pending
  logic    acknowledge_seen;         // core acknowledge after its synchroniser
  logic    acknowledge_arrival;
  logic    staging_load;
  logic    staging_clk;
  config_t staging;

  assign acknowledge_arrival = request && acknowledge_seen;
  assign staging_load        = (apply && !apply_pending) || (acknowledge_arrival && (again || apply));

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      apply_pending <= 1'b0;
      again         <= 1'b0;
      request       <= 1'b0;
    end else begin
      if (apply && !apply_pending) begin
        apply_pending <= 1'b1;
      end else if (acknowledge_arrival && !again && !apply) begin
        apply_pending <= 1'b0;
      end

      if (acknowledge_arrival) begin
        again <= 1'b0;
      end else if (apply && apply_pending) begin
        again <= 1'b1;
      end

      if (acknowledge_arrival) begin
        request <= 1'b0;
      end else if (apply_pending && !acknowledge_seen) begin
        request <= 1'b1;
      end
    end
  end

  clock_gate u_staging_gate (
    .clk       (ring_clk),
    .enable    (staging_load),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  // Held until acknowledged, so the core samples it only while it is stable
  always_ff @(posedge staging_clk) begin
    staging <= ring_config;
  end

  // CONFIGURATION, CORE SIDE
  logic    request_seen;
  logic    acknowledge;
  logic    shadow_clk;

  sync_bit u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  sync_bit u_acknowledge_sync (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  assign outstanding = request_seen && !acknowledge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (take || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow <= CONFIG_DEFAULT;
    end else begin
      shadow <= staging;
    end
  end

  // STATUS, CORE SIDE
  logic    status_request;
  logic    status_acknowledge;
  logic    status_acknowledge_seen;
  logic    status_request_seen;
  logic    snapshot_load;
  logic    snapshot_clk;
  logic    mirror_load;
  logic    mirror_clk;
  status_t snapshot;

  assign snapshot_load = rst_n && !status_request && !status_acknowledge_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b1;
    end else if (status_acknowledge_seen) begin
      status_request <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_load),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= status;
  end

  sync_bit u_status_request_sync (
    .clk      (ring_clk),
    .data_in  (status_request),
    .data_out (status_request_seen)
  );

  sync_bit u_status_acknowledge_sync (
    .clk      (clk),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_seen)
  );

  // STATUS, RING SIDE
  assign mirror_load = status_request_seen && !status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_acknowledge <= 1'b0;
    end else if (mirror_load) begin
      status_acknowledge <= 1'b1;
    end else if (!status_request_seen) begin
      status_acknowledge <= 1'b0;
    end
  end

  clock_gate u_mirror_gate (
    .clk       (ring_clk),
    .enable    (mirror_load || !ring_rst_n),
    .scan_en   (scan_en),
    .gated_clk (mirror_clk)
  );

  always_ff @(posedge mirror_clk) begin
    if (!ring_rst_n) begin
      status_view <= '0;
    end else begin
      status_view <= snapshot;
    end
  end

endmodule
