`timescale 1ns / 1ps

module image_path_tb;

  parameter RING_POINTS = 20;
  parameter DELAY = 8;
  parameter string VECTORS = "build/image/vectors";

  localparam MAX_CYCLES = 200000;
  localparam MAX_BEATS = 100000;
  localparam MAX_RUNS = 20000;
  localparam MAX_ERRORS = 20000;

  reg clk = 1'b0;
  reg rst_n;
  reg scan_en = 1'b0;

  always #4.25 clk = ~clk;

  // STIMULUS AND EXPECTED DATA
  reg [31:0] stimulus [0:MAX_CYCLES - 1];
  reg [95:0] expected_beats [0:MAX_BEATS - 1];
  reg [39:0] expected_runs [0:MAX_RUNS - 1];
  reg [39:0] expected_errors [0:MAX_ERRORS - 1];
  integer cycles;
  integer beat_total;
  integer run_total;
  integer error_total;
  integer line_total;
  integer reset_assert = -1;
  integer reset_release = -1;
  integer stall_start = -1;
  integer stall_cycles = 0;
  integer ignore_from = -1;
  integer ignore_to = -1;

  reg [15:0] pix_in_data = 16'd0;
  reg        pix_in_valid = 1'b0;
  reg        pix_in_line = 1'b0;
  reg        pix_in_frame = 1'b0;
  reg        run_ready = 1'b0;

  // UNITS
  wire [15:0]  in_data;
  wire         in_valid;
  wire [8:0]   in_beat;
  wire         in_line_start;
  wire         in_frame_start;
  wire         seq_end;
  wire         frame_parity;
  wire         err_line_early;
  wire         err_line_gap;
  wire         err_line_long;
  wire         err_line_orphan;
  wire         ev_frame_start;
  wire [3:0]   next_slot;
  wire         out_start;
  wire [3:0]   out_base;
  wire [11:0]  out_slot_mask;
  wire         out_live;
  wire         out_frame_first;
  wire [5:0]   out_radii;
  wire [207:0] window_data;
  wire         window_valid;
  wire         window_first;
  wire         window_pad;
  wire         run_read_enable;
  wire [3:0]   run_read_slot;
  wire [7:0]   run_read_word;
  wire [31:0]  run_read_data;
  wire [363:0] window;
  wire         window_ready;
  wire         window_start;
  wire [15:0]  probe_centre;
  wire [15:0]  probe_width;
  wire [15:0]  probe_spacing;
  wire         probe_valid;
  wire         probe_first;
  wire [15:0]  pix_out_data;
  wire [15:0]  pix_out_width;
  wire [15:0]  pix_out_spacing;
  wire         pix_out_valid;
  wire         pix_out_line;
  wire         pix_out_frame;
  wire         run_valid;
  wire [12:0]  run_start;
  wire [12:0]  run_end;
  wire         run_copper;
  wire         run_row_first;
  wire         run_row_last;
  wire         run_frame_first;
  wire         run_frame_last;
  wire         run_parity;
  wire         run_cut;
  wire         ev_row_cut;
  wire         ev_track_lag;
  wire [8:0]   run_count;
  wire         run_count_valid;

  pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_line     (pix_in_line),
    .pix_in_frame    (pix_in_frame),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .seq_end         (seq_end),
    .frame_parity    (frame_parity),
    .err_line_early  (err_line_early),
    .err_line_gap    (err_line_gap),
    .err_line_long   (err_line_long),
    .err_line_orphan (err_line_orphan),
    .ev_frame_start  (ev_frame_start)
  );

  line_sequencer u_line_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .line_radii      (frame_parity ? {3'd4, 3'd6} : {3'd5, 3'd3}),
    .seq_end         (seq_end),
    .next_slot       (next_slot),
    .out_start       (out_start),
    .out_base        (out_base),
    .out_slot_mask   (out_slot_mask),
    .out_live        (out_live),
    .out_frame_first (out_frame_first),
    .out_radii       (out_radii)
  );

  row_buffer u_row_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .next_slot       (next_slot),
    .out_start       (out_start),
    .out_base        (out_base),
    .out_slot_mask   (out_slot_mask),
    .out_live        (out_live),
    .window_data     (window_data),
    .window_valid    (window_valid),
    .window_first    (window_first),
    .window_pad      (window_pad),
    .run_read_enable (run_read_enable),
    .run_read_slot   (run_read_slot),
    .run_read_word   (run_read_word),
    .run_read_data   (run_read_data)
  );

  probe_window u_probe_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .window_data  (window_data),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_pad   (window_pad),
    .window       (window),
    .window_ready (window_ready),
    .window_start (window_start)
  );

  probe_array #(
    .RING_POINTS (RING_POINTS)
  ) u_probe_array (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .window        (window),
    .window_ready  (window_ready),
    .window_start  (window_start),
    .radius_load   (window_first),
    .centre_radii  (out_radii),
    .probe_centre  (probe_centre),
    .probe_width   (probe_width),
    .probe_spacing (probe_spacing),
    .probe_valid   (probe_valid),
    .probe_first   (probe_first)
  );

  flag_output u_flag_output (
    .clk                (clk),
    .rst_n              (rst_n),
    .probe_centre       (probe_centre),
    .probe_width        (probe_width),
    .probe_spacing      (probe_spacing),
    .probe_valid        (probe_valid),
    .probe_first        (probe_first),
    .centre_frame_first (out_frame_first),
    .pix_out_data       (pix_out_data),
    .pix_out_width      (pix_out_width),
    .pix_out_spacing    (pix_out_spacing),
    .pix_out_valid      (pix_out_valid),
    .pix_out_line       (pix_out_line),
    .pix_out_frame      (pix_out_frame)
  );

  run_extractor u_run_extractor (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .frame_parity    (frame_parity),
    .seq_end         (seq_end),
    .run_read_enable (run_read_enable),
    .run_read_slot   (run_read_slot),
    .run_read_word   (run_read_word),
    .run_read_data   (run_read_data),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_start       (run_start),
    .run_end         (run_end),
    .run_copper      (run_copper),
    .run_row_first   (run_row_first),
    .run_row_last    (run_row_last),
    .run_frame_first (run_frame_first),
    .run_frame_last  (run_frame_last),
    .run_parity      (run_parity),
    .run_cut         (run_cut),
    .run_next_valid  (),
    .run_next_end    (),
    .run_next_ready  (1'b0),
    .ev_row_cut      (ev_row_cut),
    .ev_track_lag    (ev_track_lag),
    .run_count       (run_count),
    .run_count_valid (run_count_valid)
  );

  // RING TABLE
  // The offsets the probe array elaborated, compared with the model's table by image_ref.py
  genvar ring_radius;
  genvar ring_pair;
  generate
    for (ring_radius = 0; ring_radius < 4; ring_radius = ring_radius + 1) begin : g_ring_radius
      for (ring_pair = 0; ring_pair < RING_POINTS / 2; ring_pair = ring_pair + 1) begin : g_ring_pair
        initial begin
          $display("RING %0d %0d %0d %0d %0d %0d", ring_radius + 3, ring_pair,
                   u_probe_array.g_radius[ring_radius].g_pair[ring_pair].COLUMN_A - 6,
                   u_probe_array.g_radius[ring_radius].g_pair[ring_pair].ROW_A - 6,
                   u_probe_array.g_radius[ring_radius].g_pair[ring_pair].COLUMN_B - 6,
                   u_probe_array.g_radius[ring_radius].g_pair[ring_pair].ROW_B - 6);
        end
      end
    end
  endgenerate

  // CHECKS
  integer cycle;
  integer beat_index = 0;
  integer run_index = 0;
  integer error_index = 0;
  integer beat_misses = 0;
  integer run_misses = 0;
  integer error_misses = 0;
  integer flag_beats = 0;
  integer cut_rows = 0;
  integer lag_rows = 0;
  integer busy_lags = 0;
  integer unknown_cycles = 0;
  integer queued_lags = 0;
  reg [31:0] lfsr = 32'h1;
  reg [12:0] tile_start = 13'd0;
  reg        tile_copper = 1'b0;
  integer tiled_rows = 0;
  reg     paced = 1'b0;
  reg [63:0] got_word;
  reg [39:0] got_run;

  task automatic check_error(input integer code);
    if (error_index < error_total && expected_errors[error_index][39:8] + 1 == cycle
        && expected_errors[error_index][7:0] == code) begin
      error_index = error_index + 1;
    end else begin
      error_misses = error_misses + 1;
      if (error_misses <= 10) begin
        $display("ERROR cycle %0d: line error %0d not expected (next %0d at %0d)", cycle, code,
                 expected_errors[error_index][7:0], expected_errors[error_index][39:8] + 1);
      end
    end
  endtask

  always @(posedge clk) begin
    // A four-state simulator sees any unknown control output here
    if ((^{pix_out_valid, pix_out_line, pix_out_frame, pix_out_data, pix_out_width, pix_out_spacing,
           run_valid, err_line_early, err_line_gap, err_line_long, err_line_orphan, ev_frame_start,
           ev_row_cut, ev_track_lag, run_count_valid}) === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
      if (unknown_cycles <= 10) $display("ERROR cycle %0d: unknown control output", cycle);
    end

    if (rst_n) begin
      // An output line cut by a core reset is not checked
      if (cycle < ignore_from || cycle > ignore_to) begin
        if (pix_out_valid) begin
          got_word = {14'd0, pix_out_frame, pix_out_line, pix_out_spacing, pix_out_width, pix_out_data};
          if (pix_out_width != 16'd0 || pix_out_spacing != 16'd0) begin
            flag_beats = flag_beats + 1;
          end
          if (beat_index >= beat_total) begin
            beat_misses = beat_misses + 1;
            if (beat_misses <= 10) $display("ERROR cycle %0d: output beat past the expected ones", cycle);
          end else if (expected_beats[beat_index][95:64] + DELAY != cycle
                       || expected_beats[beat_index][63:0] != got_word) begin
            beat_misses = beat_misses + 1;
            if (beat_misses <= 10) begin
              $display("ERROR cycle %0d: beat %0d expected at %0d word %016x, got %016x", cycle, beat_index,
                       expected_beats[beat_index][95:64] + DELAY, expected_beats[beat_index][63:0], got_word);
            end
          end
          beat_index = beat_index + 1;
        end else if (beat_index < beat_total && expected_beats[beat_index][95:64] + DELAY == cycle) begin
          beat_misses = beat_misses + 1;
          if (beat_misses <= 10) $display("ERROR cycle %0d: beat %0d missing", cycle, beat_index);
          beat_index = beat_index + 1;
        end
      end

      if (run_valid && run_ready && stall_cycles != 0) begin
        // Rows cut for lag depend on the stall, so only the run tiling is checked
        if (run_start != tile_start || run_end < run_start || run_row_first != (run_start == 13'd0)
            || run_row_last != (run_end == 13'd8191) || (!run_row_first && run_copper == tile_copper)) begin
          run_misses = run_misses + 1;
          if (run_misses <= 10) $display("ERROR cycle %0d: run %0d..%0d breaks the row tiling", cycle, run_start, run_end);
        end
        tile_start = run_row_last ? 13'd0 : run_end + 13'd1;
        tile_copper = run_copper;
        if (run_row_last) tiled_rows = tiled_rows + 1;
        run_index = run_index + 1;
      end else if (run_valid && run_ready && cycle >= reset_release) begin
        got_run = {7'd0, run_cut, run_parity, run_frame_last, run_frame_first, run_row_last, run_row_first,
                   run_copper, run_end, run_start};
        if (run_index >= run_total || expected_runs[run_index] != got_run) begin
          run_misses = run_misses + 1;
          if (run_misses <= 10) begin
            $display("ERROR cycle %0d: run %0d expected %010x, got %010x", cycle, run_index,
                     expected_runs[run_index], got_run);
          end
        end
        run_index = run_index + 1;
      end

      if (err_line_early) check_error(1);
      if (err_line_gap) check_error(2);
      if (err_line_long) check_error(3);
      if (err_line_orphan) check_error(4);
      if (ev_row_cut) cut_rows = cut_rows + 1;
      if (ev_track_lag) lag_rows = lag_rows + 1;
      if (u_run_extractor.lag_busy) busy_lags = busy_lags + 1;
      if (|u_run_extractor.lag_queued) queued_lags = queued_lags + 1;
    end
  end

  // DRIVE
  initial begin
    integer file;
    integer status;
    string name;
    integer value;
    integer passed;
    string path;

    // A falling edge at time zero applies the asynchronous resets at once
    rst_n = 1'b0;
    path = VECTORS;
    paced = $test$plusargs("paced");
    if ($value$plusargs("vectors=%s", path)) begin
      $display("vectors from %s", path);
    end

    file = $fopen({path, "/counts.txt"}, "r");
    while (!$feof(file)) begin
      status = $fscanf(file, "%s %d\n", name, value);
      if (name == "cycles") cycles = value;
      if (name == "beats") beat_total = value;
      if (name == "runs") run_total = value;
      if (name == "errors") error_total = value;
      if (name == "lines") line_total = value;
      if (name == "reset_assert") reset_assert = value;
      if (name == "reset_release") reset_release = value;
      if (name == "stall_start") stall_start = value;
      if (name == "stall_cycles") stall_cycles = value;
      if (name == "ignore_from") ignore_from = value;
      if (name == "ignore_to") ignore_to = value;
    end
    $fclose(file);
    $readmemh({path, "/stimulus.hex"}, stimulus);
    $readmemh({path, "/expected_beats.hex"}, expected_beats);
    $readmemh({path, "/expected_runs.hex"}, expected_runs);
    if (error_total > 0) $readmemh({path, "/expected_errors.hex"}, expected_errors);

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // Stimulus word k is on the pins in cycle k, which ends at the k-th edge after release
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      pix_in_data <= stimulus[cycle][15:0];
      pix_in_valid <= stimulus[cycle][16];
      pix_in_line <= stimulus[cycle][17];
      pix_in_frame <= stimulus[cycle][18];
      lfsr <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
      // Random ready, or +paced: one run every two cycles as the tracker takes them
      run_ready <= (paced ? cycle[0] : (lfsr[0] | lfsr[3])) && !(cycle >= stall_start && cycle < stall_start + stall_cycles);
      if (cycle == reset_assert) rst_n <= 1'b0;
      if (cycle == reset_release) rst_n <= 1'b1;
      @(posedge clk);
      #1;
    end

    $display("FIGURE output_beats %0d of %0d, beats with flags %0d", beat_index, beat_total, flag_beats);
    $display("FIGURE runs %0d of %0d, rows cut %0d, lag events %0d", run_index, run_total, cut_rows, lag_rows);
    $display("FIGURE line_errors %0d of %0d", error_index, error_total);
    if (beat_index != beat_total) beat_misses = beat_misses + 1;
    if (stall_cycles != 0) begin
      $display("FIGURE tiled_rows %0d, lag of a row being read %0d, of a queued row %0d", tiled_rows, busy_lags,
               queued_lags);
      if (tiled_rows != line_total || lag_rows == 0) run_misses = run_misses + 1;
    end else if (run_index != run_total) begin
      run_misses = run_misses + 1;
    end
    if (error_index != error_total) error_misses = error_misses + 1;
    passed = 0;
    if (beat_misses == 0) passed = passed + 1;
    if (run_misses == 0) passed = passed + 1;
    if (error_misses == 0) passed = passed + 1;
    if (unknown_cycles != 0) error_misses = error_misses + 1;
    $display("misses: beats %0d, runs %0d, line errors %0d, unknown cycles %0d", beat_misses, run_misses,
             error_misses, unknown_cycles);
    $display("%0d passed, %0d failed", passed, 3 - passed);
    $finish;
  end

endmodule
