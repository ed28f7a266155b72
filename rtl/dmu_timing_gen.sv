// ============================================================================
// dmu_timing_gen.sv  --  panel timing generator and settings in force
// ============================================================================

module dmu_timing_gen
  import dmu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        committed_fetch_enable,
  input  logic [23:0] committed_table_base,
  input  logic [15:0] committed_table_pitch,
  input  logic [11:0] committed_h_total,
  input  logic [10:0] committed_h_active,
  input  logic [12:0] committed_v_total,
  input  logic [12:0] committed_v_active,
  input  logic [11:0] committed_hsync_start,
  input  logic [11:0] committed_hsync_end,
  input  logic [12:0] committed_vsync_start,
  input  logic [12:0] committed_vsync_end,
  input  logic        commit_ready,
  output logic        frame_end,
  output logic        commit_take,

  output logic        fetch_toggle,
  output logic        fetch_enable,
  output logic [23:0] table_base,
  output logic [15:0] table_pitch,
  output logic [10:0] h_active,
  output logic [12:0] v_active,

  output logic [5:0]  tg_req,
  output logic [5:0]  tg_sol,
  output logic [5:0]  tg_sof,
  output logic [5:0]  tg_eof,
  output logic [5:0]  tg_commit,
  output logic        pix_out_hsync,
  output logic        pix_out_vsync
);

  // Reset values of the settings in force
  localparam logic [15:0] DEFAULT_TABLE_PITCH = 16'h005C;
  localparam logic [11:0] DEFAULT_H_TOTAL     = 12'd1500;
  localparam logic [10:0] DEFAULT_H_ACTIVE    = 11'd1280;
  localparam logic [12:0] DEFAULT_V_TOTAL     = 13'd4800;
  localparam logic [12:0] DEFAULT_V_ACTIVE    = 13'd4320;
  localparam logic [11:0] DEFAULT_HSYNC_START = 12'd1300;
  localparam logic [11:0] DEFAULT_HSYNC_END   = 12'd1340;
  localparam logic [12:0] DEFAULT_VSYNC_START = 13'd4330;
  localparam logic [12:0] DEFAULT_VSYNC_END   = 13'd4335;

  // Two register stages to the slices, the slice's ready register and the
  // pixel latency
  localparam int SYNC_DELAY = 2 + 1 + LATENCY;

  logic                  settings_clock;
  logic [11:0]           h_total;
  logic [12:0]           v_total;
  logic [11:0]           hsync_start;
  logic [11:0]           hsync_end;
  logic [12:0]           vsync_start;
  logic [12:0]           vsync_end;

  logic [11:0]           h;
  logic [12:0]           v;
  logic [11:0]           h_plus;
  logic [12:0]           v_plus;
  logic                  line_end;
  logic                  frame_wrap;

  logic                  request;
  logic                  line_start;
  logic                  frame_start;
  logic [4:0]            timing_now;
  logic [4:0]            timing_first [6];
  logic [4:0]            timing_second [6];
  logic                  hsync_take;
  logic                  vsync_take;
  logic                  hsync_now;
  logic                  vsync_now;
  logic [SYNC_DELAY-1:0] hsync_delay;
  logic [SYNC_DELAY-1:0] vsync_delay;

  // Settings in force
  dmu_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (commit_take || rst),
    .test_enable (scan_en),
    .gated_clock (settings_clock)
  );

  always_ff @(posedge settings_clock) begin
    if (rst) begin
      fetch_enable <= 1'b0;
      table_base   <= '0;
      table_pitch  <= DEFAULT_TABLE_PITCH;
      h_total      <= DEFAULT_H_TOTAL;
      h_active     <= DEFAULT_H_ACTIVE;
      v_total      <= DEFAULT_V_TOTAL;
      v_active     <= DEFAULT_V_ACTIVE;
      hsync_start  <= DEFAULT_HSYNC_START;
      hsync_end    <= DEFAULT_HSYNC_END;
      vsync_start  <= DEFAULT_VSYNC_START;
      vsync_end    <= DEFAULT_VSYNC_END;
    end else begin
      fetch_enable <= committed_fetch_enable;
      table_base   <= committed_table_base;
      table_pitch  <= committed_table_pitch;
      h_total      <= committed_h_total;
      h_active     <= committed_h_active;
      v_total      <= committed_v_total;
      v_active     <= committed_v_active;
      hsync_start  <= committed_hsync_start;
      hsync_end    <= committed_hsync_end;
      vsync_start  <= committed_vsync_start;
      vsync_end    <= committed_vsync_end;
    end
  end

  // Position counters
  assign h_plus     = h + 12'd1;
  assign v_plus     = v + 13'd1;
  assign line_end   = (h_plus == h_total);
  assign frame_wrap = (v_plus == v_total);

  // Reset leaves the counters at the first line of vertical blanking, so
  // the first cycle out of reset is a start of vertical blanking.
  always_ff @(posedge clk) begin
    if (rst) begin
      h <= '0;
      v <= DEFAULT_V_ACTIVE;
    end else if (commit_take) begin
      h <= h_plus;
      v <= committed_v_active;
    end else if (line_end) begin
      h <= '0;
      v <= frame_wrap ? 13'd0 : v_plus;
    end else begin
      h <= h_plus;
    end
  end

  // Frame events
  assign request     = (h < {1'b0, h_active}) && (v < v_active);
  assign line_start  = (h == 12'd0) && (v < v_active);
  assign frame_start = (h == 12'd0) && (v == 13'd0);
  assign frame_end   = (h == 12'd0) && (v == v_active);
  assign commit_take = frame_end && commit_ready;
  assign timing_now  = {commit_take, frame_end, frame_start, line_start, request};

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_toggle <= 1'b0;
    end else if (frame_end) begin
      fetch_toggle <= !fetch_toggle;
    end
  end

  // Two register stages to every slice
  for (genvar s = 0; s < 6; s++) begin : g_slice_timing
    always_ff @(posedge clk) begin
      if (rst) begin
        timing_first[s]  <= '0;
        timing_second[s] <= '0;
      end else begin
        timing_first[s]  <= timing_now;
        timing_second[s] <= timing_first[s];
      end
    end

    assign tg_req[s]    = timing_second[s][0];
    assign tg_sol[s]    = timing_second[s][1];
    assign tg_sof[s]    = timing_second[s][2];
    assign tg_eof[s]    = timing_second[s][3];
    assign tg_commit[s] = timing_second[s][4];
  end

  // Panel syncs
  // The windows are decoded on h and v and the results are delayed. In the
  // cycle that takes a commit, v and the sync positions still hold the set
  // before it, so that cycle is decoded from the committed set at h = 0 and
  // v = V.
  assign hsync_take = (committed_hsync_start == 12'd0) && (committed_hsync_end != 12'd0);
  assign vsync_take = (committed_v_active >= committed_vsync_start) && (committed_v_active < committed_vsync_end);
  assign hsync_now  = commit_take ? hsync_take : (h >= hsync_start) && (h < hsync_end);
  assign vsync_now  = commit_take ? vsync_take : (v >= vsync_start) && (v < vsync_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      hsync_delay <= '0;
      vsync_delay <= '0;
    end else begin
      hsync_delay <= {hsync_delay[SYNC_DELAY-2:0], hsync_now};
      vsync_delay <= {vsync_delay[SYNC_DELAY-2:0], vsync_now};
    end
  end

  assign pix_out_hsync = hsync_delay[SYNC_DELAY-1];
  assign pix_out_vsync = vsync_delay[SYNC_DELAY-1];

endmodule
