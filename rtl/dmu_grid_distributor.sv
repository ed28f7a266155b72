// ============================================================================
// dmu_grid_distributor.sv  --  grid row split onto the six grid links
// ============================================================================

module dmu_grid_distributor
  import dmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [7:0]           h_blocks,
  input  logic                 fetch_toggle,

  input  logic                 word_valid,
  output logic                 word_ready,
  input  logic [WORD_USED+4:0] word_data,

  output logic [5:0]           grid_valid,
  input  logic [5:0]           grid_ready,
  output logic [383:0]         grid_data,
  output logic [5:0]           grid_sof,
  output logic [5:0]           grid_eor
);

  localparam int         LINK_BITS  = 67;
  localparam int         SPINE_BITS = LINK_BITS + 3;
  localparam logic [2:0] NO_SLICE   = 3'd6;

  logic [6:0]            color_words;
  logic [7:0]            part_last;

  logic                  word_abandoned;
  logic                  word_toggle;
  logic                  word_stale;
  logic                  word_frame_start;
  logic                  word_row_start;
  logic                  word_error;
  logic [WORD_USED-1:0]  word_bits;
  logic [2:0]            slice;
  logic [7:0]            part;
  logic                  first_row;
  logic [2:0]            word_slice;
  logic [7:0]            word_part;
  logic                  word_first_row;
  logic                  word_part_end;

  logic                  second_beat;
  logic                  send;
  logic                  spine_in_valid;
  logic                  spine_in_ready;
  logic [SPINE_BITS-1:0] spine_in_data;
  logic                  spine_valid;
  logic                  spine_ready;
  logic [SPINE_BITS-1:0] spine_data;
  logic [2:0]            spine_slice;
  logic [5:0]            near_ready;
  logic [LINK_BITS-1:0]  near_data [6];
  logic                  link_toggle;

  // A slice's part of a row is three colors of NW words
  always_ff @(posedge clk) begin
    color_words <= 7'((9'(h_blocks) + 9'd2) >> 1);
    part_last   <= 8'({color_words, 1'b0} + color_words - 8'd1);
  end

  // Word position
  // A row start word resynchronizes the position, and words seen before
  // any row start after a reset are dropped.
  assign word_abandoned   = word_data[WORD_USED+4];
  assign word_toggle      = word_data[WORD_USED+3];
  assign word_frame_start = word_data[WORD_USED+2];
  assign word_row_start   = word_data[WORD_USED+1];
  assign word_error       = word_data[WORD_USED];
  assign word_bits        = word_data[WORD_USED-1:0];
  assign word_slice       = word_row_start ? 3'd0 : slice;
  assign word_part        = word_row_start ? 8'd0 : part;
  assign word_first_row   = word_row_start ? word_frame_start : first_row;
  assign word_part_end    = (word_part == part_last);

  // Words of abandoned bursts
  // They are dropped whole at the first beat and leave the position as it
  // is. They carry the toggle of the fetch after them, so the check at the
  // links below cannot catch them.
  assign word_stale = !second_beat && word_abandoned;

  // Two beats a word, the word leaves the FIFO with its second beat
  assign spine_in_valid = word_valid && !word_stale && (word_slice != NO_SLICE);
  assign send           = word_valid && !word_stale && (spine_in_ready || word_slice == NO_SLICE);
  assign word_ready     = (send && second_beat) || (word_valid && word_stale);

  always_comb begin
    if (second_beat) begin
      spine_in_data = {word_slice, word_toggle, 1'b0, word_part_end, word_error, {(WORD_BITS-1-WORD_USED){1'b0}},
                       word_bits[WORD_USED-1:64]};
    end else begin
      spine_in_data = {word_slice, word_toggle, word_first_row && word_part == 8'd0, 1'b0, word_bits[63:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_beat <= 1'b0;
    end else if (send) begin
      second_beat <= !second_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slice     <= NO_SLICE;
      part      <= '0;
      first_row <= 1'b0;
    end else if (send && second_beat) begin
      first_row <= word_first_row;
      if (word_part_end) begin
        slice <= (word_slice == NO_SLICE) ? NO_SLICE : word_slice + 3'd1;
        part  <= '0;
      end else begin
        slice <= word_slice;
        part  <= word_part + 8'd1;
      end
    end
  end

  // Shared spine stage, then one stage near each slice
  dmu_reg_slice #(
    .WIDTH (SPINE_BITS)
  ) u_spine (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (spine_in_valid),
    .in_ready  (spine_in_ready),
    .in_data   (spine_in_data),
    .out_valid (spine_valid),
    .out_ready (spine_ready),
    .out_data  (spine_data)
  );

  assign spine_slice = spine_data[SPINE_BITS-1:LINK_BITS];
  assign spine_ready = near_ready[spine_slice];

  // Toggle in force at the links, one cycle behind the timing generator's.
  // A frame-start beat of an earlier fetch is sent without its frame start
  // from the second cycle after a start of vertical blanking, the first
  // link cycle that the slices count in the new frame. That covers the
  // words in the FIFO and on the spine at that start, and those written
  // before the AXI side saw it.
  always_ff @(posedge clk) begin
    if (rst) begin
      link_toggle <= '0;
    end else begin
      link_toggle <= fetch_toggle;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_link
    dmu_reg_slice #(
      .WIDTH (LINK_BITS)
    ) u_near (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (spine_valid && spine_slice == 3'(s)),
      .in_ready  (near_ready[s]),
      .in_data   (spine_data[LINK_BITS-1:0]),
      .out_valid (grid_valid[s]),
      .out_ready (grid_ready[s]),
      .out_data  (near_data[s])
    );

    assign grid_sof[s]             = near_data[s][65] && (near_data[s][66] == link_toggle);
    assign grid_eor[s]             = near_data[s][64];
    assign grid_data[64*s+63:64*s] = near_data[s][63:0];
  end

endmodule
