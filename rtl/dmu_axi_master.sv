// ============================================================================
// dmu_axi_master.sv  --  AXI4 read master for the grid table
// ============================================================================

module dmu_axi_master
  import dmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 pix_in_reset,
  input  logic                 fetch_toggle,
  input  logic                 fetch_enable,
  input  logic [23:0]          table_base,
  input  logic [15:0]          table_pitch,
  input  logic [7:0]           h_blocks,
  input  logic [9:0]           v_blocks,

  input  logic [6:0]           read_position,
  output logic                 write_valid,
  output logic [WORD_USED+4:0] write_data,
  output logic                 write_clear,

  output logic                 arvalid,
  input  logic                 arready,
  output logic [31:0]          araddr,
  output logic [7:0]           arlen,
  input  logic                 rvalid,
  output logic                 rready,
  input  logic [WORD_USED-1:0] rdata,
  input  logic [1:0]           rresp,

  input  logic                 status_request,
  output logic                 status_acknowledge,
  output logic [15:0]          status_stray_beats,
  output logic [15:0]          status_error_beats
);

  localparam int         QUEUE_DEPTH = 4;
  localparam logic [6:0] FIFO_DEPTH  = 7'd48;

  // Crossings into the AXI domain
  logic        pix_in_reset_axi;
  logic        fetch_toggle_axi;
  logic        status_request_axi;

  // Fetch control
  logic        toggle_seen;
  logic        draining;
  logic        fetch_start;
  logic [2:0]  setup;
  logic        enable_captured;
  logic [23:0] base_captured;
  logic [15:0] pitch_captured;
  logic [7:0]  blocks_captured;
  logic [9:0]  block_rows_captured;
  logic [6:0]  color_words;

  // Burst sequencing
  logic        fetch_active;
  logic [10:0] row_words;
  logic [10:0] words_left;
  logic [10:0] rows_left;
  logic        first_row;
  logic        row_start;
  logic [23:0] row_address;
  logic [23:0] next_row_address;
  logic [27:0] burst_address;
  logic [4:0]  burst_length;
  logic        last_burst;
  logic        sequence_clock;
  logic        address_clock;
  logic [6:0]  reserve;
  logic [6:0]  reserve_sum;
  logic [7:0]  in_use_difference;
  logic [6:0]  in_use;
  logic        issue;
  logic [4:0]  ar_length;
  logic        ar_row_start;
  logic        ar_frame_start;
  logic        ar_abandoned;
  logic        ar_done;

  // Bursts outstanding
  logic [6:0]  queue [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_abandoned;
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic [4:0]  head_length;
  logic        head_row_start;
  logic        head_frame_start;
  logic [4:0]  beat_count;

  // Read data
  logic                 beat_valid;
  logic [WORD_USED-1:0] beat_data;
  logic                 beat_error;
  logic                 beat_stray;
  logic                 beat_kept;
  logic                 beat_last;
  logic [15:0]          stray_beats;
  logic [15:0]          error_beats;

  dmu_sync #(
    .WIDTH (3)
  ) u_sync (
    .clk (clk),
    .d   ({status_request, fetch_toggle, pix_in_reset}),
    .q   ({status_request_axi, fetch_toggle_axi, pix_in_reset_axi})
  );

  // Pixel reset drain
  // While the pixel side is in reset the beats of every burst outstanding
  // are taken and dropped, so that none of them reaches the next frame.
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
    end else if (pix_in_reset_axi) begin
      draining <= 1'b1;
    end else if (!arvalid && queue_empty) begin
      draining <= 1'b0;
    end
  end

  assign write_clear = rst || pix_in_reset_axi;

  // Fetch start
  // The toggle seen follows the pixel side while either domain is in reset,
  // so that neither reset looks like a start of vertical blanking.
  assign fetch_start = (fetch_toggle_axi != toggle_seen) && !draining && !pix_in_reset_axi;

  always_ff @(posedge clk) begin
    if (rst || pix_in_reset_axi || fetch_start) begin
      toggle_seen <= fetch_toggle_axi;
    end
  end

  // The settings are held by the pixel side until the next start of
  // vertical blanking, so they are stable when the toggle is seen here.
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      enable_captured     <= fetch_enable;
      base_captured       <= table_base;
      pitch_captured      <= table_pitch;
      blocks_captured     <= h_blocks;
      block_rows_captured <= v_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pix_in_reset_axi) begin
      setup <= '0;
    end else begin
      setup <= {setup[1:0], fetch_start};
    end
  end

  // Words of one color, then of a whole row
  always_ff @(posedge clk) begin
    if (setup[0]) begin
      color_words <= 7'((9'(blocks_captured) + 9'd2) >> 1);
    end
  end

  // Burst sequencing
  // The burst length is registered from the words left. Issues are at
  // least two cycles apart, so it is always current when it is used.
  always_ff @(posedge clk) begin
    last_burst   <= (words_left <= 11'd16);
    burst_length <= (words_left <= 11'd16) ? words_left[4:0] : 5'd16;
  end

  assign issue = fetch_active && !arvalid && !pix_in_reset_axi && (7'(in_use + 7'(burst_length)) <= FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (rst || pix_in_reset_axi || fetch_start) begin
      fetch_active <= 1'b0;
    end else if (setup[2]) begin
      fetch_active <= enable_captured;
    end else if (issue && last_burst && rows_left == 11'd1) begin
      fetch_active <= 1'b0;
    end
  end

  dmu_clock_gate u_sequence_gate (
    .clk         (clk),
    .enable      (setup[1] || issue || rst),
    .test_enable (scan_en),
    .gated_clock (sequence_clock)
  );

  always_ff @(posedge sequence_clock) begin
    if (setup[1]) begin
      row_words     <= 11'({color_words, 4'd0} + {color_words, 1'd0});
      words_left    <= 11'({color_words, 4'd0} + {color_words, 1'd0});
      rows_left     <= 11'(block_rows_captured) + 11'd1;
      first_row     <= 1'b1;
      row_start     <= 1'b1;
      row_address   <= base_captured;
      burst_address <= {base_captured, 4'd0};
    end else if (last_burst) begin
      words_left    <= row_words;
      rows_left     <= rows_left - 11'd1;
      first_row     <= 1'b0;
      row_start     <= 1'b1;
      row_address   <= next_row_address;
      burst_address <= {next_row_address, 4'd0};
    end else begin
      words_left    <= words_left - 11'd16;
      row_start     <= 1'b0;
      burst_address <= burst_address + 28'd16;
    end
  end

  always_ff @(posedge clk) begin
    next_row_address <= row_address + 24'(pitch_captured);
  end

  // Credits
  // The reserve position runs ahead of the FIFO write pointer by the beats
  // requested and not yet written, so its distance to the read position is
  // what the FIFO must still hold.
  assign reserve_sum       = reserve + 7'(burst_length);
  assign in_use_difference = {1'b0, reserve} - {1'b0, read_position};

  always_ff @(posedge clk) begin
    if (rst || pix_in_reset_axi) begin
      reserve <= '0;
    end else if (issue) begin
      reserve <= (reserve_sum >= 7'd96) ? reserve_sum - 7'd96 : reserve_sum;
    end
  end

  always_ff @(posedge clk) begin
    in_use <= in_use_difference[7] ? in_use_difference[6:0] + 7'd96 : in_use_difference[6:0];
  end

  // Address channel
  always_ff @(posedge clk) begin
    if (rst) begin
      arvalid <= 1'b0;
    end else if (issue) begin
      arvalid <= 1'b1;
    end else if (arready) begin
      arvalid <= 1'b0;
    end
  end

  dmu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (issue || rst),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    araddr         <= {burst_address, 4'd0};
    arlen          <= 8'(burst_length - 5'd1);
    ar_length      <= burst_length;
    ar_row_start   <= row_start;
    ar_frame_start <= row_start && first_row;
  end

  assign ar_done = arvalid && arready;

  // A fetch start abandons the address pending and every burst outstanding.
  // An address issued in the same cycle still belongs to the earlier fetch.
  always_ff @(posedge clk) begin
    if (fetch_start) begin
      ar_abandoned <= 1'b1;
    end else if (issue) begin
      ar_abandoned <= 1'b0;
    end
  end

  // Bursts outstanding, in order
  assign queue_empty      = (queue_count == 3'd0);
  assign head_length      = queue[queue_head][6:2];
  assign head_row_start   = queue[queue_head][1];
  assign head_frame_start = queue[queue_head][0];

  always_ff @(posedge clk) begin
    if (ar_done) begin
      queue[queue_tail] <= {ar_length, ar_row_start, ar_frame_start};
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      queue_abandoned <= '1;
    end else if (ar_done) begin
      queue_abandoned[queue_tail] <= ar_abandoned;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (ar_done) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (beat_last) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + 3'(ar_done) - 3'(beat_last);
    end
  end

  // Read data
  always_ff @(posedge clk) begin
    if (rst) begin
      rready <= 1'b0;
    end else begin
      rready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rvalid && rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= rdata;
    beat_error <= (rresp != 2'b00);
  end

  assign beat_stray = beat_valid && queue_empty;
  assign beat_kept  = beat_valid && !queue_empty;
  assign beat_last  = beat_kept && (beat_count == head_length - 5'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
    end else if (beat_last) begin
      beat_count <= '0;
    end else if (beat_kept) begin
      beat_count <= beat_count + 5'd1;
    end
  end

  // Each word carries its fetch's toggle and a mark for an abandoned burst,
  // by which the distributor drops the words of an earlier fetch
  assign write_valid = beat_kept && !draining;
  assign write_data  = {queue_abandoned[queue_head], toggle_seen, head_frame_start && beat_count == 5'd0,
                        head_row_start && beat_count == 5'd0, beat_error, beat_data};

  // Status counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stray_beats <= '0;
    end else if (beat_stray && stray_beats != 16'hFFFF) begin
      stray_beats <= stray_beats + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_beats <= '0;
    end else if (beat_kept && beat_error && error_beats != 16'hFFFF) begin
      error_beats <= error_beats + 16'd1;
    end
  end

  // Status handshake
  always_ff @(posedge clk) begin
    if (rst) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_axi;
    end
  end

  always_ff @(posedge clk) begin
    if (status_request_axi && !status_acknowledge) begin
      status_stray_beats <= stray_beats;
      status_error_beats <= error_beats;
    end
  end

endmodule
