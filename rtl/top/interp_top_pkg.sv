// Configuration and status records shared by the top level's units.
package interp_top_pkg;

  // REVISION
  // The base revision changes with the base layers, the metal revision with a change in metal alone.
  localparam logic [7:0] BASE_REVISION  = 8'd1;
  localparam logic [7:0] METAL_REVISION = 8'd1;

  // CONFIGURATION
  typedef struct packed {
    logic        enable;
    logic        restart;
    logic [25:0] prev_base;      // address bits 31:6
    logic [25:0] cur_base;       // address bits 31:6
    logic [22:0] fwd_base;       // address bits 31:9
    logic [22:0] bwd_base;       // address bits 31:9
    logic [25:0] frame_stride;   // address bits 31:6
    logic [22:0] vec_stride;     // address bits 31:9
    logic [12:0] width;
    logic [12:0] height;
    logic [63:0] phase_seq;
    logic [3:0]  seq_len;        // as written
    logic [11:0] err_thresh;
    logic [12:0] cons_thresh;
    logic [11:0] fg_dist;
  } config_t;

  localparam config_t CONFIG_DEFAULT = '{
    enable:       1'b0,
    restart:      1'b0,
    prev_base:    26'd0,
    cur_base:     26'd0,
    fwd_base:     23'd0,
    bwd_base:     23'd0,
    frame_stride: 26'h1e0,       // 0x7800 bytes
    vec_stride:   23'h4,         // 0x800 bytes
    width:        13'd7680,
    height:       13'd4320,
    phase_seq:    64'h80,
    seq_len:      4'd1,
    err_thresh:   12'd64,
    cons_thresh:  13'd16,
    fg_dist:      12'd8
  };

  // STATUS
  typedef struct packed {
    logic        busy;
    logic        axi_error;
    logic [31:0] overrun_count;
    logic [31:0] axi_error_count;
    logic [17:0] excluded_count;
    logic [31:0] frame_count;
  } status_t;

  // GEOMETRY
  localparam int ROW_ENTRIES    = 480;   // vector entries per ring slot
  localparam int VECTOR_CREDITS = 4;     // places of a vector row buffer's beat buffer
  localparam int VECTOR_QUEUE   = 4;     // return store places that a vector requester may reserve

endpackage
