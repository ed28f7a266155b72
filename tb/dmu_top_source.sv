// ============================================================================
// dmu_top_source.sv  --  pixel source for one stripe of the top bench
// ============================================================================

`timescale 1ns/1ps

module dmu_top_source (
  input  logic        clk,
  input  logic        restart,
  input  int          width,
  input  int          lines,
  input  logic        scramble,
  input  logic        ready,
  output logic        valid,
  output logic [35:0] data,
  output logic        sof,
  output logic        eol,
  output int          tag_column,
  output int          tag_line,
  output int          frame_index,

  // Faults of two planned frames, by frame index
  input  int          blind_frame,
  input  int          fault_frame,
  input  int          skip_line,
  input  int          skip_column,
  input  int          short_line,
  input  int          short_column,
  input  int          long_line,
  input  int          long_extra,
  input  int          stray_line,
  input  int          stray_column
);

  int column;
  int line;
  int field;
  bit advance;
  bit skipping;

  // First pixel of frame 0, offered at the next falling edge
  function automatic void start_over();
    column      = 0;
    line        = 0;
    field       = 0;
    advance     = 1;
    skipping    = 0;
    valid       = 0;
    data        = '0;
    sof         = 0;
    eol         = 0;
    tag_column  = 0;
    tag_line    = 0;
    frame_index = 0;
  endfunction

  initial begin
    start_over();
  end

  // Codes mostly uniform, with the ends of the range now and then. A dark or
  // bright line drives the dither into saturation with large carried errors.
  function automatic logic [11:0] random_code();
    int pick;
    if (field == 1) begin
      return 12'($urandom_range(24));
    end
    if (field == 2) begin
      return 12'(4071 + $urandom_range(24));
    end
    pick = $urandom_range(15);
    if (pick == 0) begin
      return 12'd0;
    end
    if (pick == 1) begin
      return 12'd4095;
    end
    return 12'($urandom_range(4095));
  endfunction

  // An early eol shortens a line and a late eol lengthens it
  function automatic int line_length();
    if (frame_index == fault_frame && line == short_line) begin
      return short_column + 1;
    end
    if (frame_index == fault_frame && line == long_line) begin
      return width + long_extra;
    end
    return width;
  endfunction

  always @(posedge clk) begin
    if (valid && ready && !scramble) begin
      column++;
      if (column == line_length()) begin
        column = 0;
        line++;
        if (line >= lines) begin
          line = 0;
          frame_index++;
        end
      end
      advance = 1;
    end
  end

  function automatic void present();
    if (column == 0) begin
      field = ($urandom_range(5) < 2) ? 1 + $urandom_range(1) : 0;
    end
    valid      = 1;
    data       = {random_code(), random_code(), random_code()};
    sof        = (column == 0 && line == 0);
    eol        = (column == line_length() - 1);
    tag_column = column;
    tag_line   = line;
    if (frame_index == blind_frame && column == 0 && line == 0) begin
      sof = 0;
    end
    if (frame_index == fault_frame && line == stray_line && column == stray_column) begin
      sof = 1;
    end
  endfunction

  // The skipped pixel is withheld at the request that wants it, and the next
  // one follows. Ready is a register, so its value now is the one sampled at
  // the next edge.
  function automatic void skip_over();
    valid    = 0;
    skipping = !ready;
    if (ready) begin
      column++;
      advance = 1;
    end
  endfunction

  // Garbage while scrambling, then a restart at the first pixel of a frame.
  // A restart between the tests of a run goes back to the state at time zero.
  always @(negedge clk) begin
    if (restart) begin
      start_over();
    end else if (scramble) begin
      column   = 0;
      line     = 0;
      advance  = 1;
      skipping = 0;
      valid    = $urandom_range(1) == 1;
      data     = {4'($urandom), 32'($urandom)};
      sof      = $urandom_range(3) == 0;
      eol      = $urandom_range(3) == 0;
    end else if (skipping) begin
      skip_over();
    end else if (advance) begin
      advance = 0;
      if (frame_index == fault_frame && line == skip_line && column == skip_column) begin
        skip_over();
      end else begin
        present();
      end
    end
  end

endmodule
