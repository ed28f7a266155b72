// ============================================================================
// dmu_grid_fill_frame_miter.sv  --  grid fill and its mutant at frame_end
// ============================================================================

module dmu_grid_fill_frame_miter
  import dmu_pkg::*;
#(
  // At 0 the case that the top's proof excludes is left open
  parameter bit EXCLUDED = 1
) (
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   grid_valid,
  input  logic [WORD_BITS/2-1:0] grid_data,
  input  logic                   grid_sof,
  input  logic                   grid_eor,

  input  logic                   frame_end,
  input  logic                   frame_start,
  input  logic                   block_start,
  input  logic [1:0]             rq_slot_bottom,
  input  logic [X_BITS-1:0]      width,
  input  logic                   correct_en,
  input  logic                   wr_ready
);

  logic [1:0]                grid_ready;
  logic [1:0]                rq_use_grid;
  logic [1:0]                wr_valid;
  logic [1:0][1:0]           wr_color;
  logic [1:0][7:0]           wr_address;
  logic [1:0][WORD_BITS-1:0] wr_data;
  logic [1:0][15:0]          late_row_count;
  logic [1:0][15:0]          error_row_count;

  dmu_grid_fill original (
    .clk             (clk),
    .reset           (reset),
    .grid_valid      (grid_valid),
    .grid_ready      (grid_ready[0]),
    .grid_data       (grid_data),
    .grid_sof        (grid_sof),
    .grid_eor        (grid_eor),
    .frame_end       (frame_end),
    .frame_start     (frame_start),
    .block_start     (block_start),
    .rq_slot_bottom  (rq_slot_bottom),
    .width           (width),
    .correct_en      (correct_en),
    .rq_use_grid     (rq_use_grid[0]),
    .wr_valid        (wr_valid[0]),
    .wr_ready        (wr_ready),
    .wr_color        (wr_color[0]),
    .wr_address      (wr_address[0]),
    .wr_data         (wr_data[0]),
    .late_row_count  (late_row_count[0]),
    .error_row_count (error_row_count[0])
  );

  dmu_grid_fill mutant (
    .clk             (clk),
    .reset           (reset),
    .grid_valid      (grid_valid),
    .grid_ready      (grid_ready[1]),
    .grid_data       (grid_data),
    .grid_sof        (grid_sof),
    .grid_eor        (grid_eor),
    .frame_end       (frame_end),
    .frame_start     (frame_start),
    .block_start     (block_start),
    .rq_slot_bottom  (rq_slot_bottom),
    .width           (width),
    .correct_en      (correct_en),
    .rq_use_grid     (rq_use_grid[1]),
    .wr_valid        (wr_valid[1]),
    .wr_ready        (wr_ready),
    .wr_color        (wr_color[1]),
    .wr_address      (wr_address[1]),
    .wr_data         (wr_data[1]),
    .late_row_count  (late_row_count[1]),
    .error_row_count (error_row_count[1])
  );

  // Power-up reset
  logic started;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Case excluded at the top
  always_comb begin
    if (EXCLUDED) begin
      assume (!(frame_end && original.beat_valid && original.beat_sof && original.fill_slot[0]));
    end
  end

  // Outputs
  always_comb begin
    assert (grid_ready[0] == grid_ready[1]);
    assert (rq_use_grid[0] == rq_use_grid[1]);
    assert (wr_valid[0] == wr_valid[1]);
    assert (wr_color[0] == wr_color[1]);
    assert (wr_address[0] == wr_address[1]);
    assert (wr_data[0] == wr_data[1]);
    assert (late_row_count[0] == late_row_count[1]);
    assert (error_row_count[0] == error_row_count[1]);
  end

endmodule
