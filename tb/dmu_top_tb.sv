// ============================================================================
// dmu_top_tb.sv  --  self-checking testbench of the demura top
// ============================================================================

`timescale 1ns/1ps

module dmu_top_tb;

  import dmu_pkg::*;
  import dmu_ref_pkg::*;

  localparam int STREAMS = 6;
  localparam int CHAINS  = TOP_CHAINS;

  // Stripe width of most runs and the widest that a run sets. A line has 40
  // cycles of blanking, and hsync starts 10 cycles into it.
  localparam int WIDTH       = 80;
  localparam int WIDTH_MAX   = 160;
  localparam int BLANKING    = 40;
  localparam int HSYNC_DELAY = 10;
  localparam int HSYNC_WIDTH = 20;

  // Words of a color in a table row, and table rows for up to 56 lines
  localparam int COLOR_WORDS = (WIDTH_MAX / 8 + 2) / 2;
  localparam int GRID_ROWS   = 8;

  // Generator cycles from the output-aligned counters back to the request,
  // and back to the generator's own counters
  localparam int REQUEST_LEAD   = LATENCY + 1;
  localparam int GENERATOR_LEAD = 2 + 1 + LATENCY;

  // Reset length
  localparam real RESET_NS = 200.0;

  // Edges of each reset at which its ports fall quiet or come back. The
  // counters of the first start of vertical blanking after a pixel reset reach
  // the output at edge 20 of the release, because the generator runs from edge
  // 5 and its counters pass two register stages, the ready register and the
  // latency.
  localparam int PIX_QUIET_EDGE    = 5;
  localparam int PIX_READY_EDGE    = 7;
  localparam int RING_READY_EDGE   = 4;
  localparam int FIRST_OUTPUT_EDGE = 5 + 2 + 1 + LATENCY;

  localparam int DEFAULT_HSYNC_START = 1300;

  // Block row outcomes
  localparam int ROW_CORRECT = 0;
  localparam int ROW_FREE    = 1;
  localparam int ROW_LATE    = 2;
  localparam int ROW_ERROR   = 3;
  localparam int ROW_OFF     = 4;

  localparam int TAKE_DEPTH = 4096;

  // Late fetch tries. The stripes are narrow, so that the three bursts of an
  // abandoned fetch hold all of slice 4's part of row 0.
  localparam int     LATE_WIDTH    = 40;
  localparam int     LATE_LINES    = 8;
  localparam int     LATE_BLANKING = 8;
  localparam int     LATE_PITCH    = 4;
  localparam int     LATE_TRIES    = 8;
  localparam longint HOLD_FOREVER  = 64'h7FFF_FFFF_FFFF_FFFF;

  // The slices take tg_eof 14 edges before the output reaches h' = 1 of the
  // blanking line, and slice 4 takes the first beat of a held fetch about 80
  // edges after its release, both measured on the RTL.
  localparam int     EOF_LEAD         = 14;
  localparam int     START_BEAT_EDGES = 80;

  // Sync tries: short lines whose hsync window may start at h' = 0
  localparam int SYNC_WIDTH   = 40;
  localparam int SYNC_H_TOTAL = 100;
  localparam int SYNC_PITCH   = 4;

  // Abandoned fetch tries. The three bursts that fill the FIFO's credit carry
  // words 0 to 47 of row 0: slice 0's whole part and the first 15 words of
  // slice 1's.
  localparam int FETCH_WIDTH   = 160;
  localparam int FETCH_LINES   = 16;
  localparam int FETCH_H_TOTAL = 240;
  localparam int FETCH_V_TOTAL = 24;
  localparam int FETCH_PITCH   = 13;
  localparam int FETCH_BURSTS  = 3;
  localparam int FETCH_TRIES   = 8;

  localparam int HEAD_REGISTERS  = 12;
  localparam int SLICE_REGISTERS = 3 * PLANES + 3 * (PLANES - 1) + 3;

  localparam int ACTION_NONE   = 0;
  localparam int ACTION_COMMIT = 1;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic [15:0] fetch_en;
    logic [31:0] base;
    logic [15:0] pitch;
    logic [15:0] h_total;
    logic [15:0] h_active;
    logic [15:0] v_total;
    logic [15:0] v_active;
    logic [15:0] hsync_start;
    logic [15:0] hsync_end;
    logic [15:0] vsync_start;
    logic [15:0] vsync_end;
  } head_set_t;

  typedef struct packed {
    ref_levels_t [2:0] levels;
    ref_recips_t [2:0] recips;
    logic [2:0]        control;
    logic [12:0]       col_offset;
    logic [10:0]       width;
  } slice_set_t;

  typedef struct packed {
    int          cycle;
    logic [35:0] data;
    int          column;
    int          line;
  } take_t;

  typedef struct packed {
    logic        sop;
    logic [15:0] data;
  } flit_t;

  typedef struct packed {
    logic        sop;
    logic [15:0] low;
    logic [15:0] high;
    int          action;
    logic [15:0] request;
  } answer_t;

  typedef struct packed {
    logic [2:0]  command;
    logic [2:0]  hop;
    logic [9:0]  address;
    logic [15:0] value;
    logic [15:0] low;
    logic [15:0] high;
    logic [2:0]  answer;
  } request_t;

  // ==========================================================================
  // Ports of the top
  // ==========================================================================

  logic                  clk_pix;
  logic                  clk_axi;
  logic                  clk_ring;
  logic                  rst_pix_n;
  logic                  rst_axi_n;
  logic                  rst_ring_n;

  logic [STREAMS-1:0]    pix_in_valid;
  logic [STREAMS-1:0]    pix_in_ready;
  logic [36*STREAMS-1:0] pix_in_data;
  logic [STREAMS-1:0]    pix_in_sof;
  logic [STREAMS-1:0]    pix_in_eol;
  logic [STREAMS-1:0]    pix_out_valid;
  logic [24*STREAMS-1:0] pix_out_data;
  logic                  pix_out_hsync;
  logic                  pix_out_vsync;

  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [31:0]           axi_araddr;
  logic [7:0]            axi_arlen;
  logic [2:0]            axi_arsize;
  logic [1:0]            axi_arburst;
  logic [3:0]            axi_arid;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [127:0]          axi_rdata;
  logic [1:0]            axi_rresp;
  logic                  axi_rlast;
  logic [3:0]            axi_rid;

  logic                  ring_in_valid;
  logic                  ring_in_ready;
  logic                  ring_in_sop;
  logic [15:0]           ring_in_data;
  logic                  ring_out_valid;
  logic                  ring_out_ready;
  logic                  ring_out_sop;
  logic [15:0]           ring_out_data;

  logic                  scan_en;
  logic [CHAINS-1:0]     scan_in;
  logic [CHAINS-1:0]     scan_out;

  dmu_top dut (
    .clk_pix        (clk_pix),
    .clk_axi        (clk_axi),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_n),
    .rst_axi_n      (rst_axi_n),
    .rst_ring_n     (rst_ring_n),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .pix_in_data    (pix_in_data),
    .pix_in_sof     (pix_in_sof),
    .pix_in_eol     (pix_in_eol),
    .pix_out_valid  (pix_out_valid),
    .pix_out_data   (pix_out_data),
    .pix_out_hsync  (pix_out_hsync),
    .pix_out_vsync  (pix_out_vsync),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .axi_arsize     (axi_arsize),
    .axi_arburst    (axi_arburst),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .axi_rid        (axi_rid),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Fabric and pixel sources
  // ==========================================================================

  dmu_axi_slave slave (
    .clk     (clk_axi),
    .rst_n   (rst_axi_n),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .arsize  (axi_arsize),
    .arburst (axi_arburst),
    .arid    (axi_arid),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast),
    .rid     (axi_rid)
  );

  int   source_width;
  int   source_lines;
  logic source_scramble;
  logic source_restart;
  int   tag_column   [STREAMS];
  int   tag_line     [STREAMS];
  int   source_frame [STREAMS];

  // Faults that each source puts into two of its frames
  int   blind_frame  [STREAMS];
  int   fault_frame  [STREAMS];
  int   skip_line    [STREAMS];
  int   skip_column  [STREAMS];
  int   short_line   [STREAMS];
  int   short_column [STREAMS];
  int   long_line    [STREAMS];
  int   long_extra   [STREAMS];
  int   stray_line   [STREAMS];
  int   stray_column [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : stream
    dmu_top_source source (
      .clk          (clk_pix),
      .restart      (source_restart),
      .width        (source_width),
      .lines        (source_lines),
      .scramble     (source_scramble),
      .ready        (pix_in_ready[s]),
      .valid        (pix_in_valid[s]),
      .data         (pix_in_data[36*s +: 36]),
      .sof          (pix_in_sof[s]),
      .eol          (pix_in_eol[s]),
      .tag_column   (tag_column[s]),
      .tag_line     (tag_line[s]),
      .frame_index  (source_frame[s]),
      .blind_frame  (blind_frame[s]),
      .fault_frame  (fault_frame[s]),
      .skip_line    (skip_line[s]),
      .skip_column  (skip_column[s]),
      .short_line   (short_line[s]),
      .short_column (short_column[s]),
      .long_line    (long_line[s]),
      .long_extra   (long_extra[s]),
      .stray_line   (stray_line[s]),
      .stray_column (stray_column[s])
    );
  end

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  int    seed;
  int    errors;
  int    watchdog_ns;
  real   pix_period_ns;

  // Tests of the run, in order, and their outcome so far
  string tests [$];
  int    test_index;
  bit    test_open;
  real   test_start_ns;
  int    run_errors;
  string failed_tests;
  int    run_latency_min;
  int    run_latency_max;

  // Register mirrors
  head_set_t  shadow_head;
  head_set_t  committed_head;
  head_set_t  commit_head_snapshot;
  head_set_t  head_in_force;
  slice_set_t shadow_slice          [STREAMS];
  slice_set_t committed_slice       [STREAMS];
  slice_set_t commit_slice_snapshot [STREAMS];
  slice_set_t next_slice            [STREAMS];
  slice_set_t slice_in_force              [STREAMS];
  bit         ring_committed;
  bit         commit_held;
  bit         commit_scheduled;
  int         commit_skip;
  bit         set_pending;
  int         control_shift;

  // Output-aligned timing model
  int  cycle;
  bit  locked;
  bit  lock_allowed;
  bit  lock_at_release;
  bit  pix_in_reset;
  int  pix_reset_cycles;
  int  pix_release_cycle;
  int  pix_release_edges;
  int  first_hsync_edge;
  logic [STREAMS-1:0] ready_expected;
  bit  vsync_previous;
  int  model_h;
  int  model_v;
  int  frame_count;
  int  display_frame;
  int  frames_shown;
  bit  frame_active;
  int  loose_frames;
  bit  rows_may_be_late;
  int  fetch_try_frame;
  int  fetch_try_lead;
  int  fetch_try_errors;
  bit  scramble_phase;

  // Table of the frame shown
  logic [127:0] grid_word [STREAMS][3][GRID_ROWS][COLOR_WORDS];
  int unsigned  frame_base;
  bit           frame_fetch_en;
  int           fetch_mark;

  // Pixels taken and the error carry of each stream
  take_t take_buffer [STREAMS][TAKE_DEPTH];
  int    take_first  [STREAMS];
  int    take_count  [STREAMS];
  bit    resync      [STREAMS];
  int    error_up    [STREAMS][2][3][WIDTH_MAX];
  int    error_down  [STREAMS][2][3][WIDTH_MAX];
  int    error_left  [STREAMS][2][3];
  bit    alive       [STREAMS][2];
  int    row_mode    [STREAMS];
  bit    row_certain [STREAMS];

  // Displayed frames that carry the planned faults
  int    blind_display [STREAMS];
  int    fault_display [STREAMS];

  // Expected status counters and their copies at the latest frame end
  int expected_underflow  [STREAMS];
  int expected_early_eol  [STREAMS];
  int expected_late_eol   [STREAMS];
  int expected_sof_errors [STREAMS];
  int expected_late_min   [STREAMS];
  int expected_late_max   [STREAMS];
  int expected_error_rows [STREAMS];
  int snapshot_underflow  [STREAMS];
  int snapshot_early_eol  [STREAMS];
  int snapshot_late_eol   [STREAMS];
  int snapshot_sof_errors [STREAMS];
  int snapshot_late_min   [STREAMS];
  int snapshot_late_max   [STREAMS];
  int snapshot_error_rows [STREAMS];
  longint pixels_checked;
  int late_rows_seen;
  int error_rows_seen;
  int undecided_rows;

  // Figures
  int     latency_min;
  int     latency_max;
  longint requested_cycles;
  longint pixels_sent;
  bit     measure_throughput;

  // Ring master
  request_t ring_requests [$];
  flit_t   ring_flits   [$];
  answer_t ring_answers [$];
  bit      ring_in_taken;
  int      ring_flits_taken;
  bit      ring_scramble;
  int      ring_ready_percent;
  int      ring_reset_cycles;
  int      ring_release_edges;
  bit      ring_out_stalled;
  logic    ring_out_stalled_sop;
  logic [15:0] ring_out_stalled_data;
  int      commits_accepted;
  int      commits_refused;

  // ==========================================================================
  // Clocks and static inputs
  // ==========================================================================

  initial begin
    pix_period_ns = 1.1574;
    void'($value$plusargs("period_ns=%f", pix_period_ns));
    clk_pix = 0;
    #0.2;
    forever begin
      #(pix_period_ns / 2.0);
      clk_pix = ~clk_pix;
    end
  end

  // The AXI and ring clocks start at a phase that the seed moves
  initial begin
    int offset;
    clk_axi = 0;
    offset  = 1;
    void'($value$plusargs("seed=%d", offset));
    #(0.05 + 0.13 * (offset % 9));
    forever begin
      #0.625;
      clk_axi = ~clk_axi;
    end
  end

  initial begin
    int offset;
    clk_ring = 0;
    offset   = 1;
    void'($value$plusargs("seed=%d", offset));
    #(0.4 + 1.7 * (offset % 5));
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL: %0.3f ns: %s", $realtime, text);
    end
  endfunction

  // ==========================================================================
  // Register sets
  // ==========================================================================

  function automatic head_set_t default_head();
    head_set_t set;
    set.fetch_en    = 0;
    set.base        = 0;
    set.pitch       = 16'h5C;
    set.h_total     = 1500;
    set.h_active    = 1280;
    set.v_total     = 4800;
    set.v_active    = 4320;
    set.hsync_start = 1300;
    set.hsync_end   = 1340;
    set.vsync_start = 4330;
    set.vsync_end   = 4335;
    return set;
  endfunction

  function automatic slice_set_t default_slice();
    slice_set_t set;
    /*verilator unroll_disable*/
    for (int c = 0; c < 3; c++) begin
      for (int p = 0; p < PLANES; p++) begin
        set.levels[c][p] = 12'(1023 * p);
      end
      for (int p = 0; p < PLANES - 1; p++) begin
        set.recips[c][p] = 16'd1025;
      end
    end
    set.control    = 3'b110;
    set.col_offset = '0;
    set.width      = 11'd1280;
    return set;
  endfunction

  function automatic head_set_t make_head(input int lines, input int blank,
                                          input int unsigned base, input int pitch_units,
                                          input int width = WIDTH);
    head_set_t set;
    set.fetch_en    = 1;
    set.base        = base;
    set.pitch       = 16'(pitch_units);
    set.h_total     = 16'(width + BLANKING);
    set.h_active    = 16'(width);
    set.v_total     = 16'(lines + blank);
    set.v_active    = 16'(lines);
    set.hsync_start = 16'(width + HSYNC_DELAY);
    set.hsync_end   = 16'(width + HSYNC_DELAY + HSYNC_WIDTH);
    set.vsync_start = 16'(lines + 1);
    set.vsync_end   = 16'(lines + 3);
    return set;
  endfunction

  // Sorted levels with their reciprocals, now and then two equal levels
  function automatic slice_set_t make_slice(input logic [2:0] control, input int width);
    slice_set_t set;
    int         level;
    int         step;
    /*verilator unroll_disable*/
    for (int c = 0; c < 3; c++) begin
      level = $urandom_range(500);
      /*verilator unroll_disable*/
      for (int p = 0; p < PLANES; p++) begin
        set.levels[c][p] = 12'(level);
        step  = ($urandom_range(9) == 0) ? 0 : 150 + $urandom_range(1000);
        level = (level + step > 4095) ? 4095 : level + step;
      end
      /*verilator unroll_disable*/
      for (int p = 0; p < PLANES - 1; p++) begin
        step = int'(set.levels[c][p + 1]) - int'(set.levels[c][p]);
        set.recips[c][p] = (step == 0 || (1 << 20) / step > 65535) ? 16'hFFFF : 16'((1 << 20) / step);
      end
    end
    set.control    = control;
    set.col_offset = 13'($urandom_range(8191));
    set.width      = 11'(width);
    return set;
  endfunction

  // ==========================================================================
  // Grid tables
  // ==========================================================================

  function automatic int color_words(input int width);
    return (width / 8 + 2) / 2;
  endfunction

  // Random offsets, half of them small, and garbage in the unused bits
  function automatic void make_table(input int unsigned base, input int pitch_units,
                                     input int lines, input int width = WIDTH);
    int           words;
    logic [127:0] word;
    int           offset;
    words = 6 * 3 * color_words(width);
    for (int g = 0; g <= lines / 8; g++) begin
      for (int k = 0; k < words; k++) begin
        word = {$urandom, $urandom, $urandom, $urandom};
        for (int f = 0; f < 2 * PLANES; f++) begin
          if ($urandom_range(1) == 0) begin
            offset = $urandom_range(64) - 32;
            word[OFFSET_BITS * f +: OFFSET_BITS] = OFFSET_BITS'(offset);
          end
        end
        slave.write_word(base + g * 256 * pitch_units + 16 * k, word);
      end
    end
    slave.add_table(base, 256 * pitch_units, width, lines);
  endfunction

  // One word in each slice's part of a row comes back with SLVERR, a row and
  // color that the slice sets
  function automatic void mark_errors(input int unsigned base, input int pitch_units,
                                      input int lines, input int width = WIDTH);
    int words;
    int row;
    words = color_words(width);
    for (int s = 0; s < STREAMS; s++) begin
      row = 1 + s % (lines / 8);
      slave.mark_error(base + row * 256 * pitch_units
                       + 16 * (words * (3 * s + s % 3) + (s + 3) % words));
    end
  endfunction

  // Every point of every row and plane holds one offset, so that a block row
  // shows the same correction whichever rows of the table fill its slots
  function automatic void flat_table(input int unsigned base, input int pitch_units,
                                     input int lines, input int width, input int offset);
    logic [127:0] word;
    word = '0;
    for (int f = 0; f < 2 * PLANES; f++) begin
      word[OFFSET_BITS * f +: OFFSET_BITS] = OFFSET_BITS'(offset);
    end
    for (int g = 0; g <= lines / 8; g++) begin
      for (int k = 0; k < 6 * 3 * color_words(width); k++) begin
        slave.write_word(base + g * 256 * pitch_units + 16 * k, word);
      end
    end
  endfunction

  // The words of the frame's table that each slice receives
  function automatic void load_grid(input int unsigned base, input int pitch_units,
                                    input int lines, input int width);
    int words;
    words = color_words(width);
    for (int g = 0; g <= lines / 8 && g < GRID_ROWS; g++) begin
      for (int s = 0; s < STREAMS; s++) begin
        for (int c = 0; c < 3; c++) begin
          for (int j = 0; j < words; j++) begin
            grid_word[s][c][g][j] = slave.read_word(base + g * 256 * pitch_units
                                                    + 16 * (words * (3 * s + c) + j));
          end
        end
      end
    end
  endfunction

  function automatic int grid_point(input int s, input int c, input int row, input int gx,
                                    input int plane);
    return ref_offset(grid_word[s][c][row][gx >> 1], gx, plane);
  endfunction

  // ==========================================================================
  // Ring master
  // ==========================================================================

  function automatic logic [15:0] header(input logic [2:0] command, input int hop,
                                         input int address);
    return {command, 3'(hop), 10'(address)};
  endfunction

  function automatic void expect_answer(input logic sop, input int low, input int high,
                                        input int action, input logic [15:0] request);
    answer_t entry;
    entry.sop     = sop;
    entry.low     = 16'(low);
    entry.high    = 16'(high);
    entry.action  = action;
    entry.request = request;
    ring_answers.push_back(entry);
  endfunction

  function automatic void send_flit(input logic sop, input logic [15:0] data);
    flit_t entry;
    entry.sop  = sop;
    entry.data = data;
    ring_flits.push_back(entry);
  endfunction

  function automatic void ring_write(input int hop, input int address, input int value);
    request_t request;
    request.command = CMD_WRITE;
    request.hop     = 3'(hop);
    request.address = 10'(address);
    request.value   = 16'(value);
    request.low     = '0;
    request.high    = '0;
    request.answer  = CMD_WRITE_RESP;
    ring_requests.push_back(request);
  endfunction

  function automatic void ring_read(input int hop, input int address, input int low,
                                    input int high);
    request_t request;
    request.command = CMD_READ;
    request.hop     = 3'(hop);
    request.address = 10'(address);
    request.value   = '0;
    request.low     = 16'(low);
    request.high    = 16'(high);
    request.answer  = CMD_READ_RESP;
    ring_requests.push_back(request);
  endfunction

  // The head copies its shadows when it serves the commit, so they are noted here
  function automatic void ring_commit(input bit accepted);
    request_t request;
    commit_head_snapshot  = shadow_head;
    commit_slice_snapshot = shadow_slice;
    request.command = CMD_WRITE;
    request.hop     = 3'd0;
    request.address = 10'h000;
    request.value   = 16'd1;
    request.low     = '0;
    request.high    = '0;
    request.answer  = accepted ? CMD_COMMIT_OK : CMD_COMMIT_BUSY;
    ring_requests.push_back(request);
  endfunction

  // Flits and expected answers of the next request
  function automatic void expand_request();
    request_t request;
    request = ring_requests.pop_front();
    send_flit(1, {request.command, request.hop, request.address});
    if (request.command == CMD_WRITE) begin
      send_flit(0, request.value);
    end
    expect_answer(1, {request.answer, 3'd0, request.address}, {request.answer, 3'd0, request.address},
                  (request.command == CMD_WRITE && request.hop == 0 && request.address == 0)
                  ? ACTION_COMMIT : ACTION_NONE, {request.command, request.hop, request.address});
    if (request.command == CMD_READ) begin
      expect_answer(0, request.low, request.high, ACTION_NONE,
                    {request.command, request.hop, request.address});
    end
  endfunction

  // Registers of a slice and of the head, by index
  function automatic void slice_register(input slice_set_t set, input int index,
                                         output int address, output int value);
    int color;
    int plane;
    if (index < 3 * PLANES) begin
      color   = index / PLANES;
      plane   = index % PLANES;
      address = 8 * color + plane;
      value   = int'(set.levels[color][plane]);
    end else if (index < 3 * PLANES + 3 * (PLANES - 1)) begin
      color   = (index - 3 * PLANES) / (PLANES - 1);
      plane   = (index - 3 * PLANES) % (PLANES - 1);
      address = 'h020 + 8 * color + plane;
      value   = int'(set.recips[color][plane]);
    end else if (index == 3 * PLANES + 3 * (PLANES - 1)) begin
      address = 'h040;
      value   = int'(set.control);
    end else if (index == 3 * PLANES + 3 * (PLANES - 1) + 1) begin
      address = 'h041;
      value   = int'(set.col_offset);
    end else begin
      address = 'h042;
      value   = int'(set.width);
    end
  endfunction

  function automatic void head_register(input head_set_t set, input int index,
                                        output int address, output int value);
    case (index)
      0:       begin address = 'h001; value = int'(set.fetch_en);    end
      1:       begin address = 'h002; value = int'(set.base[23:8]);  end
      2:       begin address = 'h003; value = int'(set.base[31:24]); end
      3:       begin address = 'h004; value = int'(set.pitch);       end
      4:       begin address = 'h008; value = int'(set.h_total);     end
      5:       begin address = 'h009; value = int'(set.h_active);    end
      6:       begin address = 'h00A; value = int'(set.v_total);     end
      7:       begin address = 'h00B; value = int'(set.v_active);    end
      8:       begin address = 'h00C; value = int'(set.hsync_start); end
      9:       begin address = 'h00D; value = int'(set.hsync_end);   end
      10:      begin address = 'h00E; value = int'(set.vsync_start); end
      default: begin address = 'h00F; value = int'(set.vsync_end);   end
    endcase
  endfunction

  // Writes update the mirror of the shadows, and reads expect it back. Each pass starts at a
  // random register, so that a write that lands in another register is overwritten or read
  // back. Loops that call the ring helpers are kept rolled, because Verilator inlines every
  // call and the build would grow.
  function automatic void access_head(input head_set_t set, input bit write);
    int address;
    int value;
    int first;
    first = $urandom_range(HEAD_REGISTERS - 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < HEAD_REGISTERS; i++) begin
      head_register(set, (first + i) % HEAD_REGISTERS, address, value);
      if (write) begin
        ring_write(0, address, value);
      end else begin
        ring_read(0, address, value, value);
      end
    end
    if (write) begin
      shadow_head = set;
    end
  endfunction

  function automatic void access_slice(input int s, input slice_set_t set, input bit write);
    int address;
    int value;
    int first;
    first = $urandom_range(SLICE_REGISTERS - 1);
    /*verilator unroll_disable*/
    for (int i = 0; i < SLICE_REGISTERS; i++) begin
      slice_register(set, (first + i) % SLICE_REGISTERS, address, value);
      if (write) begin
        ring_write(s + 1, address, value);
      end else begin
        ring_read(s + 1, address, value, value);
      end
    end
    if (write) begin
      shadow_slice[s] = set;
    end
  endfunction

  function automatic void write_control(input int s, input logic [2:0] control,
                                        input logic [12:0] col_offset);
    ring_write(s + 1, 'h040, int'(control));
    ring_write(s + 1, 'h041, int'(col_offset));
    shadow_slice[s].control    = control;
    shadow_slice[s].col_offset = col_offset;
  endfunction

  // Status as it stood at the latest frame end
  function automatic void read_slice_status();
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      ring_read(s + 1, 'h050, snapshot_underflow[s], snapshot_underflow[s]);
      ring_read(s + 1, 'h051, snapshot_early_eol[s], snapshot_early_eol[s]);
      ring_read(s + 1, 'h052, snapshot_late_eol[s], snapshot_late_eol[s]);
      ring_read(s + 1, 'h053, snapshot_sof_errors[s], snapshot_sof_errors[s]);
      ring_read(s + 1, 'h054, snapshot_late_min[s], snapshot_late_max[s]);
      ring_read(s + 1, 'h055, snapshot_error_rows[s], snapshot_error_rows[s]);
    end
  endfunction

  // Head status once the fabric has returned every beat
  task automatic check_head_status();
    int waited;
    waited = 0;
    while (slave.outstanding > 0 && waited < 10000) begin
      @(posedge clk_axi);
      waited++;
    end
    #100;
    read_head_status();
  endtask

  function automatic void read_head_status();
    ring_read(0, 'h010, slave.stray_beats, slave.stray_beats);
    ring_read(0, 'h011, slave.error_beats, slave.error_beats);
  endfunction

  // Flits into ring_in, held until taken
  always @(posedge clk_ring) begin
    if (ring_in_valid && ring_in_ready) begin
      ring_in_taken = 1;
      ring_flits_taken++;
    end
  end

  always @(negedge clk_ring) begin
    flit_t entry;
    if (ring_scramble) begin
      ring_in_valid = $urandom_range(1) == 1;
      ring_in_sop   = $urandom_range(1) == 1;
      ring_in_data  = 16'($urandom);
      ring_in_taken = 0;
    end else if (!ring_in_valid || ring_in_taken) begin
      ring_in_taken = 0;
      if (ring_flits.size() == 0 && ring_requests.size() > 0) begin
        expand_request();
      end
      if (ring_flits.size() > 0) begin
        entry         = ring_flits.pop_front();
        ring_in_valid = 1;
        ring_in_sop   = entry.sop;
        ring_in_data  = entry.data;
      end else begin
        ring_in_valid = 0;
        ring_in_sop   = 0;
      end
    end
    ring_out_ready = $urandom_range(99) < ring_ready_percent;
  end

  // Flits out of ring_out, checked in order
  always @(posedge clk_ring) begin
    answer_t entry;
    if (!rst_ring_n) begin
      ring_reset_cycles++;
      ring_release_edges = 0;
      if (!scramble_phase && (ring_in_ready || ring_out_valid)) begin
        fail($sformatf("ring_in_ready %0d ring_out_valid %0d at edge %0d of a ring reset",
                       ring_in_ready, ring_out_valid, ring_reset_cycles));
      end
      ring_out_stalled = 0;
    end else if (scramble_phase) begin
      ring_out_stalled = 0;
    end else begin
      ring_reset_cycles = 0;

      // The head's register node takes flits again from edge 4 of the release
      if (ring_release_edges < RING_READY_EDGE) begin
        ring_release_edges++;
        if (ring_in_ready != (ring_release_edges == RING_READY_EDGE)) begin
          fail($sformatf("ring_in_ready %0d at edge %0d of the release", ring_in_ready,
                         ring_release_edges));
        end
      end
      if (ring_out_stalled && (!ring_out_valid || ring_out_sop != ring_out_stalled_sop
                               || ring_out_data != ring_out_stalled_data)) begin
        fail("ring_out changed before it was taken");
      end
      ring_out_stalled      = ring_out_valid && !ring_out_ready;
      ring_out_stalled_sop  = ring_out_sop;
      ring_out_stalled_data = ring_out_data;
      if (ring_out_valid && ring_out_ready) begin
        if (ring_answers.size() == 0) begin
          fail($sformatf("unexpected ring flit sop %0d data 0x%04h", ring_out_sop, ring_out_data));
        end else begin
          entry = ring_answers.pop_front();
          if (ring_out_sop != entry.sop || ring_out_data < entry.low || ring_out_data > entry.high) begin
            fail($sformatf("ring flit %0d 0x%04h, expected %0d 0x%04h to 0x%04h, request 0x%04h",
                           ring_out_sop, ring_out_data, entry.sop, entry.low, entry.high,
                           entry.request));
          end
          if (entry.action == ACTION_COMMIT) begin
            commit_response(ring_out_data[15:13]);
          end
        end
      end
    end
  end

  // The head marks a commit pending when its answer leaves the ring. The runs send commits early
  // in a frame, so the frame that takes it is never in doubt.
  function automatic void commit_response(input logic [2:0] command);
    int distance;
    if (command == CMD_COMMIT_BUSY) begin
      commits_refused++;
      return;
    end
    if (command != CMD_COMMIT_OK) begin
      return;
    end
    commits_accepted++;
    commit_held     = 0;
    committed_head  = commit_head_snapshot;
    committed_slice = commit_slice_snapshot;
    ring_committed  = 1;
    commit_scheduled = 0;
    if (!locked || pix_in_reset) begin
      return;
    end

    // Cycles until the generator's own frame end, which leads the model
    if (model_v < int'(head_in_force.v_active)) begin
      distance = (int'(head_in_force.v_active) - model_v) * int'(head_in_force.h_total) - model_h;
    end else begin
      distance = (int'(head_in_force.v_total) - model_v + int'(head_in_force.v_active))
                 * int'(head_in_force.h_total) - model_h;
    end
    distance -= REQUEST_LEAD + 2;
    commit_scheduled = 1;
    if (distance > 60) begin
      commit_skip = 0;
    end else if (distance < 0) begin
      commit_skip = 1;
    end else begin
      fail($sformatf("commit answer left %0d cycles before a frame end, too close to tell", distance));
    end
  endfunction

  task automatic ring_wait_idle(input int limit_ns);
    int waited;
    waited = 0;
    while ((ring_requests.size() > 0 || ring_flits.size() > 0 || ring_in_valid
            || ring_answers.size() > 0) && waited < limit_ns) begin
      #10;
      waited += 10;
    end
    if (waited >= limit_ns) begin
      fail($sformatf("ring idle not reached: %0d flits to send, %0d expected", ring_flits.size(),
                     ring_answers.size()));
      ring_requests.delete();
      ring_flits.delete();
      ring_answers.delete();
    end
  endtask

  // ==========================================================================
  // Output model and pixel checks
  // ==========================================================================

  function automatic void clear_counters(input int s);
    expected_underflow[s]  = 0;
    expected_early_eol[s]  = 0;
    expected_late_eol[s]   = 0;
    expected_sof_errors[s] = 0;
    expected_late_min[s]   = 0;
    expected_late_max[s]   = 0;
    expected_error_rows[s] = 0;
    snapshot_underflow[s]  = 0;
    snapshot_early_eol[s]  = 0;
    snapshot_late_eol[s]   = 0;
    snapshot_sof_errors[s] = 0;
    snapshot_late_min[s]   = 0;
    snapshot_late_max[s]   = 0;
    snapshot_error_rows[s] = 0;
  endfunction

  function automatic int saturate(input int value);
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // A frame end takes a committed set, the timing at once and the settings at the next start
  function automatic void take_commit();
    head_in_force = committed_head;
    for (int s = 0; s < STREAMS; s++) begin
      next_slice[s] = committed_slice[s];
    end
    set_pending      = 1;
    commit_scheduled = 0;
    source_width     = int'(head_in_force.h_active);
    source_lines     = int'(head_in_force.v_active);
  endfunction

  // The model locks at the first vsync, or at the edge of the release at which h' and v'
  // of the first start of vertical blanking reach the output
  function automatic void lock_model(input bit at_release);
    int lines;
    locked      = 1;
    frame_count = 0;
    set_pending = 0;
    for (int s = 0; s < STREAMS; s++) begin
      slice_in_force[s] = default_slice();
      clear_counters(s);
    end
    head_in_force = default_head();
    if (ring_committed) begin
      take_commit();
    end
    commit_scheduled = 0;
    model_h          = 0;
    model_v          = at_release ? int'(head_in_force.v_active) : int'(head_in_force.vsync_start);
    frame_active     = 0;
    fetch_mark       = -1;
    prepare_frame();
    if (at_release) begin
      return;
    end

    // The first vsync follows the first start of vertical blanking by whole lines
    lines = int'(head_in_force.vsync_start) - int'(head_in_force.v_active);
    if (cycle - pix_release_cycle != FIRST_OUTPUT_EDGE + lines * int'(head_in_force.h_total)) begin
      fail($sformatf("first vsync at edge %0d of the release", cycle - pix_release_cycle));
    end
  endfunction

  function automatic void prepare_frame();
    frame_base     = head_in_force.base;
    frame_fetch_en = head_in_force.fetch_en[0];
    if (frame_fetch_en) begin
      load_grid(frame_base, int'(head_in_force.pitch), int'(head_in_force.v_active),
                int'(head_in_force.h_active));
    end
  endfunction

  function automatic void frame_start();
    frame_count = (frame_count + 1) & 255;
    display_frame++;
    if (set_pending) begin
      slice_in_force = next_slice;
      set_pending    = 0;
    end
    frame_active = 1;
  endfunction

  function automatic void frame_end();
    if (frame_active) begin
      for (int s = 0; s < STREAMS; s++) begin
        finish_block_row(s);
      end
      frames_shown++;
    end
    frame_active = 0;
    if (loose_frames > 0) begin
      loose_frames--;
    end
    for (int s = 0; s < STREAMS; s++) begin
      snapshot_underflow[s]  = expected_underflow[s];
      snapshot_early_eol[s]  = expected_early_eol[s];
      snapshot_late_eol[s]   = expected_late_eol[s];
      snapshot_sof_errors[s] = expected_sof_errors[s];
      snapshot_late_min[s]   = expected_late_min[s];
      snapshot_late_max[s]   = expected_late_max[s];
      snapshot_error_rows[s] = expected_error_rows[s];
    end
    if (commit_scheduled) begin
      if (commit_skip > 0) begin
        commit_skip--;
      end else begin
        take_commit();
        model_v = int'(head_in_force.v_active);
      end
    end
    prepare_frame();
  endfunction

  // Counts the outcome of the block row that has just ended
  function automatic void finish_block_row(input int s);
    bit zero;
    zero = (row_mode[s] == ROW_LATE) || (row_mode[s] == ROW_FREE && !alive[s][0]);
    if (zero) begin
      late_rows_seen++;
      expected_late_max[s] = saturate(expected_late_max[s] + 1);
      if (row_certain[s]) begin
        expected_late_min[s] = saturate(expected_late_min[s] + 1);
      end
    end else if (row_mode[s] == ROW_FREE && alive[s][1]) begin
      undecided_rows++;
      expected_late_max[s] = saturate(expected_late_max[s] + 1);
    end
    if (row_mode[s] == ROW_ERROR) begin
      error_rows_seen++;
      expected_error_rows[s] = saturate(expected_error_rows[s] + 1);
    end
  endfunction

  // Outcome of block row r, decided at the request of its first line
  function automatic void start_block_row(input int s, input int row);
    longint request_ps;
    bit     late;
    bit     error;

    // A late row is counted only once the frame start beat has certainly been taken, so the
    // beat must have arrived well before the request and before any AXI reset after it
    request_ps     = now_ps() - longint'(1000.0 * pix_period_ns * REQUEST_LEAD);
    row_certain[s] = slave.first_beat_ps[s] < request_ps - 200000
                     && !(slave.reset_ps > slave.first_beat_ps[s]
                          && slave.reset_ps < slave.first_beat_ps[s] + 200000);
    if (!slice_in_force[s].control[0] || !frame_fetch_en) begin
      row_mode[s] = ROW_OFF;
    end else if (slave.fetch_table < 0) begin
      row_mode[s] = ROW_LATE;
      fail($sformatf("stream %0d: no fetch for frame %0d", s, frame_count));
    end else begin
      if (row == 0 && slave.table_base[slave.fetch_table] != frame_base) begin
        fail($sformatf("stream %0d: frame fetched from 0x%08h, expected 0x%08h", s,
                       slave.table_base[slave.fetch_table], frame_base));
      end
      late  = slave.last_beat_ps[row][s] > request_ps || slave.last_beat_ps[row + 1][s] > request_ps;
      error = slave.row_error[row][s] || slave.row_error[row + 1][s];
      if (late) begin
        row_mode[s] = ROW_LATE;
        if (!rows_may_be_late && loose_frames == 0) begin
          fail($sformatf("stream %0d frame %0d: grid rows %0d and %0d not received before line %0d",
                         s, frame_count, row, row + 1, 8 * row));
        end
      end else if (error) begin
        row_mode[s] = ROW_ERROR;
      end else if (rows_may_be_late || loose_frames > 0) begin
        row_mode[s] = ROW_FREE;
      end else begin
        row_mode[s] = ROW_CORRECT;
      end
    end
    alive[s][0] = (row_mode[s] == ROW_CORRECT || row_mode[s] == ROW_FREE);
    alive[s][1] = (row_mode[s] != ROW_CORRECT);
  endfunction

  function automatic void start_line(input int s, input int y);
    int keep;
    int width;
    width = int'(head_in_force.h_active);
    if (y % 8 == 0) begin
      if (y > 0) begin
        finish_block_row(s);
      end
      keep = alive[s][0] ? 0 : 1;
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < 3; c++) begin
          for (int x = 0; x < width; x++) begin
            error_up[s][k][c][x] = (y == 0) ? 0 : error_down[s][keep][c][x];
          end
        end
      end
      if (y == 0 && s == 0 && frame_fetch_en && fetch_mark >= 0
          && slave.fetch_id != fetch_mark + 1) begin
        fail($sformatf("frame %0d: %0d fetches started at its frame end, expected 1",
                       frame_count, slave.fetch_id - fetch_mark));
      end
      start_block_row(s, y / 8);
    end else begin
      for (int k = 0; k < 2; k++) begin
        for (int c = 0; c < 3; c++) begin
          for (int x = 0; x < width; x++) begin
            error_up[s][k][c][x] = error_down[s][k][c][x];
          end
        end
      end
    end
    for (int k = 0; k < 2; k++) begin
      for (int c = 0; c < 3; c++) begin
        error_left[s][k][c] = 0;
      end
    end
  endfunction

  // Interpolated offset of every plane at (x, y)
  function automatic ref_planes_t spatial(input int s, input int c, input int x, input int y);
    ref_planes_t offsets;
    int          bx;
    int          row;
    /*verilator unroll_disable*/
    for (int p = 0; p < PLANES; p++) begin
      bx  = x >> 3;
      row = y >> 3;
      offsets[p] = 16'(ref_spatial_lerp(grid_point(s, c, row, bx, p), grid_point(s, c, row, bx + 1, p),
                                        grid_point(s, c, row + 1, bx, p),
                                        grid_point(s, c, row + 1, bx + 1, p), x & 7, y & 7));
    end
    return offsets;
  endfunction

  // Pixels taken and not yet shown, oldest first
  function automatic take_t take_peek(input int s, input int index);
    return take_buffer[s][(take_first[s] + index) % TAKE_DEPTH];
  endfunction

  function automatic void take_push(input int s, input take_t take);
    if (take_count[s] == TAKE_DEPTH) begin
      fail($sformatf("stream %0d: %0d pixels taken and not shown", s, TAKE_DEPTH));
      return;
    end
    take_buffer[s][(take_first[s] + take_count[s]) % TAKE_DEPTH] = take;
    take_count[s]++;
  endfunction

  function automatic void take_pop(input int s);
    take_first[s] = (take_first[s] + 1) % TAKE_DEPTH;
    take_count[s]--;
  endfunction

  function automatic void measure_latency(input int s, input int y);
    int latency;
    take_t take;
    for (int i = 0; i < take_count[s]; i++) begin
      take = take_peek(s, i);
      if (take.column == 0 && take.line == y && take.cycle < cycle) begin
        latency = cycle - take.cycle;
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency != LATENCY) begin
          fail($sformatf("stream %0d line %0d: latency %0d cycles", s, y, latency));
        end
        return;
      end
    end
  endfunction

  // Requests that the planned faults leave without a pixel: the skipped one, the rest of a line
  // after an early eol, and the rest of a frame after a sof error
  function automatic bit planned_substitute(input int s, input int x, input int y);
    if (display_frame == blind_display[s]) begin
      return !(x == 0 && y == 0);
    end
    if (display_frame != fault_display[s]) begin
      return 0;
    end
    return (y == skip_line[s] && x == skip_column[s])
           || (y == short_line[s] && x > short_column[s])
           || y > stray_line[s] || (y == stray_line[s] && x > stray_column[s]);
  endfunction

  function automatic void check_pixel(input int s, input int x, input int y);
    take_t       take;
    bit          taken;
    bit          substitute;
    bit          sof_error;
    logic [35:0] code;
    logic [23:0] actual;
    logic [23:0] expected [2];
    int          right    [2][3];
    int          down     [2][3];
    ref_planes_t offsets;
    ref_dither_t result;
    slice_set_t  set;
    int          panel_x;
    int          keep;
    int          width;

    width      = int'(head_in_force.h_active);
    substitute = planned_substitute(s, x, y);
    if (x == 0 && !substitute) begin
      measure_latency(s, y);
    end

    // The pixel taken for this request, or a substitute. Pixels past a late eol are dropped, and
    // so is every pixel while the stream looks for a frame start.
    code = '0;
    while (take_count[s] > 0 && take_peek(s, 0).cycle < cycle - LATENCY) begin
      take = take_peek(s, 0);
      if (!resync[s] && take.column < width) begin
        fail($sformatf("stream %0d: pixel of column %0d line %0d taken at cycle %0d never shown", s,
                       take.column, take.line, take.cycle));
      end
      take_pop(s);
    end
    take  = take_peek(s, 0);
    taken = take_count[s] > 0 && take.cycle == cycle - LATENCY;
    if (taken) begin
      take_pop(s);
    end
    if (substitute) begin
      expected_underflow[s] = saturate(expected_underflow[s] + 1);
      if (taken && !resync[s]) begin
        fail($sformatf("stream %0d frame %0d: column %0d line %0d took column %0d line %0d", s,
                       frame_count, x, y, take.column, take.line));
      end
    end else if (taken) begin
      code = take.data;
      if (measure_throughput) begin
        pixels_sent++;
      end
      if (take.column != x || take.line != y) begin
        fail($sformatf("stream %0d: column %0d line %0d shows the pixel of column %0d line %0d", s,
                       x, y, take.column, take.line));
      end
    end else begin
      expected_underflow[s] = saturate(expected_underflow[s] + 1);
      fail($sformatf("stream %0d frame %0d: column %0d line %0d served with a substitute", s,
                     frame_count, x, y));
    end
    if (x == 0 && y == 0) begin
      resync[s] = 0;
    end

    // Planned faults counted at the pixel that carries them
    sof_error = display_frame == blind_display[s] && x == 0 && y == 0;
    if (display_frame == fault_display[s]) begin
      sof_error = sof_error || (y == stray_line[s] && x == stray_column[s]);
      if (y == short_line[s] && x == short_column[s]) begin
        expected_early_eol[s] = saturate(expected_early_eol[s] + 1);
      end
      if (y == long_line[s] && x == width - 1) begin
        expected_late_eol[s] = saturate(expected_late_eol[s] + 1);
      end
    end
    if (sof_error) begin
      expected_sof_errors[s] = saturate(expected_sof_errors[s] + 1);
      resync[s]              = 1;
    end
    if (x == 0) begin
      start_line(s, y);
    end

    // Reference for each outcome still possible
    set     = slice_in_force[s];
    panel_x = (int'(set.col_offset) + x) & 8191;
    /*verilator unroll_disable*/
    for (int k = 0; k < 2; k++) begin
      expected[k] = '0;
      if (!alive[s][k]) begin
        continue;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < 3; c++) begin
        offsets = (k == 1) ? '0 : spatial(s, c, x, y);
        result  = ref_color(int'(code[35 - 12 * c -: 12]), set.levels[c], set.recips[c], offsets,
                            set.control[1], set.control[2], y, frame_count, panel_x,
                            error_left[s][k][c], error_up[s][k][c][x]);
        expected[k][23 - 8 * c -: 8] = 8'(result.out);
        right[k][c] = result.error_right;
        down[k][c]  = result.error_down;
      end
    end

    actual = pix_out_data[24 * s +: 24];
    pixels_checked++;
    keep   = alive[s][0] ? 0 : 1;
    for (int k = 0; k < 2; k++) begin
      if (alive[s][k] && expected[k] != actual) begin
        alive[s][k] = 0;
      end
    end
    if (!alive[s][0] && !alive[s][1]) begin
      if (keep == 1) begin
        fail($sformatf("stream %0d frame %0d column %0d line %0d: 0x%06h, expected 0x%06h uncorrected",
                       s, frame_count, x, y, actual, expected[keep]));
      end else begin
        fail($sformatf("stream %0d frame %0d column %0d line %0d: 0x%06h, expected 0x%06h", s,
                       frame_count, x, y, actual, expected[keep]));
      end
      alive[s][keep] = 1;
    end
    for (int k = 0; k < 2; k++) begin
      if (alive[s][k]) begin
        for (int c = 0; c < 3; c++) begin
          error_left[s][k][c]    = right[k][c];
          error_down[s][k][c][x] = down[k][c];
        end
      end
    end
  endfunction

  // One pixel-clock edge of the model
  function automatic void model_step();
    bit active;
    bit hsync;
    bit vsync;
    active = model_h < int'(head_in_force.h_active) && model_v < int'(head_in_force.v_active);
    hsync  = model_h >= int'(head_in_force.hsync_start) && model_h < int'(head_in_force.hsync_end);
    vsync  = model_v >= int'(head_in_force.vsync_start) && model_v < int'(head_in_force.vsync_end);
    for (int s = 0; s < STREAMS; s++) begin
      if (pix_out_valid[s] != active) begin
        fail($sformatf("stream %0d: pix_out_valid %0d at h' %0d v' %0d", s, pix_out_valid[s],
                       model_h, model_v));
      end
    end
    if (pix_out_hsync != hsync) begin
      fail($sformatf("pix_out_hsync %0d at h' %0d v' %0d, expected %0d for HSYNC_START %0d END %0d",
                     pix_out_hsync, model_h, model_v, hsync, head_in_force.hsync_start,
                     head_in_force.hsync_end));
    end
    if (pix_out_vsync != vsync) begin
      fail($sformatf("pix_out_vsync %0d at v' %0d h' %0d, expected %0d for VSYNC_START %0d END %0d",
                     pix_out_vsync, model_v, model_h, vsync, head_in_force.vsync_start,
                     head_in_force.vsync_end));
    end

    if (model_h == 0 && model_v == 0) begin
      frame_start();
    end
    if (model_h == 0 && model_v == int'(head_in_force.v_active) - 1) begin
      fetch_mark = slave.fetch_id;
    end
    if (active) begin
      if (measure_throughput) begin
        requested_cycles++;
      end
      /*verilator unroll_disable*/
      for (int s = 0; s < STREAMS; s++) begin
        check_pixel(s, model_h, model_v);
      end
    end

    model_h++;
    if (model_h == int'(head_in_force.h_total)) begin
      model_h = 0;
      model_v++;
      if (model_v == int'(head_in_force.v_total)) begin
        model_v = 0;
      end
    end
    if (model_h == 0 && model_v == int'(head_in_force.v_active)) begin
      frame_end();
    end
  endfunction

  always @(posedge clk_pix) begin
    take_t take;
    cycle++;

    // Pixels taken at this edge
    for (int s = 0; s < STREAMS; s++) begin
      if (pix_in_valid[s] && pix_in_ready[s] && !source_scramble) begin
        take.cycle  = cycle;
        take.data   = pix_in_data[36 * s +: 36];
        take.column = tag_column[s];
        take.line   = tag_line[s];
        take_push(s, take);
      end
    end

    // Quiet ports from edge 5 of a reset, and the first edges of the release
    if (!rst_pix_n) begin
      pix_reset_cycles++;
      pix_release_edges = 0;
      if (pix_reset_cycles >= PIX_QUIET_EDGE
          && (pix_in_ready != '0 || pix_out_valid != '0 || pix_out_hsync || pix_out_vsync)) begin
        fail($sformatf("edge %0d of a pixel reset: ready %b valid %b hsync %0d vsync %0d",
                       pix_reset_cycles, pix_in_ready, pix_out_valid, pix_out_hsync,
                       pix_out_vsync));
      end
    end else begin
      pix_reset_cycles = 0;
      if (pix_release_edges < first_hsync_edge) begin
        pix_release_edges++;
        check_pixel_release();
      end
    end

    // Timing found at the first vsync, or known from the release, then checked at every edge
    if (!locked && lock_allowed && lock_at_release && !pix_in_reset && !scramble_phase
        && cycle - pix_release_cycle == FIRST_OUTPUT_EDGE) begin
      lock_model(1);
    end
    if (!locked && lock_allowed && !lock_at_release && !pix_in_reset && !scramble_phase
        && cycle > pix_release_cycle + 4 && pix_out_vsync && !vsync_previous) begin
      lock_model(0);
    end
    if (locked) begin
      model_step();
    end else if (!pix_in_reset && !scramble_phase && pix_out_valid != '0) begin
      fail($sformatf("pix_out_valid %b before the first vsync", pix_out_valid));
    end
    vsync_previous = pix_out_vsync;
  end

  // The slices run from edge 6 of the release, so pix_in_ready follows the alignment from
  // edge 7: high for a waiting pixel without sof. Both syncs stay low until h' and v' of the
  // first start of vertical blanking reach the output, and the first hsync comes with h' of the
  // set that it takes.
  function automatic void check_pixel_release();
    if (pix_release_edges < PIX_READY_EDGE && pix_in_ready != '0) begin
      fail($sformatf("pix_in_ready %b at edge %0d of the release", pix_in_ready,
                     pix_release_edges));
    end
    if (pix_release_edges == PIX_READY_EDGE - 1) begin
      ready_expected = pix_in_valid & ~pix_in_sof;
    end
    if (pix_release_edges == PIX_READY_EDGE && pix_in_ready != ready_expected) begin
      fail($sformatf("pix_in_ready %b at edge %0d of the release, expected %b", pix_in_ready,
                     pix_release_edges, ready_expected));
    end
    if (pix_out_hsync != (pix_release_edges == first_hsync_edge)) begin
      fail($sformatf("pix_out_hsync %0d at edge %0d of the release, first expected at edge %0d",
                     pix_out_hsync, pix_release_edges, first_hsync_edge));
    end
    if (pix_out_vsync && pix_release_edges < FIRST_OUTPUT_EDGE) begin
      fail($sformatf("pix_out_vsync 1 at edge %0d of the release, expected low until edge %0d",
                     pix_release_edges, FIRST_OUTPUT_EDGE));
    end
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void pixel_reset_begin();
    pix_in_reset     = 1;
    locked           = 0;
    frame_active     = 0;
    commit_scheduled = 0;
    set_pending      = 0;
    for (int s = 0; s < STREAMS; s++) begin
      take_count[s] = 0;
      resync[s]     = 1;
    end
  endfunction

  // Each reset changes on a falling edge of its own clock, so that its edges count alike in the
  // design and here
  task automatic pix_reset_assert();
    @(negedge clk_pix);
    pixel_reset_begin();
    rst_pix_n = 0;
    #20;
    slave.end_fetch();
    slave.ar_forbidden = 1;
  endtask

  // The first start of vertical blanking takes the committed set, unless a commit is still in
  // progress
  task automatic pix_reset_release();
    @(negedge clk_pix);
    slave.ar_forbidden = 0;
    rst_pix_n          = 1;
    pix_in_reset       = 0;
    pix_release_cycle  = cycle;
    first_hsync_edge   = FIRST_OUTPUT_EDGE + DEFAULT_HSYNC_START;
    if (ring_committed && !commit_held) begin
      first_hsync_edge = FIRST_OUTPUT_EDGE + int'(committed_head.hsync_start);
    end
  endtask

  task automatic pulse_pix_reset(input real length_ns);
    pix_reset_assert();
    #(length_ns - 20.0);
    pix_reset_release();
  endtask

  task automatic axi_reset_assert();
    @(negedge clk_axi);
    rst_axi_n = 0;
  endtask

  task automatic axi_reset_release();
    @(negedge clk_axi);
    rst_axi_n = 1;
  endtask

  task automatic pulse_axi_reset(input real length_ns, input bit alongside);
    slave.reset_alongside = alongside;
    axi_reset_assert();
    #(length_ns);
    axi_reset_release();
  endtask

  // The outside ring is reset alongside: the flit at ring_in is withdrawn
  function automatic void ring_reset_begin();
    ring_committed   = 0;
    commit_scheduled = 0;
    shadow_head      = default_head();
    for (int s = 0; s < STREAMS; s++) begin
      shadow_slice[s] = default_slice();
    end
    ring_requests.delete();
    ring_flits.delete();
    ring_answers.delete();
    ring_in_valid = 0;
    ring_in_sop   = 0;
    ring_in_taken = 0;
  endfunction

  // Both ring ports fall quiet at the assertion itself
  task automatic ring_reset_assert();
    @(negedge clk_ring);
    ring_reset_begin();
    rst_ring_n = 0;
    #0.001;
    if (ring_in_ready || ring_out_valid) begin
      fail("ring port active at the assertion of the ring reset");
    end
  endtask

  task automatic ring_reset_release();
    @(negedge clk_ring);
    rst_ring_n = 1;
  endtask

  // Accesses are put at ring_in before the release, so the first edge after it finds them
  task automatic pulse_ring_reset(input real length_ns, input bit orphan);
    ring_reset_assert();
    #(length_ns - 15.0);
    if (orphan) begin
      send_flit(0, 16'h0041);
    end
    ring_read(0, 'h008, 1500, 1500);
    #15.0;
    ring_reset_release();
  endtask

  // ==========================================================================
  // Steps shared by the runs
  // ==========================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_pix);
  endtask

  // Wait for line v' of a frame at the output
  task automatic wait_line(input int line);
    int waited;
    waited = 0;
    do begin
      @(posedge clk_pix);
      waited++;
    end while (!(locked && model_v == line && model_h == 1) && waited < 200000);
  endtask

  // Wait for the falling edge that comes count cycles before the output reaches h' = 0, v' = V,
  // or after it for a negative count. Falling edges see the model settled, so the wait holds to
  // the cycle whatever order the processes of a rising edge run in.
  task automatic wait_frame_end(input int count);
    int left;
    int waited;
    waited = 0;
    do begin
      @(negedge clk_pix);
      waited++;
      if (model_v < int'(head_in_force.v_active)) begin
        left = (int'(head_in_force.v_active) - 1 - model_v) * int'(head_in_force.h_total)
               + int'(head_in_force.h_total) - model_h;
      end else begin
        left = -((model_v - int'(head_in_force.v_active)) * int'(head_in_force.h_total) + model_h);
      end
    end while (!(locked && left == count) && waited < 200000);
  endtask

  task automatic wait_frames(input int count);
    int target;
    target = frames_shown + count;
    while (frames_shown < target) begin
      @(posedge clk_pix);
    end
  endtask

  task automatic wait_lock();
    int waited;
    waited = 0;
    while (!locked && waited < 100000) begin
      @(posedge clk_pix);
      waited++;
    end
    if (!locked) begin
      fail("no vsync after the pixel reset");
    end
  endtask

  // Every slice and the head get a set. The slices that run without diffusion, dither or
  // correction change from run to run.
  task automatic configure(input head_set_t head, input bit vary_control);
    logic [2:0] control;
    int         place;
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      control = 3'b111;
      place   = (s + control_shift) % STREAMS;
      if (vary_control) begin
        control = (place == 1) ? 3'b011 : (place == 2) ? 3'b101
                  : (place == 3) ? 3'b001 : 3'b111;
      end
      access_slice(s, make_slice(control, int'(head.h_active)), 1);
    end
    access_head(head, 1);
  endtask

  // Resets, a committed set, then a pixel reset after which the first frame start takes it
  task automatic bring_up(input head_set_t head);
    rst_pix_n  = 0;
    rst_axi_n  = 0;
    rst_ring_n = 0;
    pixel_reset_begin();
    ring_reset_begin();
    #(RESET_NS + 10.0 * $urandom_range(5));
    ring_reset_release();
    axi_reset_release();
    pix_reset_release();
    #30;
    configure(head, 1);
    ring_commit(1);
    ring_wait_idle(20000);
    access_head(head, 0);
    ring_wait_idle(5000);
    #($urandom_range(1000) / 1000.0);
    pulse_pix_reset(RESET_NS);
    wait_lock();
  endtask

  // Status read early in a frame, well clear of both frame ends
  task automatic check_status();
    wait_line(1);
    read_slice_status();
    ring_wait_idle(5000);
  endtask

  // Each test shows one latency, and the run prints the figure once at its
  // end, because sign-off keeps only the last value of a figure printed twice
  function automatic void check_latency();
    if (latency_max < 0) begin
      fail("no pixel latency measured");
    end else if (latency_min != latency_max) begin
      fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
    end else begin
      run_latency_min = (latency_min < run_latency_min) ? latency_min : run_latency_min;
      run_latency_max = (latency_max > run_latency_max) ? latency_max : run_latency_max;
    end
  endfunction

  function automatic void latency_figure();
    if (run_latency_max < 0) begin
      return;
    end
    if (run_latency_min != run_latency_max) begin
      $display("BENCH FAIL: latency %0d cycles in one test and %0d in another", run_latency_min,
               run_latency_max);
      run_errors++;
    end else begin
      $display("FIGURE latency_cycles %0d", run_latency_min);
    end
  endfunction

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full-rate lines across grid rows with the fetch running
  task automatic run_workload();
    head_set_t head;
    head = make_head(24, 8, 32'h0010_0000, 8);
    make_table(head.base, 8, 24);
    slave.latency_min_ns = 40;
    slave.latency_max_ns = 120;
    bring_up(head);
    measure_throughput = 1;
    wait_frames(1);
    repeat (3) begin
      check_status();
      wait_frames(1);
    end
    measure_throughput = 0;
    if (requested_cycles == 0) begin
      fail("no requested cycles");
    end else begin
      $display("FIGURE gpixel_per_s %.3f",
               real'(pixels_sent) / (real'(requested_cycles) * pix_period_ns));
    end
  endtask

  // Every row on time at an average read latency of 300 ns, and pacing faults on every stream
  // counted in the status of the frames that carry them
  task automatic run_latency();
    head_set_t head;
    head = make_head(24, 20, 32'h0123_4500, 9);
    make_table(head.base, 9, 24);
    slave.latency_min_ns  = 150;
    slave.latency_max_ns  = 450;
    slave.gap_percent     = 5;
    slave.arready_percent = 70;
    control_shift         = 3;
    bring_up(head);
    wait_frames(1);
    check_status();
    wait_line(int'(head.v_active) / 2);
    plan_faults();
    repeat (4) begin
      wait_frames(1);
      check_status();
    end
  endtask

  // The next frame of each source lacks its sof, and the one after skips a pixel, ends a line
  // early and another late, and carries a stray sof two lines before its end
  function automatic void plan_faults();
    int lines;
    int width;
    lines = int'(head_in_force.v_active);
    width = int'(head_in_force.h_active);
    for (int s = 0; s < STREAMS; s++) begin
      blind_frame[s]   = source_frame[s] + 1;
      fault_frame[s]   = source_frame[s] + 2;
      blind_display[s] = display_frame + 1;
      fault_display[s] = display_frame + 2;
      skip_line[s]     = 1 + s % 2;
      skip_column[s]   = 1 + $urandom_range(width - 3);
      short_line[s]    = 3 + s % 3;
      short_column[s]  = $urandom_range(width - 2);
      long_line[s]     = 6 + s % 3;
      long_extra[s]    = 1 + $urandom_range(15);
      stray_line[s]    = lines - 2;
      stray_column[s]  = $urandom_range(width - 1);
    end
  endfunction

  function automatic void clear_faults();
    for (int s = 0; s < STREAMS; s++) begin
      blind_frame[s]  = -1;
      fault_frame[s]  = -1;
      skip_line[s]    = -1;
      skip_column[s]  = -1;
      short_line[s]   = -1;
      short_column[s] = -1;
      long_line[s]    = -1;
      long_extra[s]   = 0;
      stray_line[s]   = -1;
      stray_column[s] = -1;
    end
  endfunction

  // Late rows counted and shown uncorrected at a read latency beyond the limit
  task automatic run_late();
    head_set_t head;
    head_set_t late_head;
    head = make_head(24, 24, 32'h0200_0000, 7);
    make_table(head.base, 7, 24);
    slave.latency_min_ns = 450;
    slave.latency_max_ns = 750;
    rows_may_be_late     = 1;
    control_shift        = 1;
    bring_up(head);
    wait_frames(1);
    check_status();
    wait_frames(1);
    check_status();

    // Back at a normal latency, the frame after the next is on time again
    wait_line(0);
    slave.latency_min_ns = 40;
    slave.latency_max_ns = 120;
    wait_frames(1);
    rows_may_be_late = 0;
    wait_frames(1);
    check_status();
    if (late_rows_seen == 0) begin
      fail("no late row at a read latency beyond the limit");
    end

    // Frame start beats that meet tg_eof
    late_head = late_frame_head();
    wait_line(1);
    configure(late_head, 0);
    ring_wait_idle(20000);
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    wait_frames(2);
    late_frame_tries(late_head);
  endtask

  // A fetch a whole frame late, whose frame start beat meets tg_eof at slice 4
  task automatic run_late_frame();
    head_set_t late_head;
    late_head            = late_frame_head();
    slave.latency_min_ns = 40;
    slave.latency_max_ns = 120;
    bring_up(late_head);
    wait_frames(1);
    late_frame_tries(late_head);
  endtask

  function automatic head_set_t late_frame_head();
    head_set_t head;
    head = make_head(LATE_LINES, LATE_BLANKING, 32'h0210_0000, LATE_PITCH, LATE_WIDTH);
    flat_table(head.base, LATE_PITCH, LATE_LINES, LATE_WIDTH, 0);
    slave.add_table(head.base, 256 * LATE_PITCH, LATE_WIDTH, LATE_LINES);
    return head;
  endfunction

  // Each try takes three frames. Fetch Z is held past the next start of
  // vertical blanking, where it is abandoned with three bursts out, whose
  // words the top drops. Fetch A is held until its frame start beat reaches
  // slice 4 at about the next tg_eof, from whose edge on that beat carries no
  // grid_sof, and fetch B runs at once. All rows of a try hold the try's own offset, so the frame
  // after B is fully corrected with it whichever rows fill the slots, and a
  // slot left from the try before holds another offset.
  task automatic late_frame_tries(input head_set_t head);
    int frame_cycles;
    int fetch;
    frame_cycles = int'(head.h_total) * int'(head.v_total);
    for (int attempt = 0; attempt < LATE_TRIES; attempt++) begin
      wait_line(1);
      flat_table(head.base, int'(head.pitch), int'(head.v_active), int'(head.h_active),
                 (attempt % 2 == 0) ? 150 + 30 * attempt : -150 - 30 * attempt);
      fetch                          = slave.fetch_id + 1;
      slave.hold_until_ps[fetch]     = HOLD_FOREVER;
      slave.hold_until_ps[fetch + 1] = HOLD_FOREVER;
      rows_may_be_late               = 1;

      // Z starts at the next start of vertical blanking and is let go at the one after
      wait_line(int'(head.v_active));
      wait_line(int'(head.v_active));
      slave.hold_until_ps[fetch] = now_ps();

      // The crossing into clk_pix adds an edge in some tries and not in
      // others, so A's release alternates between two edges, and about every
      // other try lands the beat on the edge of tg_eof.
      wait_cycles(frame_cycles - EOF_LEAD - START_BEAT_EDGES + attempt % 2);
      slave.hold_until_ps[fetch + 1] = now_ps();

      // B is on time for the frame that follows
      wait_line(int'(head.v_active));
      rows_may_be_late = 0;
    end
    wait_frames(2);
    check_status();
  endtask

  // Pitch larger than the row, slow AR acceptance, gaps and error responses
  task automatic run_pitch();
    head_set_t head;
    head = make_head(16, 10, 32'h00AB_0F00, 19);
    make_table(head.base, 19, 16);

    // Every slice has a word with SLVERR in one of its rows
    mark_errors(head.base, 19, 16);
    slave.latency_min_ns  = 40;
    slave.latency_max_ns  = 200;
    slave.gap_percent     = 20;
    slave.arready_percent = 40;
    control_shift         = 2;
    bring_up(head);
    repeat (3) begin
      wait_frames(1);
      check_status();
    end
    compare_bursts("tests/cases/dmu_top_bursts.txt");
    wait_line(int'(head.v_active) - 2);
    check_head_status();
    ring_wait_idle(5000);
    if (error_rows_seen == 0 || slave.error_beats == 0) begin
      fail("no error response, or no block row shown uncorrected after one");
    end
  endtask

  // The first fetch against the burst list of the reference model
  task automatic compare_bursts(input string path);
    int          file;
    int          count;
    int          beats;
    int unsigned address;
    string       line;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    void'($fgets(line, file));
    count = 0;
    while ($fscanf(file, "0x%h %d\n", address, beats) == 2) begin
      if (count >= slave.ar_log_address.size()) begin
        fail($sformatf("burst %0d of the model's list was never issued", count));
      end else if (slave.ar_log_address[count] != address || slave.ar_log_beats[count] != beats) begin
        fail($sformatf("burst %0d at 0x%08h of %0d beats, the model lists 0x%08h of %0d", count,
                       slave.ar_log_address[count], slave.ar_log_beats[count], address, beats));
      end
      count++;
    end
    $fclose(file);
    if (count == 0) begin
      fail($sformatf("no burst in %s", path));
    end
  endtask

  // A commit changes table and settings in one frame
  task automatic run_commit();
    head_set_t  head_a;
    head_set_t  head_b;
    head_set_t  head_c;
    slice_set_t set_b [STREAMS];
    head_a = make_head(16, 10, 32'h0040_0000, 8);
    head_b = make_head(16, 10, 32'h0050_0000, 12);
    head_c = make_head(8, 10, 32'h0060_0000, 16, WIDTH_MAX);
    make_table(head_a.base, 8, 16);
    make_table(head_b.base, 12, 16);
    make_table(head_c.base, 16, 8, WIDTH_MAX);
    control_shift = 4;
    bring_up(head_a);
    wait_frames(1);

    // Shadows written across a frame start without a commit change nothing
    wait_line(1);
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      set_b[s] = make_slice(3'b111, WIDTH);
      access_slice(s, set_b[s], 1);
    end
    access_head(head_b, 1);
    ring_wait_idle(20000);
    wait_frames(1);
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      access_slice(s, set_b[s], 0);
    end
    access_head(head_b, 0);
    ring_wait_idle(20000);
    wait_frames(1);

    // Commit B, then a second commit is refused while B is in progress
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    for (int s = 0; s < STREAMS; s += 2) begin
      write_control(s, 3'b011, 13'(s * 80));
    end
    ring_commit(0);
    ring_wait_idle(10000);
    wait_frames(2);

    // Commit C, which also changes the width and the frame height
    wait_line(1);
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      access_slice(s, make_slice((s % 2 == 0) ? 3'b111 : 3'b101, WIDTH_MAX), 1);
    end
    access_head(head_c, 1);
    ring_wait_idle(20000);
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    wait_frames(2);
    check_status();
    ring_read(0, 'h000, 2, 2);
    ring_wait_idle(5000);

    // A commit while the pixel side is held in reset is refused, and the last committed set
    // returns after the reset. The same set committed afterwards is taken at the next frame.
    // The reset starts in blanking, so no source is left in mid-frame.
    wait_line(int'(head_c.v_active) + 1);
    pix_reset_assert();
    configure(head_a, 0);
    ring_commit(0);
    ring_wait_idle(20000);
    pix_reset_release();
    wait_lock();
    wait_frames(1);
    check_status();
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    wait_frames(2);
    check_status();
    if (commits_accepted != 4 || commits_refused != 2) begin
      fail($sformatf("%0d commits accepted and %0d refused, expected 4 and 2", commits_accepted,
                     commits_refused));
    end
  endtask

  // AXI resets in mid-burst, with the fabric reset alongside and without
  task automatic run_axi_reset();
    head_set_t head;
    head = make_head(24, 10, 32'h0070_0000, 8);
    make_table(head.base, 8, 24);
    slave.latency_min_ns = 60;
    slave.latency_max_ns = 140;
    control_shift        = 5;
    bring_up(head);
    wait_frames(1);

    // With the fabric reset alongside, rows not complete show zero correction
    axi_reset_in_burst(1);
    wait_frames(2);
    check_status();

    // With the fabric not reset, the rest of its bursts arrive as stray beats
    axi_reset_in_burst(0);
    wait_frames(1);
    slave.reset_alongside = 1;
    check_status();
    wait_line(int'(head.v_active) - 2);
    check_head_status();
    ring_wait_idle(5000);
    if (slave.stray_beats == 0) begin
      fail("no stray beat after the AXI reset");
    end
    wait_frames(1);
    check_status();
  endtask

  task automatic axi_reset_in_burst(input bit alongside);
    wait_line(8);
    while (!(slave.burst_started && slave.beat_index >= 3 && slave.beat_index <= 12)) begin
      @(posedge clk_axi);
    end
    #(0.1 * $urandom_range(12));
    loose_frames = 1;
    pulse_axi_reset(RESET_NS, alongside);
  endtask

  // Ring resets in mid-packet and in mid-frame
  task automatic run_ring_reset();
    int         taken;
    head_set_t  head;
    head_set_t  head_e;
    slice_set_t set_e [STREAMS];
    head = make_head(16, 10, 32'h0080_0000, 8);
    make_table(head.base, 8, 16);
    control_shift = 3;
    bring_up(head);
    wait_frames(1);

    // Uncommitted writes, a header without its data, then the reset
    wait_line(2);
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      access_slice(s, make_slice(3'b111, WIDTH), 1);
    end
    ring_wait_idle(20000);
    taken = ring_flits_taken;
    send_flit(1, header(CMD_WRITE, 4, 'h041));
    while (ring_flits_taken == taken) begin
      @(posedge clk_ring);
    end
    #(1.0 + 0.5 * $urandom_range(15));
    ring_reset_in_flight(1);

    // The pixel side keeps its settings, and the shadows are back at their defaults
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      access_slice(s, default_slice(), 0);
    end
    access_head(default_head(), 0);
    ring_read(0, 'h000, 0, 0);
    ring_wait_idle(20000);

    // A commit response that enters from the outside ring with no commit in progress passes
    // unchanged and makes nothing pending
    send_flit(1, header(CMD_COMMIT_OK, 5, 'h000));
    expect_answer(1, header(CMD_COMMIT_OK, 5, 'h000), header(CMD_COMMIT_OK, 5, 'h000), ACTION_NONE,
                  header(CMD_COMMIT_OK, 5, 'h000));
    ring_read(0, 'h000, 0, 0);
    ring_wait_idle(5000);

    // Requests past the last node and unused commands
    send_flit(1, header(CMD_READ, 7, 'h123));
    expect_answer(1, header(CMD_READ, 0, 'h123), header(CMD_READ, 0, 'h123), ACTION_NONE,
                header(CMD_READ, 7, 'h123));
    send_flit(1, header(3'b110, 2, 'h055));
    send_flit(0, 16'hBEEF);
    send_flit(0, 16'h1234);
    expect_answer(1, header(3'b110, 2, 'h055), header(3'b110, 2, 'h055), ACTION_NONE,
                header(3'b110, 2, 'h055));
    expect_answer(0, 'hBEEF, 'hBEEF, ACTION_NONE, header(3'b110, 2, 'h055));
    expect_answer(0, 'h1234, 'h1234, ACTION_NONE, header(3'b110, 2, 'h055));
    ring_read(3, 'h3FF, 0, 0);
    ring_write(5, 'h3FE, 'hFFFF);
    ring_wait_idle(5000);
    wait_frames(1);
    check_status();

    // A new set committed after the reset is taken at the next frame
    wait_line(1);
    head_e = head;
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      set_e[s] = make_slice((s == 4) ? 3'b011 : 3'b111, WIDTH);
      access_slice(s, set_e[s], 1);
    end
    access_head(head_e, 1);
    ring_wait_idle(20000);
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    wait_frames(2);
    check_status();
  endtask

  // A commit accepted just before a pixel reset, with its response held in the ring until after
  // the reset, is not taken at the first start of vertical blanking: its new copy is in the head
  // but not yet in every slice. The pixel side runs on the defaults, and a later pixel reset
  // takes the commit once it is pending.
  task automatic run_commit_reset();
    head_set_t head_a;
    head_set_t head_b;
    int        taken;
    int        bursts;
    head_a = make_head(16, 10, 32'h00B0_0000, 8);
    head_b = make_head(16, 10, 32'h00C0_0000, 8);
    make_table(head_a.base, 8, 16);
    make_table(head_b.base, 8, 16);
    control_shift = 5;
    bring_up(head_a);
    wait_frames(1);
    wait_line(1);
    configure(head_b, 0);
    ring_wait_idle(20000);

    // The response stays in the ring, and the reset follows the serve by eight ring cycles
    wait_line(2);
    ring_ready_percent = 0;
    taken              = ring_flits_taken;
    ring_commit(1);
    commit_held = 1;
    while (ring_flits_taken < taken + 2) begin
      @(posedge clk_ring);
    end
    repeat (8) begin
      @(posedge clk_ring);
    end
    lock_allowed = 0;
    pulse_pix_reset(RESET_NS);
    bursts = slave.ar_log_address.size();

    // The first hsync of the default line is checked at the release, and no fetch starts
    wait_cycles(FIRST_OUTPUT_EDGE + DEFAULT_HSYNC_START + 40);
    if (slave.ar_log_address.size() != bursts) begin
      fail("fetch started at the first start of vertical blanking with a commit in progress");
    end

    // Once the response has left, the commit is pending until a start of vertical blanking
    ring_ready_percent = 80;
    ring_wait_idle(5000);
    ring_read(0, 'h000, 3, 3);
    ring_wait_idle(5000);
    lock_allowed = 1;
    pulse_pix_reset(RESET_NS);
    wait_lock();
    wait_frames(2);
    check_status();
    ring_read(0, 'h000, 2, 2);
    ring_wait_idle(5000);
    if (commits_accepted != 2) begin
      fail($sformatf("%0d commits accepted, expected 2", commits_accepted));
    end
  endtask

  task automatic ring_reset_in_flight(input bit orphan);
    pulse_ring_reset(RESET_NS, orphan);
  endtask

  // Pixel resets with bursts outstanding, at phases across an AXI beat
  task automatic run_pix_reset();
    head_set_t head;
    int        waited;
    head = make_head(24, 24, 32'h0090_0000, 8);
    make_table(head.base, 8, 24);
    slave.latency_min_ns = 150;
    slave.latency_max_ns = 450;
    control_shift        = 1;
    bring_up(head);
    wait_frames(1);
    check_status();

    // Three bursts of a later row outstanding, none returning yet
    wait_line(8);
    waited = 0;
    while (!(slave.outstanding == 3 && !slave.burst_started && slave.next_row >= 3)
           && waited < 20000) begin
      @(posedge clk_axi);
      waited++;
    end
    if (waited >= 20000) begin
      fail("never three bursts outstanding");
    end
    pix_reset_at_phase(seed);
    wait_lock();
    wait_frames(1);
    check_status();

    // Mid-frame, then at the start of a fetch, each as a beat crosses
    wait_line(9);
    pix_reset_in_beat(seed + 1);
    wait_frames(1);
    check_status();
    wait_line(int'(head.v_active) + 1);
    pix_reset_in_beat(seed + 2);
    wait_frames(1);
    check_status();
    wait_frames(1);
  endtask

  task automatic pix_reset_in_beat(input int step);
    int waited;
    waited = 0;
    while (!(axi_rvalid && axi_rready) && waited < 20000) begin
      @(posedge clk_axi);
      waited++;
    end
    pix_reset_at_phase(step);
    wait_lock();
  endtask

  // Assertion at half-cycle steps of clk_pix after the AXI edge
  task automatic pix_reset_at_phase(input int step);
    #(0.05 + (step % 8) * pix_period_ns / 2.0);
    pulse_pix_reset(RESET_NS);
  endtask

  // Resets at their minimum length, together from a random state and alone
  task automatic run_resets();
    head_set_t head;
    int        edges;
    int        last_edge;
    logic      hsync_before;
    head = make_head(16, 20, 32'h00A0_0000 + 32'h100 * seed, 8);
    make_table(head.base, 8, 16);
    slave.latency_min_ns = 60;
    slave.latency_max_ns = 140;
    control_shift        = seed % STREAMS;

    // Random inputs with every domain running from its first state, then all resets together
    pix_in_reset          = 0;
    scramble_phase        = 1;
    slave.checks_enabled  = 0;
    slave.reset_alongside = 0;
    slave.inject_stray(24);
    #(150.0 + 0.01 * $urandom_range(1000));
    all_resets(1);

    // Defaults everywhere, and the default line of 1,500 cycles
    /*verilator unroll_disable*/
    for (int s = 0; s < STREAMS; s++) begin
      ring_read(s + 1, 'h000, 0, 0);
      ring_read(s + 1, 'h040, 6, 6);
      ring_read(s + 1, 'h042, 1280, 1280);
      ring_read(s + 1, 'h054, 0, 0);
    end
    access_head(default_head(), 0);
    ring_read(0, 'h000, 0, 0);
    check_head_status();
    ring_wait_idle(10000);
    slave.reset_alongside = 1;
    edges        = 0;
    last_edge    = 0;
    hsync_before = 1;
    while (edges < 3) begin
      @(posedge clk_pix);
      if (pix_out_hsync && !hsync_before) begin
        if (edges > 0 && cycle - last_edge != 1500) begin
          fail($sformatf("default line of %0d cycles", cycle - last_edge));
        end
        edges++;
        last_edge = cycle;
      end
      hsync_before = pix_out_hsync;
      if (axi_arvalid || pix_in_ready != '0) begin
        fail("fetch or pixel request with the default settings");
      end
    end

    // A set committed, then the pixel reset alone brings it in
    configure(head, 1);
    ring_commit(1);
    ring_wait_idle(20000);
    #(0.01 * $urandom_range(1000));
    pulse_pix_reset(RESET_NS);
    wait_lock();
    wait_frames(1);
    check_status();

    // Pixel reset alone as a beat crosses, at a phase the seed moves
    wait_line(int'(head.v_active) + 1);
    pix_reset_in_beat(seed + 3);
    wait_frames(1);
    check_status();

    // AXI reset alone in mid-burst
    axi_reset_in_burst(1);
    wait_frames(2);
    check_status();

    // Ring reset alone in mid-frame with reads in flight, and their responses held at ring_out
    wait_line(4);
    ring_ready_percent = 0;
    read_slice_status();
    #(400.0 + 10.0 * $urandom_range(6) + 0.3 * seed);
    ring_reset_in_flight(0);
    ring_ready_percent = 80;
    ring_wait_idle(5000);
    wait_frames(1);
    check_status();

    // All together in mid-frame
    wait_line(6);
    #(0.1 * $urandom_range(50));
    all_resets(0);
    access_head(default_head(), 0);
    ring_read(2, 'h042, 1280, 1280);
    ring_wait_idle(5000);
  endtask

  // All three resets together for the minimum length, with accesses waiting at release
  // Checks of each domain start with its reset
  task automatic all_resets(input bit from_scramble);
    pixel_reset_begin();
    @(negedge clk_ring);
    if (from_scramble) begin
      ring_scramble  = 0;
      scramble_phase = 0;
    end
    ring_reset_begin();
    rst_ring_n = 0;
    @(negedge clk_axi);
    if (from_scramble) begin
      slave.checks_enabled = 1;
      slave.inject_stray(16);
    end
    rst_axi_n = 0;
    @(negedge clk_pix);
    rst_pix_n = 0;
    #20;
    slave.end_fetch();
    slave.ar_forbidden = 1;
    source_scramble    = 0;
    #(RESET_NS - 35.0);
    ring_read(0, 'h009, 1280, 1280);
    #15.0;
    ring_reset_release();
    axi_reset_release();
    pix_reset_release();
  endtask

  // Hsync windows from h' = 0 or 1, and vsync windows at V or one line after it, so that the
  // cycle that takes a set shows whether its syncs come from that set
  function automatic head_set_t sync_head(input int lines, input int hsync_start,
                                          input int vsync_start, input int unsigned base);
    head_set_t set;
    set             = make_head(lines, 4, base, SYNC_PITCH, SYNC_WIDTH);
    set.h_total     = 16'(SYNC_H_TOTAL);
    set.hsync_start = 16'(hsync_start);
    set.hsync_end   = 16'd3;
    set.vsync_start = 16'(vsync_start);
    set.vsync_end   = 16'(vsync_start + 1);
    make_table(base, SYNC_PITCH, lines, SYNC_WIDTH);
    return set;
  endfunction

  task automatic commit_head(input head_set_t head);
    wait_line(1);
    access_head(head, 1);
    ring_wait_idle(20000);
    wait_line(1);
    ring_commit(1);
    ring_wait_idle(5000);
    wait_frames(2);
  endtask

  // Syncs at every edge from the cycle that takes a set on. The model locks at
  // the release, so the take of the first start of vertical blanking after a
  // pixel reset is checked as well as that of each commit.
  task automatic run_sync_commit();
    head_set_t head_a;
    head_set_t head_b;
    head_set_t head_c;
    head_a = sync_head(16, 0, 16, 32'h00D0_0000);
    head_b = sync_head(8, 1, 8, 32'h00D1_0000);
    head_c = sync_head(16, 0, 17, 32'h00D2_0000);
    slave.latency_min_ns = 20;
    slave.latency_max_ns = 60;
    control_shift        = 2;
    lock_at_release      = 1;

    // A at the release: hsync and vsync high from edge 20
    bring_up(head_a);
    wait_frames(1);

    // At the take, A to B: hsync low, vsync high. B to C: hsync high, vsync
    // low. C to A: both high.
    commit_head(head_b);
    commit_head(head_c);
    commit_head(head_a);
    check_status();

    // A again after a pixel reset in blanking
    wait_line(int'(head_a.v_active) + 1);
    pulse_pix_reset(RESET_NS);
    wait_lock();
    wait_frames(1);
    check_status();
    if (commits_accepted != 4) begin
      fail($sformatf("%0d commits accepted, expected 4", commits_accepted));
    end
  endtask

  // Each try holds the beats of the fetch that starts at one start of
  // vertical blanking, once its three bursts of row 0 have used up the FIFO's
  // credit, and lets them go lead cycles before the generator's next start of
  // vertical blanking, where that fetch is abandoned. At a lead of -16 its
  // bursts are still outstanding at the port there, and at 40 slice 1's frame
  // start word is in the FIFO. Leads 71 and 72 find that word on the spine,
  // measured on the RTL, but only at some phases of clk_axi. A try is two
  // frames, 10,666.6 clk_axi cycles, so each lead is tried three times at
  // phases spread over the cycle. At these leads the credit also frees in time
  // for a fourth burst, which starts slice 2's part of row 0. The frame
  // between shows no correction, and the frame after must be corrected from
  // the new fetch alone, its rows arriving well in time.
  task automatic run_late_fetch();
    head_set_t head;
    int        leads [FETCH_TRIES];
    leads = '{-16, 40, 71, 72, 71, 72, 71, 72};
    head  = make_head(FETCH_LINES, FETCH_V_TOTAL - FETCH_LINES, 32'h00E0_0000, FETCH_PITCH,
                      FETCH_WIDTH);
    head.h_total = 16'(FETCH_H_TOTAL);
    make_table(head.base, FETCH_PITCH, FETCH_LINES, FETCH_WIDTH);
    slave.latency_min_ns = 40;
    slave.latency_max_ns = 120;
    control_shift        = 4;
    bring_up(head);
    wait_frames(1);
    check_status();
    /*verilator unroll_disable*/
    for (int i = 0; i < FETCH_TRIES; i++) begin
      abandoned_fetch_try(head, leads[i]);
    end
    wait_line(int'(head.v_active) + 1);
    report_fetch_try();
    check_status();
  endtask

  // Errors of the frame after the latest abandoned fetch
  function automatic void report_fetch_try();
    if (fetch_try_frame >= 0) begin
      $display("bench: frame %0d after an abandoned fetch let go at lead %0d: %0d errors",
               fetch_try_frame, fetch_try_lead, errors - fetch_try_errors);
    end
  endfunction

  task automatic abandoned_fetch_try(input head_set_t head, input int lead);
    int fetch;
    int lines;
    lines = int'(head.v_active);

    // The next fetch is held with its bursts out
    wait_line(1);
    fetch                      = slave.fetch_id + 1;
    slave.hold_until_ps[fetch] = HOLD_FOREVER;
    wait_line(lines + 1);
    rows_may_be_late = 1;
    report_fetch_try();
    if (slave.fetch_id != fetch || slave.outstanding != FETCH_BURSTS || slave.burst_started) begin
      fail($sformatf("fetch %0d held with %0d bursts out, expected fetch %0d with %0d",
                     slave.fetch_id, slave.outstanding, fetch, FETCH_BURSTS));
    end

    // Released lead cycles before the generator reaches h = 0, v = V
    wait_line(lines - 1);
    wait_frame_end(GENERATOR_LEAD + lead);
    slave.hold_until_ps[fetch] = now_ps();

    // The frame of the new fetch
    wait_line(lines + 1);
    rows_may_be_late = 0;
    fetch_try_frame  = frame_count + 1;
    fetch_try_lead   = lead;
    fetch_try_errors = errors;
  endtask

  // Every variable is set here, because a gate-level start fills them at random
  function automatic void initialize();
    errors          = 0;
    seed            = 1;
    watchdog_ns     = 200000;
    test_index      = 0;
    test_open       = 0;
    test_start_ns   = 0.0;
    run_errors      = 0;
    failed_tests    = "";
    run_latency_min = 1 << 30;
    run_latency_max = -1;
    source_restart  = 0;
    tests.delete();
    clear_test();
  endfunction

  // State of one test as at time zero: models, scoreboards, expected queues
  // and counters. Errors are kept, since a restart between tests counts them.
  function automatic void clear_test();
    ring_committed     = 0;
    commit_held        = 0;
    commit_scheduled   = 0;
    commit_skip        = 0;
    set_pending        = 0;
    control_shift      = 0;
    cycle              = 0;
    locked             = 0;
    lock_allowed       = 1;
    lock_at_release    = 0;
    pix_in_reset       = 1;
    pix_reset_cycles   = 0;
    pix_release_cycle  = 0;
    pix_release_edges  = 0;
    first_hsync_edge   = 0;
    ready_expected     = '0;
    vsync_previous     = 0;
    model_h            = 0;
    model_v            = 0;
    frame_count        = 0;
    display_frame      = 0;
    frames_shown       = 0;
    frame_active       = 0;
    loose_frames       = 0;
    rows_may_be_late   = 0;
    fetch_try_frame    = -1;
    fetch_try_lead     = 0;
    fetch_try_errors   = 0;
    scramble_phase     = 0;
    frame_base         = 0;
    frame_fetch_en     = 0;
    fetch_mark         = -1;
    pixels_checked     = 0;
    late_rows_seen     = 0;
    error_rows_seen    = 0;
    undecided_rows     = 0;
    latency_min        = 1 << 30;
    latency_max        = -1;
    requested_cycles   = 0;
    pixels_sent        = 0;
    measure_throughput = 0;
    ring_in_taken      = 0;
    ring_flits_taken   = 0;
    ring_scramble      = 0;
    ring_ready_percent = 80;
    ring_reset_cycles  = 0;
    ring_release_edges = RING_READY_EDGE;
    ring_out_stalled   = 0;
    ring_out_stalled_sop  = 0;
    ring_out_stalled_data = '0;
    commits_accepted   = 0;
    commits_refused    = 0;
    source_width       = WIDTH;
    source_lines       = 16;
    shadow_head        = default_head();
    committed_head     = default_head();
    commit_head_snapshot = default_head();
    head_in_force         = default_head();
    for (int s = 0; s < STREAMS; s++) begin
      shadow_slice[s]          = default_slice();
      committed_slice[s]       = default_slice();
      commit_slice_snapshot[s] = default_slice();
      next_slice[s]            = default_slice();
      slice_in_force[s]              = default_slice();
      resync[s]                = 1;
      take_first[s]            = 0;
      take_count[s]            = 0;
      row_mode[s]              = ROW_OFF;
      row_certain[s]           = 0;
      alive[s][0]              = 1;
      alive[s][1]              = 0;
      blind_display[s]         = -1;
      fault_display[s]         = -1;
      clear_counters(s);
    end
    clear_faults();
    ring_requests.delete();
    ring_flits.delete();
    ring_answers.delete();
  endfunction

  // ==========================================================================
  // Main
  // ==========================================================================

  // +test takes one test or a list separated by commas, run in order
  function automatic void read_tests(input string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back((i > first) ? list.substr(first, i - 1) : "");
        first = i + 1;
      end
    end
  endfunction

  initial begin
    string list;
    initialize();
    list = "workload";
    void'($value$plusargs("test=%s", list));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    void'($urandom(seed));
    read_tests(list);
    test_name       = tests[0];
    rst_pix_n       = 1;
    rst_axi_n       = 1;
    rst_ring_n      = 1;
    source_scramble = (test_name == "resets");
    ring_scramble   = (test_name == "resets");
    ring_in_valid   = 0;
    ring_in_sop     = 0;
    ring_in_data    = '0;

    // Watchdog
    fork
      watchdog();
    join_none

    // The resets fall before the first clock edge, so that the synchronizers clear at once. A
    // run from a random state keeps them high and leaves the fabric unchecked until its resets.
    #0.05;
    rst_pix_n            = test_name == "resets";
    rst_axi_n            = test_name == "resets";
    rst_ring_n           = test_name == "resets";
    slave.checks_enabled = test_name != "resets";
    #0.95;

    for (int i = 0; i < tests.size(); i++) begin
      test_index = i;
      test_name  = tests[i];
      test_open  = 1;
      if (i > 0) begin
        test_start_ns = $realtime;
        restart();
      end
      $display("bench: test %s starts at %0.3f ns", test_name, $realtime);
      run_test();
      finish_test(1);
    end

    latency_figure();
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "late":         run_late();
      "late_frame":   run_late_frame();
      "pitch":        run_pitch();
      "commit":       run_commit();
      "commit_reset": run_commit_reset();
      "axi_reset":    run_axi_reset();
      "ring_reset":   run_ring_reset();
      "pix_reset":    run_pix_reset();
      "sync_commit":  run_sync_commit();
      "late_fetch":   run_late_fetch();
      "resets": begin
        if (test_index == 0) begin
          run_resets();
        end else begin
          fail("test resets starts from the random state of time zero, so it runs only first");
        end
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Between the tests of a run every domain is reset together and the bench
  // goes back to time zero. The resets stay low into the next test, whose
  // bring-up holds them for its own length again.
  task automatic restart();
    slave.reset_alongside = 1;
    ring_reset_assert();
    axi_reset_assert();
    pix_reset_assert();

    // Bench state while all three are held
    clear_test();
    slave.restart();
    slave.ar_forbidden = 1;
    source_scramble    = 0;
    ring_scramble      = 0;
    source_restart     = 1;
    repeat (2) @(negedge clk_pix);
    source_restart = 0;
    #(RESET_NS);

    // The next test draws from the seed as the first one did
    void'($urandom(seed));
  endtask

  // One watchdog for each test, counted from its start
  task automatic watchdog();
    int index;
    do begin
      index = test_index;
      #(test_start_ns + watchdog_ns - $realtime);
    end while (test_index != index);
    fail($sformatf("watchdog after %0d ns in test %s", watchdog_ns, test_name));
    finish_test(0);
    finish_run();
  endtask

  // Report of one test, with the fabric's failures folded into its errors
  function automatic void finish_test(input bit completed);
    if (!test_open) begin
      return;
    end
    test_open = 0;
    if (completed && frames_shown > 0) begin
      check_latency();
    end
    errors        += slave.failures;
    slave.failures = 0;
    $display("bench: test %s seed %0d, %0d frames, %0d pixels checked", test_name, seed,
             frames_shown, pixels_checked);
    $display("bench: %0d late rows, %0d error rows, %0d undecided", late_rows_seen, error_rows_seen,
             undecided_rows);
    if (errors > 0) begin
      $display("BENCH FAIL: test %s: %0d errors", test_name, errors);
      failed_tests = (failed_tests == "") ? test_name : {failed_tests, ", ", test_name};
    end
    run_errors += errors;
    errors      = 0;
  endfunction

  // Verdict of the run. A test left unrun by the watchdog fails.
  function automatic void finish_run();
    for (int i = test_index + 1; i < tests.size(); i++) begin
      $display("BENCH FAIL: test %s not run", tests[i]);
      failed_tests = (failed_tests == "") ? tests[i] : {failed_tests, ", ", tests[i]};
      run_errors++;
    end
    if (run_errors == 0) begin
      $display("BENCH PASS");
    end else if (failed_tests == "") begin
      $display("BENCH FAIL: %0d errors", run_errors);
    end else begin
      $display("BENCH FAIL: %0d errors, in %s", run_errors, failed_tests);
    end
    $finish;
  endfunction

endmodule
