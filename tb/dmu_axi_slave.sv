// ============================================================================
// dmu_axi_slave.sv  --  AXI4 read slave holding grid tables
// ============================================================================

`timescale 1ns/1ps

module dmu_axi_slave (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [31:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,

  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);

  localparam int MAX_ROWS   = 64;
  localparam int MAX_TABLES = 8;
  localparam int SLICES     = 6;

  // Edge of a release at which the master takes beats again
  localparam int READY_EDGE = 6;

  // Memory and error map, by word address
  logic [127:0] memory [int unsigned];
  bit           error_word [int unsigned];

  // Tables that a fetch may start
  int unsigned table_base  [MAX_TABLES];
  int unsigned table_pitch [MAX_TABLES];
  int          table_words [MAX_TABLES];
  int          table_rows  [MAX_TABLES];
  int          tables;

  // Behavior
  int  latency_min_ns;
  int  latency_max_ns;
  int  gap_percent;
  int  arready_percent;
  int  max_outstanding;
  bit  reset_alongside;
  bit  ar_forbidden;
  bit  checks_enabled;

  // Fetches whose bursts wait until a set time, by fetch number
  longint hold_until_ps [int];

  // Results
  int  failures;
  int  error_beats;
  int  stray_beats;
  int  outstanding;
  bit  burst_started;

  // Current fetch
  int     fetch_id;
  int     fetch_table;
  bit     fetch_open;
  int     next_row;
  int     next_burst;
  longint last_beat_ps  [MAX_ROWS][SLICES];
  longint first_beat_ps [SLICES];
  longint reset_ps;
  bit     row_error     [MAX_ROWS][SLICES];

  typedef struct packed {
    int     address;
    int     beats;
    longint due_ps;
    int     fetch;
    int     row;
    int     first_word;
    int     epoch;
  } burst_t;

  burst_t      bursts [$];
  int unsigned ar_log_address [$];
  int          ar_log_beats   [$];
  int     beat_index;
  int     epoch;

  logic         rvalid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;
  logic         arready_q;
  logic         rready_seen;
  logic         ar_waiting;
  logic [31:0]  ar_waiting_address;
  logic [7:0]   ar_waiting_length;
  int           reset_cycles;
  int           release_edges;

  initial begin
    failures      = 0;
    epoch         = 0;
    rdata_q       = '0;
    rresp_q       = '0;
    reset_cycles  = 0;
    release_edges = READY_EDGE;
    reset_ps      = 0;
    restart();
  end

  // Tables, behavior, fetch state and records as at time zero. Between the
  // tests of a run it is called with rst_n low and the port reset alongside.
  // The failure count is left alone, because the bench takes it at the end
  // of each test, and so is the record of the reset itself.
  function automatic void restart();
    memory.delete();
    error_word.delete();
    hold_until_ps.delete();
    bursts.delete();
    ar_log_address.delete();
    ar_log_beats.delete();
    tables          = 0;
    latency_min_ns  = 60;
    latency_max_ns  = 140;
    gap_percent     = 0;
    arready_percent = 100;
    max_outstanding = 8;
    reset_alongside = 1;
    ar_forbidden    = 0;
    checks_enabled  = 1;
    error_beats     = 0;
    stray_beats     = 0;
    outstanding     = 0;
    burst_started   = 0;
    fetch_id        = 0;
    fetch_table     = -1;
    fetch_open      = 0;
    next_row        = 0;
    next_burst      = 0;
    beat_index      = 0;
    rvalid_q        = 0;
    rlast_q         = 0;
    arready_q       = 0;
    rready_seen     = 0;
    ar_waiting      = 0;
    ar_waiting_address = '0;
    ar_waiting_length  = '0;
    clear_fetch_record();
  endfunction

  // Port drive. A fabric port that is not reset alongside keeps its beat valid through the reset.
  assign arready = arready_q & rst_n;
  assign rvalid  = rvalid_q & (rst_n | !reset_alongside);
  assign rdata   = rdata_q;
  assign rresp   = rresp_q;
  assign rlast   = rlast_q;
  assign rid     = 4'd0;

  function automatic void fail(input string text);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL: %0.3f ns: axi: %s", $realtime, text);
    end
  endfunction

  // Table set-up
  function automatic void add_table(input int unsigned base, input int unsigned pitch_bytes,
                                    input int width, input int lines);
    table_base[tables]  = base;
    table_pitch[tables] = pitch_bytes;
    table_words[tables] = 18 * ((width / 8 + 2) / 2);
    table_rows[tables]  = lines / 8 + 1;
    tables++;
  endfunction

  function automatic logic [127:0] read_word(input int unsigned address);
    int unsigned word;
    word = address >> 4;
    if (memory.exists(word)) begin
      return memory[word];
    end
    return {4{word ^ 32'h5A5A_0F0F}};
  endfunction

  function automatic void write_word(input int unsigned address, input logic [127:0] value);
    memory[address >> 4] = value;
  endfunction

  function automatic void mark_error(input int unsigned address);
    error_word[address >> 4] = 1;
  endfunction

  function automatic void clear_fetch_record();
    for (int s = 0; s < SLICES; s++) begin
      first_beat_ps[s] = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    for (int row = 0; row < MAX_ROWS; row++) begin
      for (int s = 0; s < SLICES; s++) begin
        last_beat_ps[row][s] = 64'h7FFF_FFFF_FFFF_FFFF;
        row_error[row][s]    = 0;
      end
    end
  endfunction

  // Closes the current fetch, so that only the start of a new one is legal
  function automatic void end_fetch();
    fetch_open = 0;
  endfunction

  function automatic int burst_length(input int words, input int burst);
    int rest;
    rest = words - 16 * burst;
    return (rest < 16) ? rest : 16;
  endfunction

  // AR checks
  function automatic void take_ar(input logic [31:0] address, input logic [7:0] length,
                                  input logic [2:0] size, input logic [1:0] burst,
                                  input logic [3:0] id);
    burst_t      entry;
    int unsigned expected;
    bit          found;
    int          delay;

    ar_log_address.push_back(address);
    ar_log_beats.push_back(int'(length) + 1);
    if (size != 3'd4) begin
      fail($sformatf("ARSIZE %0d at 0x%08h", size, address));
    end
    if (burst != 2'b01) begin
      fail($sformatf("ARBURST %0d at 0x%08h", burst, address));
    end
    if (id != 4'd0) begin
      fail($sformatf("ARID %0d at 0x%08h", id, address));
    end
    if (address[7:0] != 8'd0) begin
      fail($sformatf("AR address 0x%08h not on 256 bytes", address));
    end
    if (int'(address[11:0]) + 16 * (int'(length) + 1) > 4096) begin
      fail($sformatf("AR at 0x%08h length %0d crosses 4 KB", address, length + 1));
    end
    if (ar_forbidden) begin
      fail($sformatf("AR at 0x%08h while the pixel side is in reset", address));
    end

    // The next burst of the open fetch, or row 0 of a known table
    found = 0;
    if (fetch_open && next_row < table_rows[fetch_table]) begin
      expected = table_base[fetch_table] + next_row * table_pitch[fetch_table] + 256 * next_burst;
      if (address == expected
          && int'(length) + 1 == burst_length(table_words[fetch_table], next_burst)) begin
        found = 1;
      end
    end
    if (!found) begin
      for (int t = 0; t < tables; t++) begin
        if (address == table_base[t] && int'(length) + 1 == burst_length(table_words[t], 0)) begin
          fetch_id++;
          fetch_table = t;
          fetch_open  = 1;
          next_row    = 0;
          next_burst  = 0;
          clear_fetch_record();
          found = 1;
          break;
        end
      end
    end
    if (!found) begin
      fail($sformatf("AR at 0x%08h length %0d is not the next burst of a fetch (row %0d, burst %0d)",
                     address, length + 1, next_row, next_burst));
      return;
    end

    entry.address    = address;
    entry.beats      = int'(length) + 1;
    entry.fetch      = fetch_id;
    entry.row        = next_row;
    entry.first_word = 16 * next_burst;
    entry.epoch      = epoch;
    delay            = latency_min_ns + $urandom_range(latency_max_ns - latency_min_ns);
    entry.due_ps     = longint'($realtime * 1000.0) + 1000 * longint'(delay);
    bursts.push_back(entry);
    outstanding++;

    next_burst++;
    if (16 * next_burst >= table_words[fetch_table]) begin
      next_burst = 0;
      next_row++;
    end
  endfunction

  // Record a beat of the current fetch
  function automatic void record_beat(input burst_t entry, input int beat, input bit error);
    int word;
    int part;
    int slice;
    int slice_words;

    if (error) begin
      error_beats++;
    end
    if (entry.epoch != epoch) begin
      stray_beats++;
      return;
    end
    if (entry.fetch != fetch_id || entry.row >= MAX_ROWS) begin
      return;
    end
    word        = entry.first_word + beat;
    slice_words = table_words[fetch_table] / SLICES;
    slice       = word / slice_words;
    part        = word % slice_words;
    if (error) begin
      row_error[entry.row][slice] = 1;
    end
    if (entry.row == 0 && part == 0) begin
      first_beat_ps[slice] = longint'($realtime * 1000.0);
    end
    if (part == slice_words - 1) begin
      last_beat_ps[entry.row][slice] = longint'($realtime * 1000.0);
    end
  endfunction

  // A burst that no AR asked for
  function automatic void inject_stray(input int beats);
    burst_t entry;
    entry.address    = 32'hDEAD_0000;
    entry.beats      = beats;
    entry.due_ps     = 0;
    entry.fetch      = -1;
    entry.row        = 0;
    entry.first_word = 0;
    entry.epoch      = -1;
    bursts.push_back(entry);
    outstanding++;
  endfunction

  // Next beat to present
  function automatic void present_next();
    burst_t      entry;
    int unsigned address;

    rvalid_q = 0;
    rlast_q  = 0;
    if (bursts.size() == 0) begin
      return;
    end
    entry = bursts[0];
    if (beat_index == 0 && longint'($realtime * 1000.0) < entry.due_ps) begin
      return;
    end
    if (beat_index == 0 && hold_until_ps.exists(entry.fetch)
        && longint'($realtime * 1000.0) < hold_until_ps[entry.fetch]) begin
      return;
    end
    if (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      return;
    end
    address  = entry.address + 16 * beat_index;
    rvalid_q = 1;
    rdata_q  = read_word(address);
    rresp_q  = error_word.exists(address >> 4) ? 2'b10 : 2'b00;
    rlast_q  = (beat_index == entry.beats - 1);
    burst_started = 1;
  endfunction

  // Reset of the fabric port
  always @(negedge rst_n) begin
    epoch++;
    reset_ps = longint'($realtime * 1000.0);
    ar_waiting = 0;
    end_fetch();
    if (reset_alongside) begin
      bursts.delete();
      beat_index    = 0;
      outstanding   = 0;
      burst_started = 0;
      rvalid_q      = 0;
      rlast_q       = 0;
    end
    arready_q    = 0;
    rready_seen  = 0;
    error_beats  = 0;
    stray_beats  = 0;
    reset_cycles = 0;
    #0.001;
    if (checks_enabled && (arvalid || rready)) begin
      fail("arvalid or rready high at the assertion of the reset");
    end
  end

  // Transfers at the rising edge
  always @(posedge clk) begin
    if (!checks_enabled) begin
      rready_seen = 0;
      ar_waiting  = 0;
      if (rvalid && rready && rst_n) begin
        beat_index++;
        if (beat_index == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_index = 0;
          outstanding--;
        end
        rvalid_q = 0;
      end
    end else if (!rst_n) begin
      reset_cycles++;
      release_edges = 0;
      if (arvalid || rready) begin
        fail("arvalid or rready high in reset");
      end
    end else begin
      // Both handshakes stay low until the master is back
      if (release_edges < READY_EDGE) begin
        release_edges++;
        if (release_edges < READY_EDGE && (arvalid || rready)) begin
          fail($sformatf("arvalid %0d rready %0d at edge %0d of the release", arvalid, rready,
                         release_edges));
        end
        if (release_edges == READY_EDGE && !rready) begin
          fail($sformatf("rready low at edge %0d of the release", release_edges));
        end
      end

      if (rready) begin
        rready_seen = 1;
      end else if (rready_seen) begin
        fail("rready fell out of reset");
      end
      if (ar_waiting && !(arvalid && araddr == ar_waiting_address && arlen == ar_waiting_length)) begin
        fail("AR changed before it was taken");
      end
      ar_waiting         = arvalid && !arready;
      ar_waiting_address = araddr;
      ar_waiting_length  = arlen;

      if (rvalid && rready) begin
        record_beat(bursts[0], beat_index, rresp_q != 2'b00);
        beat_index++;
        if (beat_index == bursts[0].beats) begin
          void'(bursts.pop_front());
          beat_index    = 0;
          outstanding--;
          burst_started = 0;
        end
        rvalid_q = 0;
      end
      if (arvalid && arready) begin
        take_ar(araddr, arlen, arsize, arburst, arid);
      end
    end
  end

  // Outputs change half a cycle after the edge
  always @(negedge clk) begin
    if (rst_n) begin
      if (!rvalid_q) begin
        present_next();
      end
      arready_q = (outstanding < max_outstanding) && ($urandom_range(99) < arready_percent);
    end
  end

endmodule
