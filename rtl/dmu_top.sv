// ============================================================================
// dmu_top.sv  --  demura and dither unit, six slices about the spine
// ============================================================================

module dmu_top
  import dmu_pkg::*;
(
  input  logic                    clk_pix,
  input  logic                    clk_axi,
  input  logic                    clk_ring,
  input  logic                    rst_pix_n,
  input  logic                    rst_axi_n,
  input  logic                    rst_ring_n,

  // Pixel streams
  input  logic [5:0]              pix_in_valid,
  output logic [5:0]              pix_in_ready,
  input  logic [215:0]            pix_in_data,
  input  logic [5:0]              pix_in_sof,
  input  logic [5:0]              pix_in_eol,
  output logic [5:0]              pix_out_valid,
  output logic [143:0]            pix_out_data,
  output logic                    pix_out_hsync,
  output logic                    pix_out_vsync,

  // AXI read
  output logic                    axi_arvalid,
  input  logic                    axi_arready,
  output logic [31:0]             axi_araddr,
  output logic [7:0]              axi_arlen,
  output logic [2:0]              axi_arsize,
  output logic [1:0]              axi_arburst,
  output logic [3:0]              axi_arid,
  input  logic                    axi_rvalid,
  output logic                    axi_rready,
  input  logic [127:0]            axi_rdata,
  input  logic [1:0]              axi_rresp,
  input  logic                    axi_rlast,
  input  logic [3:0]              axi_rid,

  // Configuration ring
  input  logic                    ring_in_valid,
  output logic                    ring_in_ready,
  input  logic                    ring_in_sop,
  input  logic [FLIT_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  input  logic                    ring_out_ready,
  output logic                    ring_out_sop,
  output logic [FLIT_BITS-1:0]    ring_out_data,

  // Scan
  input  logic                    scan_en,
  input  logic [TOP_CHAINS-1:0]   scan_in,
  output logic [TOP_CHAINS-1:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       rst_pix_sync_n;
  logic       rst_axi_sync_n;
  logic       rst_ring_sync_n;
  logic [1:0] pix_reset_delay;
  logic [1:0] axi_reset_delay;
  logic       rst_pix;
  logic       rst_axi;
  logic       rst_ring;
  logic       pix_in_reset;
  logic       axi_in_reset;
  logic       axi_in_reset_pix;
  logic       pix_read_clear;

  dmu_reset_sync u_reset_pix (
    .clk         (clk_pix),
    .rst_async_n (rst_pix_n),
    .rst_sync_n  (rst_pix_sync_n)
  );

  dmu_reset_sync u_reset_axi (
    .clk         (clk_axi),
    .rst_async_n (rst_axi_n),
    .rst_sync_n  (rst_axi_sync_n)
  );

  dmu_reset_sync u_reset_ring (
    .clk         (clk_ring),
    .rst_async_n (rst_ring_n),
    .rst_sync_n  (rst_ring_sync_n)
  );

  // In-reset flags for the other domains
  assign pix_in_reset = !rst_pix_sync_n;
  assign axi_in_reset = !rst_axi_sync_n;

  // The top's pixel and AXI logic enters reset two cycles after the flag
  // that the partner domain sees. The FIFO pointers then jump only after
  // the partner has stopped using them.
  always_ff @(posedge clk_pix) begin
    pix_reset_delay <= {pix_reset_delay[0], pix_in_reset};
  end

  always_ff @(posedge clk_axi) begin
    axi_reset_delay <= {axi_reset_delay[0], axi_in_reset};
  end

  assign rst_pix  = pix_reset_delay[1];
  assign rst_axi  = axi_reset_delay[1];
  assign rst_ring = !rst_ring_sync_n;

  dmu_sync #(
    .WIDTH (1)
  ) u_axi_reset_to_pix (
    .clk (clk_pix),
    .d   (axi_in_reset),
    .q   (axi_in_reset_pix)
  );

  assign pix_read_clear = rst_pix || axi_in_reset_pix;

  // ==========================================================================
  // Ring head and settings
  // ==========================================================================

  logic [6:0]           ring_link_valid;
  logic [6:0]           ring_link_ready;
  logic [6:0]           ring_link_sop;
  logic [FLIT_BITS-1:0] ring_link_data [7];

  logic                 committed_fetch_enable;
  logic [23:0]          committed_table_base;
  logic [15:0]          committed_table_pitch;
  logic [11:0]          committed_h_total;
  logic [10:0]          committed_h_active;
  logic [12:0]          committed_v_total;
  logic [12:0]          committed_v_active;
  logic [11:0]          committed_hsync_start;
  logic [11:0]          committed_hsync_end;
  logic [12:0]          committed_vsync_start;
  logic [12:0]          committed_vsync_end;
  logic                 commit_ready;
  logic                 frame_end;
  logic                 commit_take;
  logic                 status_request;
  logic                 status_acknowledge;
  logic [15:0]          status_stray_beats;
  logic [15:0]          status_error_beats;

  dmu_ring_head u_ring_head (
    .scan_en                (scan_en),
    .clk_ring               (clk_ring),
    .rst_ring               (rst_ring),
    .in_valid               (ring_in_valid),
    .in_ready               (ring_in_ready),
    .in_sop                 (ring_in_sop),
    .in_data                (ring_in_data),
    .out_valid              (ring_link_valid[0]),
    .out_ready              (ring_link_ready[0]),
    .out_sop                (ring_link_sop[0]),
    .out_data               (ring_link_data[0]),
    .watch_valid            (ring_out_valid && ring_out_ready),
    .watch_sop              (ring_out_sop),
    .watch_command          (ring_out_data[15:13]),
    .pix_in_reset           (pix_in_reset),
    .axi_in_reset           (axi_in_reset),
    .committed_fetch_enable (committed_fetch_enable),
    .committed_table_base   (committed_table_base),
    .committed_table_pitch  (committed_table_pitch),
    .committed_h_total      (committed_h_total),
    .committed_h_active     (committed_h_active),
    .committed_v_total      (committed_v_total),
    .committed_v_active     (committed_v_active),
    .committed_hsync_start  (committed_hsync_start),
    .committed_hsync_end    (committed_hsync_end),
    .committed_vsync_start  (committed_vsync_start),
    .committed_vsync_end    (committed_vsync_end),
    .clk_pix                (clk_pix),
    .rst_pix                (rst_pix),
    .commit_ready           (commit_ready),
    .frame_end              (frame_end),
    .commit_take            (commit_take),
    .status_request         (status_request),
    .status_acknowledge     (status_acknowledge),
    .status_stray_beats     (status_stray_beats),
    .status_error_beats     (status_error_beats)
  );

  // The last slice leaves reset through its own register tree, so the ring
  // output is held idle here from the first cycle of a ring reset.
  assign ring_out_valid     = ring_link_valid[6] && rst_ring_sync_n;
  assign ring_out_sop       = ring_link_sop[6];
  assign ring_out_data      = ring_link_data[6];
  assign ring_link_ready[6] = ring_out_ready && rst_ring_sync_n;

  // ==========================================================================
  // Timing generator
  // ==========================================================================

  logic        fetch_toggle;
  logic        fetch_enable;
  logic [23:0] table_base;
  logic [15:0] table_pitch;
  logic [10:0] h_active;
  logic [12:0] v_active;
  logic [5:0]  tg_req;
  logic [5:0]  tg_sol;
  logic [5:0]  tg_sof;
  logic [5:0]  tg_eof;
  logic [5:0]  tg_commit;

  dmu_timing_gen u_timing_gen (
    .clk                    (clk_pix),
    .rst                    (rst_pix),
    .scan_en                (scan_en),
    .committed_fetch_enable (committed_fetch_enable),
    .committed_table_base   (committed_table_base),
    .committed_table_pitch  (committed_table_pitch),
    .committed_h_total      (committed_h_total),
    .committed_h_active     (committed_h_active),
    .committed_v_total      (committed_v_total),
    .committed_v_active     (committed_v_active),
    .committed_hsync_start  (committed_hsync_start),
    .committed_hsync_end    (committed_hsync_end),
    .committed_vsync_start  (committed_vsync_start),
    .committed_vsync_end    (committed_vsync_end),
    .commit_ready           (commit_ready),
    .frame_end              (frame_end),
    .commit_take            (commit_take),
    .fetch_toggle           (fetch_toggle),
    .fetch_enable           (fetch_enable),
    .table_base             (table_base),
    .table_pitch            (table_pitch),
    .h_active               (h_active),
    .v_active               (v_active),
    .tg_req                 (tg_req),
    .tg_sol                 (tg_sol),
    .tg_sof                 (tg_sof),
    .tg_eof                 (tg_eof),
    .tg_commit              (tg_commit),
    .pix_out_hsync          (pix_out_hsync),
    .pix_out_vsync          (pix_out_vsync)
  );

  // ==========================================================================
  // AXI master and FIFO
  // ==========================================================================

  logic                 arvalid;
  logic                 rready;
  logic [6:0]           read_position;
  logic                 write_valid;
  logic [WORD_USED+4:0] write_data;
  logic                 write_clear;
  logic                 word_valid;
  logic                 word_ready;
  logic [WORD_USED+4:0] word_data;

  dmu_axi_master u_axi_master (
    .clk                (clk_axi),
    .rst                (rst_axi),
    .scan_en            (scan_en),
    .pix_in_reset       (pix_in_reset),
    .fetch_toggle       (fetch_toggle),
    .fetch_enable       (fetch_enable),
    .table_base         (table_base),
    .table_pitch        (table_pitch),
    .h_blocks           (h_active[10:3]),
    .v_blocks           (v_active[12:3]),
    .read_position      (read_position),
    .write_valid        (write_valid),
    .write_data         (write_data),
    .write_clear        (write_clear),
    .arvalid            (arvalid),
    .arready            (axi_arready),
    .araddr             (axi_araddr),
    .arlen              (axi_arlen),
    .rvalid             (axi_rvalid),
    .rready             (rready),
    .rdata              (axi_rdata[WORD_USED-1:0]),
    .rresp              (axi_rresp),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_stray_beats (status_stray_beats),
    .status_error_beats (status_error_beats)
  );

  // Both handshakes are held low from the first cycle of an AXI reset
  assign axi_arvalid = arvalid && rst_axi_sync_n;
  assign axi_rready  = rready && rst_axi_sync_n;
  assign axi_arsize  = 3'd4;
  assign axi_arburst = 2'b01;
  assign axi_arid    = 4'd0;

  dmu_grid_fifo #(
    .WIDTH (WORD_USED + 5)
  ) u_grid_fifo (
    .scan_en       (scan_en),
    .clk_write     (clk_axi),
    .rst_write     (write_clear),
    .write_valid   (write_valid),
    .write_data    (write_data),
    .read_position (read_position),
    .clk_read      (clk_pix),
    .rst_read      (pix_read_clear),
    .read_valid    (word_valid),
    .read_ready    (word_ready),
    .read_data     (word_data)
  );

  // ==========================================================================
  // Grid distributor
  // ==========================================================================

  logic [5:0]   grid_valid;
  logic [5:0]   grid_ready;
  logic [383:0] grid_data;
  logic [5:0]   grid_sof;
  logic [5:0]   grid_eor;

  dmu_grid_distributor u_grid_distributor (
    .clk          (clk_pix),
    .rst          (pix_read_clear),
    .scan_en      (scan_en),
    .h_blocks     (h_active[10:3]),
    .fetch_toggle (fetch_toggle),
    .word_valid   (word_valid),
    .word_ready   (word_ready),
    .word_data    (word_data),
    .grid_valid   (grid_valid),
    .grid_ready   (grid_ready),
    .grid_data    (grid_data),
    .grid_sof     (grid_sof),
    .grid_eor     (grid_eor)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  // Chains 24 to 26 are the top's own and are stitched in the flow
  assign scan_out[TOP_CHAINS-1:6*SLICE_CHAINS] = '0;

  dmu_slice u_slice0 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[0]),
    .pix_in_ready   (pix_in_ready[0]),
    .pix_in_data    (pix_in_data[35:0]),
    .pix_in_sof     (pix_in_sof[0]),
    .pix_in_eol     (pix_in_eol[0]),
    .pix_out_valid  (pix_out_valid[0]),
    .pix_out_data   (pix_out_data[23:0]),
    .grid_valid     (grid_valid[0]),
    .grid_ready     (grid_ready[0]),
    .grid_data      (grid_data[63:0]),
    .grid_sof       (grid_sof[0]),
    .grid_eor       (grid_eor[0]),
    .tg_req         (tg_req[0]),
    .tg_sol         (tg_sol[0]),
    .tg_sof         (tg_sof[0]),
    .tg_eof         (tg_eof[0]),
    .tg_commit      (tg_commit[0]),
    .ring_in_valid  (ring_link_valid[0]),
    .ring_in_ready  (ring_link_ready[0]),
    .ring_in_sop    (ring_link_sop[0]),
    .ring_in_data   (ring_link_data[0]),
    .ring_out_valid (ring_link_valid[1]),
    .ring_out_ready (ring_link_ready[1]),
    .ring_out_sop   (ring_link_sop[1]),
    .ring_out_data  (ring_link_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0])
  );

  dmu_slice u_slice1 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[1]),
    .pix_in_ready   (pix_in_ready[1]),
    .pix_in_data    (pix_in_data[71:36]),
    .pix_in_sof     (pix_in_sof[1]),
    .pix_in_eol     (pix_in_eol[1]),
    .pix_out_valid  (pix_out_valid[1]),
    .pix_out_data   (pix_out_data[47:24]),
    .grid_valid     (grid_valid[1]),
    .grid_ready     (grid_ready[1]),
    .grid_data      (grid_data[127:64]),
    .grid_sof       (grid_sof[1]),
    .grid_eor       (grid_eor[1]),
    .tg_req         (tg_req[1]),
    .tg_sol         (tg_sol[1]),
    .tg_sof         (tg_sof[1]),
    .tg_eof         (tg_eof[1]),
    .tg_commit      (tg_commit[1]),
    .ring_in_valid  (ring_link_valid[1]),
    .ring_in_ready  (ring_link_ready[1]),
    .ring_in_sop    (ring_link_sop[1]),
    .ring_in_data   (ring_link_data[1]),
    .ring_out_valid (ring_link_valid[2]),
    .ring_out_ready (ring_link_ready[2]),
    .ring_out_sop   (ring_link_sop[2]),
    .ring_out_data  (ring_link_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4])
  );

  dmu_slice u_slice2 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[2]),
    .pix_in_ready   (pix_in_ready[2]),
    .pix_in_data    (pix_in_data[107:72]),
    .pix_in_sof     (pix_in_sof[2]),
    .pix_in_eol     (pix_in_eol[2]),
    .pix_out_valid  (pix_out_valid[2]),
    .pix_out_data   (pix_out_data[71:48]),
    .grid_valid     (grid_valid[2]),
    .grid_ready     (grid_ready[2]),
    .grid_data      (grid_data[191:128]),
    .grid_sof       (grid_sof[2]),
    .grid_eor       (grid_eor[2]),
    .tg_req         (tg_req[2]),
    .tg_sol         (tg_sol[2]),
    .tg_sof         (tg_sof[2]),
    .tg_eof         (tg_eof[2]),
    .tg_commit      (tg_commit[2]),
    .ring_in_valid  (ring_link_valid[2]),
    .ring_in_ready  (ring_link_ready[2]),
    .ring_in_sop    (ring_link_sop[2]),
    .ring_in_data   (ring_link_data[2]),
    .ring_out_valid (ring_link_valid[3]),
    .ring_out_ready (ring_link_ready[3]),
    .ring_out_sop   (ring_link_sop[3]),
    .ring_out_data  (ring_link_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8])
  );

  dmu_slice u_slice3 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[3]),
    .pix_in_ready   (pix_in_ready[3]),
    .pix_in_data    (pix_in_data[143:108]),
    .pix_in_sof     (pix_in_sof[3]),
    .pix_in_eol     (pix_in_eol[3]),
    .pix_out_valid  (pix_out_valid[3]),
    .pix_out_data   (pix_out_data[95:72]),
    .grid_valid     (grid_valid[3]),
    .grid_ready     (grid_ready[3]),
    .grid_data      (grid_data[255:192]),
    .grid_sof       (grid_sof[3]),
    .grid_eor       (grid_eor[3]),
    .tg_req         (tg_req[3]),
    .tg_sol         (tg_sol[3]),
    .tg_sof         (tg_sof[3]),
    .tg_eof         (tg_eof[3]),
    .tg_commit      (tg_commit[3]),
    .ring_in_valid  (ring_link_valid[3]),
    .ring_in_ready  (ring_link_ready[3]),
    .ring_in_sop    (ring_link_sop[3]),
    .ring_in_data   (ring_link_data[3]),
    .ring_out_valid (ring_link_valid[4]),
    .ring_out_ready (ring_link_ready[4]),
    .ring_out_sop   (ring_link_sop[4]),
    .ring_out_data  (ring_link_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12])
  );

  dmu_slice u_slice4 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[4]),
    .pix_in_ready   (pix_in_ready[4]),
    .pix_in_data    (pix_in_data[179:144]),
    .pix_in_sof     (pix_in_sof[4]),
    .pix_in_eol     (pix_in_eol[4]),
    .pix_out_valid  (pix_out_valid[4]),
    .pix_out_data   (pix_out_data[119:96]),
    .grid_valid     (grid_valid[4]),
    .grid_ready     (grid_ready[4]),
    .grid_data      (grid_data[319:256]),
    .grid_sof       (grid_sof[4]),
    .grid_eor       (grid_eor[4]),
    .tg_req         (tg_req[4]),
    .tg_sol         (tg_sol[4]),
    .tg_sof         (tg_sof[4]),
    .tg_eof         (tg_eof[4]),
    .tg_commit      (tg_commit[4]),
    .ring_in_valid  (ring_link_valid[4]),
    .ring_in_ready  (ring_link_ready[4]),
    .ring_in_sop    (ring_link_sop[4]),
    .ring_in_data   (ring_link_data[4]),
    .ring_out_valid (ring_link_valid[5]),
    .ring_out_ready (ring_link_ready[5]),
    .ring_out_sop   (ring_link_sop[5]),
    .ring_out_data  (ring_link_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  dmu_slice u_slice5 (
    .clk_pix        (clk_pix),
    .clk_ring       (clk_ring),
    .rst_pix_n      (rst_pix_sync_n),
    .rst_ring_n     (rst_ring_sync_n),
    .pix_in_valid   (pix_in_valid[5]),
    .pix_in_ready   (pix_in_ready[5]),
    .pix_in_data    (pix_in_data[215:180]),
    .pix_in_sof     (pix_in_sof[5]),
    .pix_in_eol     (pix_in_eol[5]),
    .pix_out_valid  (pix_out_valid[5]),
    .pix_out_data   (pix_out_data[143:120]),
    .grid_valid     (grid_valid[5]),
    .grid_ready     (grid_ready[5]),
    .grid_data      (grid_data[383:320]),
    .grid_sof       (grid_sof[5]),
    .grid_eor       (grid_eor[5]),
    .tg_req         (tg_req[5]),
    .tg_sol         (tg_sol[5]),
    .tg_sof         (tg_sof[5]),
    .tg_eof         (tg_eof[5]),
    .tg_commit      (tg_commit[5]),
    .ring_in_valid  (ring_link_valid[5]),
    .ring_in_ready  (ring_link_ready[5]),
    .ring_in_sop    (ring_link_sop[5]),
    .ring_in_data   (ring_link_data[5]),
    .ring_out_valid (ring_link_valid[6]),
    .ring_out_ready (ring_link_ready[6]),
    .ring_out_sop   (ring_link_sop[6]),
    .ring_out_data  (ring_link_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[23:20]),
    .scan_out       (scan_out[23:20])
  );

endmodule
