`timescale 1ns / 1ps

module stream_tb;

  // LINE LENGTH
  // The budget of every row in cycles, set on the command line for another clock
`ifndef LINE_CYCLES
  `define LINE_CYCLES 560
`endif

  localparam ROW_BUDGET = `LINE_CYCLES;
  localparam LINE_PERIOD = `LINE_CYCLES;
  localparam WIDTH = 8192;
  localparam CASE_TOTAL = 10;
  localparam MAX_ROWS = 65536;
  localparam MAX_IMAGE_ROWS = 6200;

  // BOUNDS OF THE DESIGN NOTE, TABLE PER-ROW BOUNDS
  // Each can be lowered on the command line to see its check fire.
`ifndef FIND_DEPTH_BOUND
  `define FIND_DEPTH_BOUND 278
`endif
`ifndef ROW_CHASE_PER_ENTRY
  `define ROW_CHASE_PER_ENTRY 278
`endif
`ifndef LABEL_WAIT_BOUND
  `define LABEL_WAIT_BOUND 3824
`endif
`ifndef LABEL_WAIT_FIRST_BOUND
  `define LABEL_WAIT_FIRST_BOUND 6624
`endif

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg scan_en = 1'b0;

  always #4.25 clk = ~clk;

  reg [15:0] pix_in_data = 16'd0;
  reg        pix_in_valid = 1'b0;
  reg        pix_in_line = 1'b0;
  reg        pix_in_frame = 1'b0;

  // UNITS
  wire [15:0]  in_data;
  wire         in_valid;
  wire [8:0]   in_beat;
  wire         in_line_start;
  wire         in_frame_start;
  wire         seq_end;
  wire         frame_parity;
  wire [3:0]   next_slot;
  wire         out_start;
  wire [3:0]   out_base;
  wire [11:0]  out_slot_mask;
  wire         out_live;
  wire         run_read_enable;
  wire [3:0]   run_read_slot;
  wire [7:0]   run_read_word;
  wire [31:0]  run_read_data;
  wire         run_valid;
  wire         run_ready;
  wire [12:0]  run_start;
  wire [12:0]  run_end;
  wire         run_copper;
  wire         run_row_first;
  wire         run_row_last;
  wire         run_frame_first;
  wire         run_frame_last;
  wire         run_parity;
  wire         run_cut;
  wire         run_next_valid;
  wire [12:0]  run_next_end;
  wire         run_next_ready;
  wire         ev_row_cut;
  wire         ev_track_lag;
  wire [8:0]   extract_count;
  wire         extract_count_valid;
  wire         comp_valid;
  wire         frame_done;
  wire [8:0]   run_count;
  wire         run_count_valid;
  wire         line_early;
  wire         line_orphan;

  pixel_input u_pixel_input (
    .clk (clk), .rst_n (rst_n),
    .pix_in_data (pix_in_data), .pix_in_valid (pix_in_valid),
    .pix_in_line (pix_in_line), .pix_in_frame (pix_in_frame),
    .in_data (in_data), .in_valid (in_valid), .in_beat (in_beat),
    .in_line_start (in_line_start), .in_frame_start (in_frame_start),
    .seq_end (seq_end), .frame_parity (frame_parity),
    .err_line_early (line_early), .err_line_gap (), .err_line_long (), .err_line_orphan (line_orphan),
    .ev_frame_start ()
  );

  line_sequencer u_line_sequencer (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_line_start (in_line_start), .in_frame_start (in_frame_start),
    .line_radii (6'o36), .seq_end (seq_end),
    .next_slot (next_slot), .out_start (out_start), .out_base (out_base),
    .out_slot_mask (out_slot_mask), .out_live (out_live),
    .out_frame_first (), .out_radii ()
  );

  row_buffer u_row_buffer (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_data (in_data), .in_valid (in_valid), .in_beat (in_beat),
    .next_slot (next_slot), .out_start (out_start), .out_base (out_base),
    .out_slot_mask (out_slot_mask), .out_live (out_live),
    .window_data (), .window_valid (), .window_first (), .window_pad (),
    .run_read_enable (run_read_enable), .run_read_slot (run_read_slot),
    .run_read_word (run_read_word), .run_read_data (run_read_data)
  );

  run_extractor u_extractor (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .in_data (in_data), .in_valid (in_valid), .in_beat (in_beat),
    .in_line_start (in_line_start), .in_frame_start (in_frame_start),
    .frame_parity (frame_parity), .seq_end (seq_end),
    .run_read_enable (run_read_enable), .run_read_slot (run_read_slot),
    .run_read_word (run_read_word), .run_read_data (run_read_data),
    .run_valid (run_valid), .run_ready (run_ready),
    .run_start (run_start), .run_end (run_end), .run_copper (run_copper),
    .run_row_first (run_row_first), .run_row_last (run_row_last),
    .run_frame_first (run_frame_first), .run_frame_last (run_frame_last),
    .run_parity (run_parity), .run_cut (run_cut),
    .run_next_valid (run_next_valid), .run_next_end (run_next_end), .run_next_ready (run_next_ready),
    .ev_row_cut (ev_row_cut), .ev_track_lag (ev_track_lag),
    .run_count (extract_count), .run_count_valid (extract_count_valid)
  );

  connectivity_tracker u_tracker (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en),
    .run_valid (run_valid), .run_ready (run_ready),
    .run_start (run_start), .run_end (run_end), .run_copper (run_copper),
    .run_row_last (run_row_last), .run_row_first (run_row_first),
    .run_frame_first (run_frame_first), .run_frame_last (run_frame_last),
    .run_parity (run_parity), .run_cut (run_cut),
    .run_next_valid (run_next_valid), .run_next_ready (run_next_ready), .run_next_end (run_next_end),
    .comp_valid (comp_valid), .comp_copper (), .comp_border (), .comp_area (),
    .comp_xmin (), .comp_xmax (), .comp_ymin (), .comp_ymax (), .comp_terminals (),
    .comp_parity (), .frame_done (frame_done), .frame_done_parity (),
    .ev_frame_done (), .run_count (run_count), .run_count_valid (run_count_valid)
  );

  // ROW PATTERNS
  // Left: one-pixel runs 0-278, bare 279-8191. Right: copper 0-7912, one-pixel
  // runs 7913-8191. Narrow right: copper 0-278, one-pixel runs 279-556, bare 557-8191.
  typedef bit [WIDTH - 1:0] row_t;

  function automatic row_t left_row();
    row_t row = '0;
    for (int x = 0; x < 279; x += 2) row[x] = 1'b1;
    return row;
  endfunction

  function automatic row_t right_row();
    row_t row = '0;
    for (int x = 0; x <= 7912; x++) row[x] = 1'b1;
    for (int x = 7914; x < WIDTH; x += 2) row[x] = 1'b1;
    return row;
  endfunction

  function automatic row_t narrow_right_row();
    row_t row = '0;
    for (int x = 0; x <= 278; x++) row[x] = 1'b1;
    for (int x = 280; x <= 556; x += 2) row[x] = 1'b1;
    return row;
  endfunction

  // 231 runs of 32 pixels, then 16 words of runs of 11, 11 and 10, then bare 7904-8191
  function automatic row_t packed_row();
    row_t row = '0;
    int x = 0;
    int run = 0;
    for (int k = 0; k < 231; k++) begin
      for (int i = 0; i < 32; i++) row[x + i] = (run % 2 == 0);
      x += 32;
      run++;
    end
    for (int k = 0; k < 48; k++) begin
      int length = (k % 3 == 2) ? 10 : 11;
      for (int i = 0; i < length; i++) row[x + i] = (run % 2 == 0);
      x += length;
      run++;
    end
    return row;
  endfunction

  // Changes in word 0 of every 512-pixel group, 279 runs in 0-7903, then 7904-8191
  function automatic row_t sparse_row();
    row_t row = '0;
    bit colour = 1'b1;
    for (int x = 0; x < WIDTH; x++) begin
      int group = x / 512;
      int offset = x % 512;
      int changes = (group < 2) ? 20 : 17;
      if (x == 7904 || (offset >= 1 && offset <= changes)) colour = ~colour;
      row[x] = colour;
    end
    return row;
  endfunction

  // Colour changes only in the last beat, at a group's first pixel or at a group edge
  function automatic row_t edge_row(input int y);
    row_t row = '0;
    case (y % 4)
      0: row[8190] = 1'b1;
      1: row[7 * 512] = 1'b1;
      2: for (int x = 512; x < WIDTH; x++) row[x] = 1'b1;
      default: for (int x = 8176; x < WIDTH; x++) row[x] = 1'b1;
    endcase
    return row;
  endfunction

  // One colour change at 512g-1|512g for g = 1 to 15, then one at the beat
  // boundary 1039|1040 inside group 2, then a bare pixel at 511. The colours
  // swap every 17 rows.
  function automatic row_t change_row(input int y);
    row_t row = '1;
    int k = y % 17;
    if (k < 15) begin
      for (int x = 512 * (k + 1); x < WIDTH; x++) row[x] = 1'b0;
    end else if (k == 15) begin
      for (int x = 1040; x < WIDTH; x++) row[x] = 1'b0;
    end else begin
      row[511] = 1'b0;
    end
    if ((y / 17) % 2 == 1) row = ~row;
    return row;
  endfunction

  // Bare at 4k, copper 4k+1 to 4k+3, copper to the end
  function automatic row_t islands_row();
    row_t row = '1;
    for (int k = 0; k < 140; k++) row[4 * k] = 1'b0;
    return row;
  endfunction

  // Copper 4k-1 to 4k+1, bare 4k+2, 279 runs
  function automatic row_t bridges_row();
    row_t row = '1;
    for (int k = 0; k < 139; k++) row[4 * k + 2] = 1'b0;
    return row;
  endfunction

  function automatic row_t random_row(input int span);
    row_t row = '0;
    bit [WIDTH - 1:0] cut = '0;
    int placed = 0;
    bit colour = $urandom_range(0, 1);
    while (placed < 279) begin
      int x = $urandom_range(1, span - 1);
      if (!cut[x]) begin
        cut[x] = 1'b1;
        placed++;
      end
    end
    for (int x = 0; x < WIDTH; x++) begin
      if (x < span && cut[x]) colour = ~colour;
      row[x] = colour;
    end
    return row;
  endfunction

  string case_names [CASE_TOTAL] = '{"zigzag", "zigzag_narrow", "rrl", "finding2", "finding3",
                                     "random", "random_narrow", "sparse", "edges",
                                     "changes"};

  // Kind of row y of a case, and its pixels
  function automatic string kind_of(input int case_index, input int y);
    if (y == 0) return "first";
    case (case_index)
      0, 1: return (y % 2 == 1) ? "wide_first" : "wide_last";
      2: return (y % 3 == 2) ? "rrl" : ((y % 3 == 0) ? "wide_first" : "same");
      3: return (y % 2 == 1) ? "packed" : "packed_above";
      4: return (y % 3 == 2) ? "bridges" : ((y % 3 == 1) ? "islands" : "bare");
      5: return "random";
      6: return "random_narrow";
      7: return (y % 2 == 1) ? "sparse" : "sparse_above";
      8: return "edges";
      default: return "changes";
    endcase
  endfunction

  function automatic row_t row_of(input int case_index, input int y);
    case (case_index)
      0: return (y % 2 == 0) ? left_row() : right_row();
      1: return (y % 2 == 0) ? left_row() : narrow_right_row();
      2: return (y % 3 == 2) ? left_row() : right_row();
      3: return (y % 2 == 0) ? right_row() : packed_row();
      4: return (y % 3 == 0) ? row_t'(0) : ((y % 3 == 1) ? islands_row() : bridges_row());
      5: return random_row(WIDTH);
      6: return random_row(700);
      7: return (y % 2 == 0) ? right_row() : sparse_row();
      8: return edge_row(y);
      default: return change_row(y);
    endcase
  endfunction

  // FILE CASES
  // Rows written by tracker_ref.py --stream: per case NAME.hex, one row a
  // line with column 0 in the lowest bit, and NAME.flags, with the first row
  // of a frame in bit 0 and the row's kind in bits 7:1.
  string    folder = "";
  string    file_names [$];
  int       file_rows [string];
  string    file_kind [string];
  row_t     image [0:MAX_IMAGE_ROWS - 1];
  bit [7:0] image_flags [0:MAX_IMAGE_ROWS - 1];

  task automatic read_file_cases();
    int handle;
    string line;
    if (!$value$plusargs("vectors=%s", folder)) return;
    handle = $fopen({folder, "/stream_cases.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL no %s/stream_cases.txt", folder);
      return;
    end
    while ($fgets(line, handle)) begin
      string words [$];
      string word = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\n") begin
          if (word.len() > 0) words.push_back(word);
          word = "";
        end else begin
          word = {word, string'(line[i])};
        end
      end
      if (word.len() > 0) words.push_back(word);
      if (words.size() < 3) continue;
      file_names.push_back(words[0]);
      file_rows[words[0]] = words[1].atoi();
      for (int k = 2; k < words.size(); k++) file_kind[$sformatf("%s %0d", words[0], k - 2)] = words[k];
    end
    $fclose(handle);
  endtask

  // ROW TIMING
  // A row's time runs from the later of the previous row's finish and the
  // extractor's start of the row to the tracker's finish of the row, so the
  // first row of a frame also carries the closing pass of the frame before.
  integer cycle = 0;
  integer extract_start [0:MAX_ROWS - 1];
  integer extract_rows = 0;
  integer mark_cycle [0:MAX_ROWS - 1];
  integer mark_rows = 0;
  integer finish_rows = 0;
  integer frames_finished = 0;
  integer previous_finish = 0;
  integer row_cycles [0:MAX_ROWS - 1];
  integer row_finish [0:MAX_ROWS - 1];
  integer row_backlog [0:MAX_ROWS - 1];
  integer row_runs [0:MAX_ROWS - 1];
  integer row_ops [0:MAX_ROWS - 1];
  bit     row_frame_first [0:MAX_ROWS - 1];
  string  row_kind [0:MAX_ROWS - 1];
  integer track_lags = 0;
  integer row_cuts = 0;
  integer first_lag_row = -1;
  integer starved = 0;
  integer held = 0;
  integer ops = 0;
  integer chases = 0;
  integer label_waits = 0;
  integer row_chases [0:MAX_ROWS - 1];
  integer row_label_waits [0:MAX_ROWS - 1];
  integer row_starved [0:MAX_ROWS - 1];
  integer row_held [0:MAX_ROWS - 1];
  integer row_deepest [0:MAX_ROWS - 1];
  bit     verbose;

  // PROBES
  // Chase steps and label waits are read inside the tracker, as in the
  // tracker bench. A change of these names in the RTL is made here alone.
  wire probe_op = u_tracker.op_valid && u_tracker.op_ready;
  wire probe_chase_step = u_tracker.u_resolver.chase_go;
  wire probe_find_enter = u_tracker.u_resolver.stage1_advance;
  wire probe_find_done = u_tracker.u_resolver.resolve && u_tracker.u_resolver.stage2_find;
  wire probe_label_wait = u_tracker.op_valid && !u_tracker.op_ready && u_tracker.u_resolver.queue_room &&
                          u_tracker.u_resolver.request_room && !u_tracker.u_resolver.label_room;
  wire probe_busy = (u_tracker.state == 2'd2) || (u_tracker.state == 2'd3);
  wire probe_row = u_tracker.state == 2'd2;

  // PER-ROW BOUNDS
  // Chase steps of a row are bounded by the find depth times the entries of
  // the row above, and the closing pass by the same of the frame's last row.
  string  case_label = "";
  integer case_base = 0;
  integer find_steps = 0;
  integer deepest = 0;
  integer bound_failures = 0;
  integer bound_checks = 0;
  integer above_runs = 0;
  integer pass_chases = 0;
  integer pass_deepest = 0;

  task automatic bound_fail(input string text);
    bound_failures++;
    if (bound_failures <= 40) $display("FAIL %s", text);
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (u_extractor.start_row) begin
      extract_start[extract_rows] = cycle;
      extract_rows = extract_rows + 1;
    end
    if (in_line_start) begin
      mark_cycle[mark_rows] = cycle;
      mark_rows = mark_rows + 1;
    end
    if (probe_row) begin
      if (run_ready && !run_valid) starved = starved + 1;
      if (run_valid && !run_ready) held = held + 1;
      if (probe_op) ops = ops + 1;
      if (probe_label_wait) label_waits = label_waits + 1;
    end
    if (probe_busy && probe_chase_step) chases = chases + 1;

    // find depth
    if (probe_find_done) begin
      if (find_steps > deepest) deepest = find_steps;
      if (find_steps > `FIND_DEPTH_BOUND) begin
        bound_fail($sformatf("row %0d: find of %0d steps, above the bound of %0d in case %s", finish_rows - case_base,
                             find_steps, `FIND_DEPTH_BOUND, case_label));
      end
    end
    if (probe_find_enter) begin
      find_steps = 0;
    end else if (probe_chase_step) begin
      find_steps = find_steps + 1;
    end

    if (ev_track_lag) begin
      track_lags = track_lags + 1;
      if (first_lag_row < 0) first_lag_row = finish_rows;
    end
    if (ev_row_cut) row_cuts = row_cuts + 1;
    if (run_count_valid) begin
      int wait_bound;
      row_cycles[finish_rows] = cycle - ((extract_start[finish_rows] > previous_finish) ? extract_start[finish_rows]
                                                                                    : previous_finish);
      row_backlog[finish_rows] = cycle - mark_cycle[finish_rows] - LINE_PERIOD;
      row_finish[finish_rows] = cycle;
      row_runs[finish_rows] = run_count;
      row_ops[finish_rows] = ops;
      row_starved[finish_rows] = starved;
      row_chases[finish_rows] = chases;
      row_label_waits[finish_rows] = label_waits;
      row_deepest[finish_rows] = deepest;
      if (row_frame_first[finish_rows]) above_runs = 0;
      bound_checks += 2;
      if (chases > `ROW_CHASE_PER_ENTRY * above_runs) begin
        bound_fail($sformatf("row %0d: %0d chase steps, above %0d for %0d runs above in case %s", finish_rows - case_base,
                             chases, `ROW_CHASE_PER_ENTRY * above_runs, above_runs, case_label));
      end
      wait_bound = row_frame_first[finish_rows] ? `LABEL_WAIT_FIRST_BOUND : `LABEL_WAIT_BOUND;
      if (label_waits > wait_bound) begin
        bound_fail($sformatf("row %0d: %0d label-wait cycles, above the bound of %0d in case %s", finish_rows - case_base,
                             label_waits, wait_bound, case_label));
      end
      above_runs = run_count;
      chases = 0;
      label_waits = 0;
      ops = 0;
      deepest = 0;
      row_held[finish_rows] = held;
      starved = 0;
      held = 0;
      previous_finish = cycle;
      finish_rows = finish_rows + 1;
    end
    if (frame_done) begin
      bound_checks++;
      if (chases > `ROW_CHASE_PER_ENTRY * above_runs) begin
        bound_fail($sformatf("closing pass after row %0d: %0d chase steps, above %0d for %0d runs in case %s",
                             finish_rows - 1 - case_base, chases, `ROW_CHASE_PER_ENTRY * above_runs, above_runs, case_label));
      end
      if (chases > pass_chases) pass_chases = chases;
      if (deepest > pass_deepest) pass_deepest = deepest;
      chases = 0;
      deepest = 0;
      above_runs = 0;
      frames_finished = frames_finished + 1;
    end
  end

  // RUN CHECK
  // Every run that the tracker takes on either lane must match the pixels of its row.
  row_t   sent [0:15];
  integer sent_rows = 0;
  integer stream_row = 0;
  integer run_errors = 0;

  always @(posedge clk) begin
    if (run_valid && run_ready) begin
      bit bad;
      row_t row;
      int last;
      bad = 1'b0;
      row = sent[stream_row % 16];
      last = (run_row_last && run_cut) ? run_start : run_end;
      for (int x = run_start; x <= last; x++) begin
        if (row[x] != run_copper) bad = 1'b1;
      end
      if (!run_row_last && row[run_end + 1] == run_copper) bad = 1'b1;
      if (bad) begin
        run_errors = run_errors + 1;
        if (run_errors < 10) begin
          $display("FAIL run %0d-%0d copper %0d does not match row %0d", run_start, run_end, run_copper, stream_row);
        end
      end
      if (run_next_valid && run_next_ready) begin
        int start;
        row_t next_row;
        bit colour;
        start = run_row_last ? 0 : run_end + 1;
        next_row = run_row_last ? sent[(stream_row + 1) % 16] : row;
        colour = next_row[start];
        bad = run_row_last ? 1'b0 : (colour == run_copper);
        for (int x = start; x <= run_next_end; x++) begin
          if (next_row[x] != colour) bad = 1'b1;
        end
        if (run_next_end != WIDTH - 1 && next_row[run_next_end + 1] == colour) bad = 1'b1;
        if (bad) begin
          run_errors = run_errors + 1;
          if (run_errors < 10) begin
            $display("FAIL lane 1 run %0d-%0d does not match row %0d", start, run_next_end, stream_row);
          end
        end
      end
      if (run_row_last) stream_row = stream_row + 1;
    end
  end

  // LINE ACCEPTANCE
  // The pixel input ends a sequence when no line starts exactly one line
  // period after the last, so a bench line longer than the RTL's is ignored.
  integer ignored_lines = 0;

  always @(posedge clk) begin
    if (line_early || line_orphan) begin
      ignored_lines = ignored_lines + 1;
      if (ignored_lines <= 10) begin
        $display("FAIL line %0d ignored by the pixel input as %0s", sent_rows - 1, line_early ? "early" : "orphan");
      end
    end
  end

  // CYCLE TRACE
  integer trace_row = -1;
  initial if (!$value$plusargs("trace=%d", trace_row)) trace_row = -1;

  always @(posedge clk) begin
    if (trace_row >= 0 && (finish_rows == trace_row || finish_rows == trace_row + 1)) begin
      $display("%0d row %0d state %0d busy %0d run %0d%0d op %0d%0d empty %0d stats %0d closures %0d list %0d",
               cycle, finish_rows, u_tracker.state, u_tracker.sequencer_busy, run_valid, run_ready, u_tracker.op_valid,
               u_tracker.op_ready, u_tracker.pipeline_empty, u_tracker.statistics_idle, u_tracker.closures_pending,
               u_tracker.list_read_enable);
    end
  end

  // STIMULUS
  task automatic send_line(input row_t row, input bit first, input string kind);
    row_frame_first[sent_rows] = first;
    row_kind[sent_rows] = kind;
    sent[sent_rows % 16] = row;
    sent_rows = sent_rows + 1;
    for (int beat = 0; beat < 512; beat++) begin
      pix_in_valid <= 1'b1;
      pix_in_line <= (beat == 0);
      pix_in_frame <= (beat == 0) && first;
      pix_in_data <= row[16 * beat +: 16];
      @(posedge clk);
    end
    pix_in_valid <= 1'b0;
    pix_in_line <= 1'b0;
    pix_in_frame <= 1'b0;
    repeat (LINE_PERIOD - 512) @(posedge clk);
  endtask

  integer failures = 0;
  integer checks = 0;

  // A case is one frame of an inline pattern, or the frames of a file case.
  task automatic run_case(input string name, input int case_index, input int rows);
    int base = finish_rows;
    int frames_before = frames_finished;
    int frame_count = 0;
    int worst = 0;
    int worst_row = -1;
    int worst_backlog = 0;
    int lag_before = track_lags;
    int survived;
    int pace_from;
    int cut_before = row_cuts;
    int bound_before = bound_failures;
    string kinds [$];
    int kind_worst [string];
    int kind_sum [string];
    int kind_rows [string];
    int kind_starved [string];
    int kind_held [string];
    int kind_chases [string];
    int kind_labels [string];
    int kind_ops [string];
    int kind_deepest [string];

    case_label = name;
    case_base = base;
    first_lag_row = -1;
    pass_chases = 0;
    pass_deepest = 0;
    if (case_index < 0) begin
      $readmemh({folder, "/", name, ".hex"}, image);
      $readmemh({folder, "/", name, ".flags"}, image_flags);
      rows = file_rows[name];
      for (int y = 0; y < rows; y++) begin
        bit first = image_flags[y][0];
        if (first) frame_count++;
        send_line(image[y], first, file_kind[$sformatf("%s %0d", name, image_flags[y][7:1])]);
      end
    end else begin
      frame_count = 1;
      for (int y = 0; y < rows; y++) begin
        send_line(row_of(case_index, y), y == 0, kind_of(case_index, y));
      end
    end
    wait (frames_finished >= frames_before + frame_count);
    repeat (1200) @(posedge clk);

    survived = (first_lag_row < 0) ? rows : first_lag_row - base;
    for (int y = 0; y < survived; y++) begin
      string kind = row_kind[base + y];
      int value = row_cycles[base + y];
      if (!kind_rows.exists(kind)) begin
        kinds.push_back(kind);
        kind_worst[kind] = 0;
        kind_sum[kind] = 0;
        kind_rows[kind] = 0;
        kind_starved[kind] = 0;
        kind_held[kind] = 0;
        kind_chases[kind] = 0;
        kind_labels[kind] = 0;
        kind_ops[kind] = 0;
        kind_deepest[kind] = 0;
      end
      if (row_chases[base + y] > kind_chases[kind]) kind_chases[kind] = row_chases[base + y];
      if (row_label_waits[base + y] > kind_labels[kind]) kind_labels[kind] = row_label_waits[base + y];
      if (row_ops[base + y] > kind_ops[kind]) kind_ops[kind] = row_ops[base + y];
      if (row_deepest[base + y] > kind_deepest[kind]) kind_deepest[kind] = row_deepest[base + y];
      if (value > kind_worst[kind]) begin
        kind_worst[kind] = value;
        kind_starved[kind] = row_starved[base + y];
        kind_held[kind] = row_held[base + y];
      end
      kind_sum[kind] += value;
      kind_rows[kind] += 1;
      if (row_backlog[base + y] > worst_backlog) worst_backlog = row_backlog[base + y];
      if (verbose) begin
        $display("ROW %s %s %0d cycles %0d backlog %0d starved %0d held %0d ops %0d chases %0d", name, kind, y,
                 value, row_backlog[base + y], row_starved[base + y], row_held[base + y], row_ops[base + y],
                 row_chases[base + y]);
      end
      if (y > 0) begin
        checks++;
        if (value > ROW_BUDGET) begin
          failures++;
          if (value > worst) begin
            worst = value;
            worst_row = y;
          end
        end
      end
    end

    foreach (kinds[i]) begin
      string kind = kinds[i];
      $display("WORST case=%s kind=%s rows=%0d max=%0d mean=%0d starved=%0d held=%0d chases=%0d label_waits=%0d ops=%0d deepest=%0d",
               name, kind, kind_rows[kind], kind_worst[kind], kind_sum[kind] / kind_rows[kind],
               kind_starved[kind], kind_held[kind], kind_chases[kind], kind_labels[kind], kind_ops[kind],
               kind_deepest[kind]);
    end
    // Sustained pace over the rows before the first lag, from row 6 on
    pace_from = (survived > 12) ? 6 : 1;
    $display("BACKLOG case=%s rows=%0d frames=%0d survived=%0d pace=%0.1f max=%0d track_lag=%0d row_cut=%0d pass_chases=%0d pass_deepest=%0d bound_fails=%0d",
             name, rows, frame_count, survived,
             (survived - 1 > pace_from) ? real'(row_finish[base + survived - 1] - row_finish[base + pace_from]) / (survived - 1 - pace_from) : 0.0,
             worst_backlog, track_lags - lag_before, row_cuts - cut_before, pass_chases, pass_deepest,
             bound_failures - bound_before);
    if (worst_row >= 0) begin
      $display("FAIL row %0d: %0d cycles for %0d runs in case %s", worst_row, worst, row_runs[base + worst_row], name);
    end
    checks++;
    if (track_lags != lag_before) begin
      failures++;
      $display("FAIL track lag in case %s after %0d rows", name, first_lag_row - base);
    end
  endtask

  // CASES
  initial begin
    int rows;
    int ran = 0;
    string chosen;
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("rows=%d", rows)) rows = 24;
    if (!$value$plusargs("case=%s", chosen)) chosen = "all";
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    wait (u_tracker.state == 2'd1);
    repeat (8) @(posedge clk);

    read_file_cases();
    for (int c = 0; c < CASE_TOTAL; c++) begin
      if (chosen == "all" || chosen == case_names[c]) begin
        run_case(case_names[c], c, rows);
        ran++;
      end
    end
    foreach (file_names[f]) begin
      if (chosen == "all" || chosen == file_names[f]) begin
        run_case(file_names[f], -1, 0);
        ran++;
      end
    end
    checks++;
    if (ran == 0) begin
      failures++;
      $display("FAIL no case named %s", chosen);
    end
    checks++;
    if (run_errors != 0) begin
      failures++;
      $display("FAIL %0d runs do not match their rows", run_errors);
    end
    checks++;
    if (ignored_lines != 0) begin
      failures++;
      $display("FAIL %0d of %0d lines ignored by the pixel input", ignored_lines, sent_rows);
    end
    $display("per-row bounds: %0d checks, %0d failed", bound_checks, bound_failures);
    checks += bound_checks;
    failures += bound_failures;
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 20000000;
    repeat (limit) @(posedge clk);
    $display("FAIL timeout after %0d cycles: %0d marks, %0d extractor rows, %0d tracker rows", limit, mark_rows,
             extract_rows, finish_rows);
    $finish;
  end

endmodule
