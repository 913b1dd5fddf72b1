`timescale 1ns / 1ps

module tracker_tb;

  // LINE LENGTH
  // The budget of every row in cycles, set on the command line for another clock
`ifndef LINE_CYCLES
  `define LINE_CYCLES 560
`endif

  localparam MAX_RUNS = 4200000;
  localparam MAX_RECORDS = 2000000;
  localparam MAX_ROWS = 16000;
  localparam MAX_CASES = 128;
  localparam ROW_BUDGET = `LINE_CYCLES;
  localparam BACKLOG_MARGIN = 4 * `LINE_CYCLES + 10;   // 2,250 at 560, the specification, section Throughput
  localparam STALL_LIMIT = 20000;
  localparam ALIASES = 4;             // the design note, section Union-find on PT
  localparam LABELS = 512;

  // BOUNDS OF THE DESIGN NOTE, SECTIONS FIND DEPTH AND LABELS
  // Either can be lowered on the command line to see its check fire.
`ifndef FIND_DEPTH_BOUND
  `define FIND_DEPTH_BOUND 278
`endif
`ifndef LIVE_LABEL_BOUND
  `define LIVE_LABEL_BOUND 490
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
`ifndef HOLD_CYCLES
  `define HOLD_CYCLES 32
`endif

  integer i;
  integer j;
  integer k;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.25 clk = !clk;

  // VECTORS
  // rows.hex: [8:0] runs, [17:9] runs of the row above, [18] timed, [19] first
  // row of its frame, [26:20] case, [27] part of a long stretch, [28] marked as
  // its frame's last row, [29] first row of a stretch, [30] ST held behind new
  // components
  reg [39:0]  runs [0:MAX_RUNS-1];
  reg [127:0] expected [0:MAX_RECORDS-1];
  reg [31:0]  rows [0:MAX_ROWS-1];
  string      case_name [0:MAX_CASES-1];
  integer     case_limit [0:MAX_CASES-1];   // slowest row of the design note's table, 0 for none
  integer run_total;
  integer record_total;
  integer row_total;
  integer frame_total;
  integer case_total;
  string folder;
  string line;
  integer handle;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/tracker/vectors";
    end
    $readmemh({folder, "/runs.hex"}, runs);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/rows.hex"}, rows);
    run_total = 0;
    while (runs[run_total] !== 40'hffffffffff) begin
      run_total = run_total + 1;
    end
    record_total = 0;
    while (expected[record_total] !== {128{1'b1}}) begin
      record_total = record_total + 1;
    end
    frame_total = 0;
    for (i = 0; i < run_total; i = i + 1) begin
      if (runs[i][29] && runs[i][27]) begin
        frame_total = frame_total + 1;
      end
    end
    row_total = 0;
    while (rows[row_total] !== 32'hffffffff) begin
      row_total = row_total + 1;
    end
    case_total = 0;
    handle = $fopen({folder, "/cases.txt"}, "r");
    if (handle == 0) begin
      $display("FAIL: no %s/cases.txt", folder);
      $finish;
    end
    while ($fgets(line, handle) && (case_total < MAX_CASES)) begin
      void'($sscanf(line, "%d", case_limit[case_total]));
      for (i = 0; (i < line.len()) && (line[i] != " "); i = i + 1) begin
      end
      case_name[case_total] = line.substr(i + 1, line.len() - 2);
      case_total = case_total + 1;
    end
    $fclose(handle);
  end

  // DRIVER
  // Lane 1 shows the run after lane 0 when no idle cycles come before it.
  reg         started = 1'b0;
  integer     run_index = 0;
  reg [7:0]   gap_left = 8'd0;
  wire [39:0] word = runs[run_index];
  wire [39:0] next_word = runs[run_index + 1];
  wire        run_valid = started && (run_index < run_total) && (gap_left == 8'd0);
  wire        run_ready;
  wire        run_next_valid = run_valid && (run_index + 1 < run_total) && (next_word[39:32] == 8'd0);
  wire        run_next_ready;

  always @(posedge clk) begin
    if (started) begin
      if (run_valid && run_ready && run_next_valid && run_next_ready) begin
        run_index <= run_index + 2;
        gap_left <= runs[run_index + 2][39:32];
      end else if (run_valid && run_ready) begin
        run_index <= run_index + 1;
        gap_left <= runs[run_index + 1][39:32];
      end else if (gap_left != 8'd0) begin
        gap_left <= gap_left - 8'd1;
      end
    end
  end

  // DEVICE
  wire        comp_valid;
  wire        comp_copper;
  wire        comp_border;
  wire [15:0] comp_area;
  wire [12:0] comp_xmin;
  wire [12:0] comp_xmax;
  wire [11:0] comp_ymin;
  wire [11:0] comp_ymax;
  wire [3:0]  comp_terminals;
  wire        comp_parity;
  wire        frame_done;
  wire        frame_done_parity;
  wire        ev_frame_done;
  wire [8:0]  run_count;
  wire        run_count_valid;

  connectivity_tracker u_dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_start         (word[25:13]),
    .run_end           (word[12:0]),
    .run_copper        (word[26]),
    .run_row_last      (word[28]),
    .run_row_first     (word[27]),
    .run_frame_first   (word[29]),
    .run_frame_last    (word[30]),
    .run_parity        (word[31]),
    .run_cut           (1'b0),
    .run_next_valid    (run_next_valid),
    .run_next_ready    (run_next_ready),
    .run_next_end      (next_word[12:0]),
    .comp_valid        (comp_valid),
    .comp_copper       (comp_copper),
    .comp_border       (comp_border),
    .comp_area         (comp_area),
    .comp_xmin         (comp_xmin),
    .comp_xmax         (comp_xmax),
    .comp_ymin         (comp_ymin),
    .comp_ymax         (comp_ymax),
    .comp_terminals    (comp_terminals),
    .comp_parity       (comp_parity),
    .frame_done        (frame_done),
    .frame_done_parity (frame_done_parity),
    .ev_frame_done     (ev_frame_done),
    .run_count         (run_count),
    .run_count_valid   (run_count_valid)
  );

  // PROBES
  // Chase steps, label waits, alias lookups and the label traffic are not
  // visible at the tracker's ports, so they are read here by hierarchical
  // reference into the resolver and the tracker's internal buses. A change of
  // these names in the RTL needs the same change here and nowhere else.
  wire        probe_op = u_dut.op_valid && u_dut.op_ready;
  wire        probe_find_issue = probe_op && u_dut.op_find;
  wire [8:0]  probe_op_label = u_dut.op_label;
  wire [8:0]  probe_find_address = u_dut.parent_a_address;
  wire        probe_label_wait = u_dut.op_valid && !u_dut.op_ready && u_dut.op_run_new && !u_dut.u_resolver.label_room;
  wire        probe_find_enter = u_dut.u_resolver.stage1_advance;
  wire        probe_chase_step = u_dut.u_resolver.chase_go;
  wire        probe_find_done = u_dut.u_resolver.resolve && u_dut.u_resolver.stage2_find;
  wire [8:0]  probe_find_start = u_dut.u_resolver.stage2_label;
  wire [3:0]  probe_free_labels = u_dut.u_resolver.free_count;
  wire [4:0]  probe_epoch = u_dut.epoch;
  wire        probe_request0 = u_dut.request0_valid;
  wire        probe_request1 = u_dut.request1_valid;
  wire [80:0] probe_request0_data = u_dut.request0;
  wire [80:0] probe_request1_data = u_dut.request1;
  wire        probe_scan_visit = u_dut.u_resolver.scan_stage2_valid;
  wire [8:0]  probe_scan_label = u_dut.u_resolver.scan_stage2_address;
  wire [15:0] probe_scan_word = u_dut.u_resolver.scan_word;
  wire        probe_scan_listed = u_dut.u_resolver.scan_listed;
  wire        probe_scan_reclaim = u_dut.u_resolver.scan_reclaim;
  wire        probe_compress = u_dut.u_resolver.pending_valid_bus[2] && (u_dut.u_resolver.pending_data_bus[47:46] == 2'b01);
  wire [8:0]  probe_compress_label = u_dut.u_resolver.pending_address_bus[26:18];
  wire [4:0]  probe_compress_epoch = u_dut.u_resolver.pending_data_bus[45:41];
  wire        probe_statistics_issue = u_dut.u_statistics.head_taken;
  wire [1:0]  probe_statistics_kind = u_dut.u_statistics.head_kind;
  wire [2:0]  probe_statistics_done = u_dut.u_statistics.issue_done;
  wire [8:0]  probe_statistics_label = u_dut.u_statistics.head_label;
  wire        probe_statistics_copper = u_dut.u_statistics.head_copper;
  wire        probe_relabel = u_dut.u_statistics.loser_held && !u_dut.u_statistics.head_held;
  wire [1:0]  probe_folds_pending = u_dut.u_statistics.folds_pending;
  wire        probe_resolve_pair = u_dut.u_resolver.stage2_pair;
  wire        probe_pair = u_dut.op_pair;
  wire        probe_list_write = u_dut.list_write_enable;
  wire        probe_list_packed = (u_dut.list_write_data[41:26] == 16'd0);

  // PAIRED OPS
  // The design note's rule, section Paired ops, applied to the runs of a row
  // and the row above. A run pairs with the next one when it shows on lane 1,
  // and both end inside the window's first entry, which an earlier run of
  // the row connected. The window's first entry is the first one that the
  // previous run left, as in section The sweep.
  integer row_first_run [0:MAX_ROWS-1];

  initial begin
    #1;
    k = 0;
    for (i = 0; i < row_total; i = i + 1) begin
      row_first_run[i] = k;
      k = k + rows[i][8:0];
    end
  end

  function automatic integer expected_pairs(input integer row);
    integer above;
    integer above_count;
    integer here;
    integer here_count;
    integer head;
    integer m;
    integer n;
    integer reach;
    integer last_end;
    reg     last_copper;
    reg     taken [0:511];
    reg [39:0] run;
    reg [39:0] second;
    reg [39:0] entry;
    integer pairs;
    pairs = 0;
    if (rows[row][19]) begin
      return 0;
    end
    above = row_first_run[row - 1];
    above_count = rows[row - 1][8:0];
    here = row_first_run[row];
    here_count = rows[row][8:0];
    for (m = 0; m < above_count; m = m + 1) begin
      taken[m] = 1'b0;
    end
    head = 0;
    m = 0;
    while (m < here_count) begin
      run = runs[here + m];
      second = runs[here + m + 1];
      entry = runs[above + head];
      if ((m + 1 < here_count) && (second[39:32] == 8'd0) && (head < above_count) && taken[head] &&
          (entry[12:0] > second[12:0])) begin
        pairs = pairs + 1;
        last_end = second[12:0];
        last_copper = second[26];
        m = m + 2;
      end else begin
        reach = run[26] ? 1 : 0;
        for (n = head; n < above_count; n = n + 1) begin
          entry = runs[above + n];
          if ((entry[26] == run[26]) && (entry[25:13] <= run[12:0] + reach) && (entry[12:0] + reach >= run[25:13])) begin
            taken[n] = 1'b1;
          end
        end
        last_end = run[12:0];
        last_copper = run[26];
        m = m + 1;
      end
      entry = runs[above + head];
      while ((head < above_count) && ((entry[12:0] < last_end) ||
             ((entry[12:0] == last_end) && !(entry[26] && !last_copper)))) begin
        head = head + 1;
        entry = runs[above + head];
      end
    end
    return pairs;
  endfunction

  integer row_pairs = 0;
  integer row_packed = 0;
  integer row_words = 0;
  integer pair_model;
  integer pair_checks = 0;
  integer pair_errors = 0;
  integer case_pairs [0:MAX_CASES-1];
  integer case_most_pairs [0:MAX_CASES-1];

  initial begin
    for (i = 0; i < MAX_CASES; i = i + 1) begin
      case_pairs[i] = 0;
      case_most_pairs[i] = 0;
    end
  end

  // MONITOR
  reg [127:0] actual [0:MAX_RECORDS-1];
  integer actual_total = 0;
  integer rows_done = 0;
  integer frames_done = 0;
  integer cycle = 0;
  integer failures = 0;
  integer passes = 0;
  reg [31:0] row_word;
  reg [31:0] last_word;
  integer row_case;
  integer interval;
  integer start;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ROW FIGURES
  // A row's cycles run from its first run offered, or from the completion of
  // the row or closing pass before it when that is later, to its run_count
  // pulse. Chase steps, label waits and ops between two completions belong to
  // the later one.
  integer offer_cycle [0:MAX_ROWS-1];
  integer offered_rows = 0;
  integer offered_index = -1;
  integer last_done_cycle = 0;
  integer last_progress_cycle = 0;
  integer row_ops = 0;
  integer row_chase = 0;
  integer row_wait = 0;
  integer row_deepest = 0;
  integer row_live = 0;
  integer find_steps = 0;
  integer depth;

  integer case_rows          [0:MAX_CASES-1];
  integer case_worst_cycles  [0:MAX_CASES-1];
  integer case_worst_row     [0:MAX_CASES-1];
  integer case_worst_runs    [0:MAX_CASES-1];
  integer case_worst_ops     [0:MAX_CASES-1];
  integer case_worst_chase   [0:MAX_CASES-1];
  integer case_worst_wait    [0:MAX_CASES-1];
  integer case_most_chase    [0:MAX_CASES-1];
  integer case_most_wait     [0:MAX_CASES-1];
  integer case_deepest       [0:MAX_CASES-1];
  integer case_most_live     [0:MAX_CASES-1];
  integer case_over          [0:MAX_CASES-1];
  integer case_closing       [0:MAX_CASES-1];

  // LONG STRETCHES
  // The backlog against the line period is carried from row to row and never
  // drops below zero. A closing pass followed by a frame of the same stretch
  // adds its cycles, with no line of its own.
  localparam MAX_STRETCHES = 32;
  integer stretch_total = 0;
  integer stretch_case    [0:MAX_STRETCHES-1];
  integer stretch_rows    [0:MAX_STRETCHES-1];
  integer stretch_worst   [0:MAX_STRETCHES-1];
  integer stretch_cycles  [0:MAX_STRETCHES-1];
  integer stretch_backlog [0:MAX_STRETCHES-1];
  integer stretch_peak    [0:MAX_STRETCHES-1];
  integer stretch_margin  [0:MAX_STRETCHES-1];

  initial begin
    for (i = 0; i < MAX_CASES; i = i + 1) begin
      case_rows[i] = 0;
      case_worst_cycles[i] = 0;
      case_worst_row[i] = 0;
      case_worst_runs[i] = 0;
      case_worst_ops[i] = 0;
      case_worst_chase[i] = 0;
      case_worst_wait[i] = 0;
      case_most_chase[i] = 0;
      case_most_wait[i] = 0;
      case_deepest[i] = 0;
      case_most_live[i] = 0;
      case_over[i] = 0;
      case_closing[i] = -1;
    end
  end

  // LABELS
  // A label is live while it is a root, and for the row of its merge and the
  // row after, when it is linked. The shadow follows the tracker's requests to
  // ST: new (a root), merge (the loser is linked) and close (free).
  localparam [1:0] KIND_NEW   = 2'd0;
  localparam [1:0] KIND_MERGE = 2'd1;
  localparam [1:0] KIND_FLUSH = 2'd2;
  localparam [1:0] KIND_CLOSE = 2'd3;

  reg     label_root         [0:LABELS-1];
  integer label_linked_row   [0:LABELS-1];
  integer label_linked_frame [0:LABELS-1];
  integer row_epochs = 0;
  reg [4:0] last_epoch = 5'd0;
  reg     epoch_changed;
  integer live_roots = 0;
  integer links_now = 0;
  integer links_before = 0;
  integer live = 0;
  integer label;
  integer deepest = 0;
  integer most_live = 0;
  integer bound_reports = 0;
  integer age_checks = 0;
  integer age_errors = 0;
  integer true_age;
  integer read_age;
  reg [4:0] label_merge_epoch [0:LABELS-1];
  reg     label_closed_active [0:LABELS-1];
  // HELD STATISTICS WORDS
  // Sequences that the design review of the held words named, counted by
  // case: a merge that relabels a held word, a flush of the winner as the
  // very next request, a closure of the relabelled word from the held word,
  // each also while the fold of the winner's word is still in flight, and a
  // closure of a component that a paired op started in the other colour.
  integer case_relabels      [0:MAX_CASES-1];
  integer case_relabel_flush [0:MAX_CASES-1];
  integer case_flush_folding [0:MAX_CASES-1];
  integer case_relabel_close [0:MAX_CASES-1];
  integer case_close_folding [0:MAX_CASES-1];
  integer case_pair_closed   [0:MAX_CASES-1];
  reg     label_relabelled   [0:LABELS-1];
  reg     label_pair_new     [0:LABELS-1];
  reg     relabel_last = 1'b0;
  reg [8:0] relabel_winner = 9'd0;
  integer held_case;

  initial begin
    for (i = 0; i < MAX_CASES; i = i + 1) begin
      case_relabels[i] = 0;
      case_relabel_flush[i] = 0;
      case_flush_folding[i] = 0;
      case_relabel_close[i] = 0;
      case_close_folding[i] = 0;
      case_pair_closed[i] = 0;
    end
    for (i = 0; i < LABELS; i = i + 1) begin
      label_relabelled[i] = 1'b0;
      label_pair_new[i] = 1'b0;
    end
  end

  integer compress_checks = 0;
  integer compress_errors = 0;
  integer active_reissues = 0;

  initial begin
    for (i = 0; i < LABELS; i = i + 1) begin
      label_root[i] = 1'b0;
      label_linked_row[i] = -10;
      label_linked_frame[i] = -1;
      label_merge_epoch[i] = 5'd0;
      label_closed_active[i] = 1'b0;
    end
  end

  // ALIAS TABLE MODEL
  // The design note keeps, for the rest of a row, the root found by each of
  // the last four finds that chased, keyed by the label that the find started
  // from, and a later find of that label starts at the root. Every find is
  // checked to start from an alias exactly when the model holds its label.
  reg       alias_valid [0:ALIASES-1];
  reg [8:0] alias_label [0:ALIASES-1];
  integer   alias_next = 0;
  reg       hit_expected;
  reg       hit_actual;
  integer   alias_hits = 0;

  initial begin
    for (i = 0; i < ALIASES; i = i + 1) begin
      alias_valid[i] = 1'b0;
      alias_label[i] = 9'd0;
    end
  end

  integer bound_rows = 0;

  task automatic stretch_add(input integer cycles, input integer budget, input integer rows);
    integer s;
    s = stretch_total - 1;
    stretch_rows[s] = stretch_rows[s] + rows;
    stretch_cycles[s] = stretch_cycles[s] + cycles;
    if ((rows > 0) && (cycles > stretch_worst[s])) begin
      stretch_worst[s] = cycles;
    end
    stretch_backlog[s] = stretch_backlog[s] + cycles - budget;
    if (stretch_backlog[s] < 0) begin
      stretch_backlog[s] = 0;
    end
    if (stretch_backlog[s] > stretch_peak[s]) begin
      stretch_peak[s] = stretch_backlog[s];
    end
    if ((stretch_backlog[s] > BACKLOG_MARGIN) && (stretch_margin[s] < 0)) begin
      stretch_margin[s] = stretch_rows[s] - 1;
    end
  endtask

  task automatic fail(input string text);
    failures = failures + 1;
    if (bound_reports < 40) begin
      $display("FAIL %s", text);
    end
    bound_reports = bound_reports + 1;
  endtask

  always @(posedge clk) begin
    // first run of a row offered
    if (run_valid && word[27] && (run_index != offered_index) && (offered_rows < MAX_ROWS)) begin
      offer_cycle[offered_rows] = cycle;
      offered_rows = offered_rows + 1;
      offered_index = run_index;
    end
    if (run_valid && run_ready) begin
      last_progress_cycle = cycle;
    end

    // row epochs, which age the linked labels
    epoch_changed = (probe_epoch !== last_epoch);
    if (epoch_changed) begin
      row_epochs = row_epochs + 1;
      links_before = links_now;
      links_now = 0;
      last_epoch = probe_epoch;
    end

    // label traffic
    if (probe_request1 && (probe_request1_data[80:79] == KIND_CLOSE)) begin
      label = probe_request1_data[78:70];
      if (!label_root[label]) begin
        fail($sformatf("row %0d: closure of label %0d, which is not a root", rows_done, label));
      end else begin
        live_roots = live_roots - 1;
      end
      label_root[label] = 1'b0;
    end
    if (probe_request0 && (probe_request0_data[80:79] == KIND_NEW)) begin
      label = probe_request0_data[78:70];
      if (label_root[label] || ((label_linked_frame[label] == frames_done) && (label_linked_row[label] >= row_epochs - 1))) begin
        fail($sformatf("row %0d: label %0d allocated while live", rows_done, label));
      end
      if (!label_root[label]) begin
        live_roots = live_roots + 1;
      end
      label_root[label] = 1'b1;
    end
    if (probe_request0 && (probe_request0_data[80:79] == KIND_MERGE)) begin
      label = probe_request0_data[69:61];
      if (!label_root[label]) begin
        fail($sformatf("row %0d: merge loser %0d is not a root", rows_done, label));
      end else begin
        live_roots = live_roots - 1;
      end
      label_root[label] = 1'b0;
      label_linked_row[label] = row_epochs;
      label_linked_frame[label] = frames_done;
      label_merge_epoch[label] = probe_epoch;
      links_now = links_now + 1;
    end
    // label ages
    // At every scanner visit of a linked word that is not in the free list,
    // the age that the scanner reads from the word's five-bit epoch must equal
    // the row changes since the merge that the shadow saw, and the word is
    // reclaimed exactly when that age is two or more.
    if (probe_scan_visit && (probe_scan_word[15:14] == 2'b01) && !probe_scan_listed) begin
      label = probe_scan_label;
      true_age = row_epochs - label_linked_row[label];
      read_age = 32'(5'(probe_epoch - probe_scan_word[13:9]));
      age_checks = age_checks + 1;
      if ((label_linked_frame[label] < 0) || (true_age > 31) || (read_age != true_age) ||
          (probe_scan_reclaim !== (true_age >= 2))) begin
        age_errors = age_errors + 1;
        fail($sformatf("row %0d: label %0d reads age %0d, true age %0d, %0s", rows_done, label, read_age, true_age,
                       probe_scan_reclaim ? "reclaimed" : "kept"));
      end
    end

    // path compression
    // A rewritten word keeps the epoch of the label's own merge, or the
    // label would read younger than it is and be reclaimed late.
    if (probe_compress) begin
      label = probe_compress_label;
      compress_checks = compress_checks + 1;
      if (label_root[label] || (label_linked_frame[label] < 0) || (probe_compress_epoch !== label_merge_epoch[label])) begin
        compress_errors = compress_errors + 1;
        fail($sformatf("row %0d: label %0d compressed with epoch %0d, merged at epoch %0d", rows_done, label,
                       probe_compress_epoch, label_merge_epoch[label]));
      end
    end

    // labels closed from a held statistics word and issued again
    if (probe_statistics_issue && (probe_statistics_kind == KIND_CLOSE)) begin
      label_closed_active[probe_statistics_label] = (probe_statistics_done == 3'd4);
    end
    if (probe_statistics_issue && (probe_statistics_kind == KIND_NEW) && label_closed_active[probe_statistics_label]) begin
      active_reissues = active_reissues + 1;
      label_closed_active[probe_statistics_label] = 1'b0;
    end

    // held-word sequences, by the case of the row in work (or of the row
    // that a closing pass follows)
    held_case = (u_dut.state == 2'd3) ? rows_done - 1 : rows_done;
    if (held_case >= row_total) begin
      held_case = row_total - 1;
    end
    held_case = (held_case < 0) ? 0 : 32'(rows[held_case][26:20]);
    if (probe_statistics_issue) begin
      if ((probe_statistics_kind == KIND_FLUSH) && relabel_last && (probe_statistics_label == relabel_winner)) begin
        case_relabel_flush[held_case] = case_relabel_flush[held_case] + 1;
        if (probe_folds_pending[probe_statistics_copper]) begin
          case_flush_folding[held_case] = case_flush_folding[held_case] + 1;
        end
      end
      relabel_last = 1'b0;
      if ((probe_statistics_kind == KIND_MERGE) && probe_relabel) begin
        case_relabels[held_case] = case_relabels[held_case] + 1;
        relabel_last = 1'b1;
        relabel_winner = probe_statistics_label;
        label_relabelled[probe_statistics_label] = 1'b1;
      end
      if ((probe_statistics_kind == KIND_CLOSE) && label_relabelled[probe_statistics_label] &&
          (probe_statistics_done == 3'd4)) begin
        case_relabel_close[held_case] = case_relabel_close[held_case] + 1;
        if (probe_folds_pending[probe_statistics_copper]) begin
          case_close_folding[held_case] = case_close_folding[held_case] + 1;
        end
      end
      if ((probe_statistics_kind == KIND_CLOSE) || (probe_statistics_kind == KIND_NEW)) begin
        label_relabelled[probe_statistics_label] = 1'b0;
      end
    end
    if (probe_request1 && (probe_request1_data[80:79] == KIND_CLOSE) && label_pair_new[probe_request1_data[78:70]]) begin
      case_pair_closed[held_case] = case_pair_closed[held_case] + 1;
      label_pair_new[probe_request1_data[78:70]] = 1'b0;
    end
    if (probe_request0 && (probe_request0_data[80:79] == KIND_NEW)) begin
      label_pair_new[probe_request0_data[78:70]] = probe_resolve_pair;
    end

    live = live_roots + links_now + links_before;
    if ((live > `LIVE_LABEL_BOUND) && (row_live <= `LIVE_LABEL_BOUND)) begin
      fail($sformatf("row %0d: %0d live labels, above the bound of %0d", rows_done, live, `LIVE_LABEL_BOUND));
    end
    if (live > row_live) begin
      row_live = live;
    end

    // alias lookups, against the table before this cycle's insert
    if (probe_find_issue) begin
      hit_expected = 1'b0;
      for (k = 0; k < ALIASES; k = k + 1) begin
        if (alias_valid[k] && (alias_label[k] == probe_op_label)) begin
          hit_expected = 1'b1;
        end
      end
      hit_actual = (probe_find_address != probe_op_label);
      if (hit_actual) begin
        alias_hits = alias_hits + 1;
      end
      if (hit_expected !== hit_actual) begin
        fail($sformatf("row %0d: find of label %0d started at %0d, but the alias table %0s it", rows_done,
                       probe_op_label, probe_find_address, hit_expected ? "holds" : "does not hold"));
      end
    end

    // find depth
    if (probe_find_done) begin
      depth = find_steps;
      if (depth > row_deepest) begin
        row_deepest = depth;
      end
      if (depth > `FIND_DEPTH_BOUND) begin
        fail($sformatf("row %0d: find from label %0d took %0d steps, above the bound of %0d", rows_done,
                       probe_find_start, depth, `FIND_DEPTH_BOUND));
      end
    end
    if (epoch_changed) begin
      for (k = 0; k < ALIASES; k = k + 1) begin
        alias_valid[k] = 1'b0;
      end
    end else if (probe_find_done && (find_steps > 0)) begin
      alias_valid[alias_next] = 1'b1;
      alias_label[alias_next] = probe_find_start;
      alias_next = (alias_next + 1) % ALIASES;
    end
    if (probe_find_enter) begin
      find_steps = 0;
    end else if (probe_chase_step) begin
      find_steps = find_steps + 1;
    end

    if (probe_op) begin
      row_ops = row_ops + 1;
    end
    if (probe_op && probe_pair) begin
      row_pairs = row_pairs + 1;
    end
    if (probe_list_write) begin
      row_words = row_words + 1;
      if (probe_list_packed) begin
        row_packed = row_packed + 1;
      end
    end
    if (probe_chase_step) begin
      row_chase = row_chase + 1;
    end
    if (probe_label_wait) begin
      row_wait = row_wait + 1;
    end

    // closures
    if (comp_valid) begin
      actual[actual_total] = {24'd0, frames_done[9:0], rows_done[19:0], 1'b0, comp_parity, comp_border,
                              comp_copper, comp_terminals, comp_ymin, comp_ymax, comp_area, comp_xmin, comp_xmax};
      actual_total = actual_total + 1;
      last_progress_cycle = cycle;
    end

    // row completion
    if (run_count_valid) begin
      row_word = rows[rows_done];
      row_case = row_word[26:20];
      start = offer_cycle[rows_done];
      if (last_done_cycle > start) begin
        start = last_done_cycle;
      end
      interval = cycle - start;
      if (run_count !== row_word[8:0]) begin
        fail($sformatf("row %0d: run_count %0d, expected %0d", rows_done, run_count, row_word[8:0]));
      end
      pair_model = expected_pairs(rows_done);
      pair_checks = pair_checks + 1;
      if ((row_pairs != pair_model) || (row_packed != pair_model) || (row_words != row_word[8:0] - pair_model)) begin
        pair_errors = pair_errors + 1;
        fail($sformatf("row %0d: %0d paired ops, %0d packed words in %0d words, the pairing rule gives %0d pairs",
                       rows_done, row_pairs, row_packed, row_words, pair_model));
      end else begin
        passes = passes + 1;
      end
      case_pairs[row_case] = case_pairs[row_case] + row_pairs;
      if (row_pairs > case_most_pairs[row_case]) begin
        case_most_pairs[row_case] = row_pairs;
      end
      if (row_chase > `ROW_CHASE_PER_ENTRY * row_word[17:9]) begin
        fail($sformatf("row %0d: %0d chase steps, above %0d for %0d runs above (%0s)", rows_done, row_chase,
                       `ROW_CHASE_PER_ENTRY * row_word[17:9], row_word[17:9], case_name[row_word[26:20]]));
      end
      if (row_wait > (row_word[19] ? `LABEL_WAIT_FIRST_BOUND : `LABEL_WAIT_BOUND)) begin
        fail($sformatf("row %0d: %0d label-wait cycles, above the bound of %0d (%0s)", rows_done, row_wait,
                       row_word[19] ? `LABEL_WAIT_FIRST_BOUND : `LABEL_WAIT_BOUND, case_name[row_word[26:20]]));
      end
      bound_rows = bound_rows + 1;
      if (row_word[29]) begin
        if (stretch_total < MAX_STRETCHES) begin
          stretch_case[stretch_total] = row_case;
          stretch_rows[stretch_total] = 0;
          stretch_worst[stretch_total] = 0;
          stretch_cycles[stretch_total] = 0;
          stretch_backlog[stretch_total] = 0;
          stretch_peak[stretch_total] = 0;
          stretch_margin[stretch_total] = -1;
          stretch_total = stretch_total + 1;
        end
      end
      if (row_live > case_most_live[row_case]) begin
        case_most_live[row_case] = row_live;
      end
      if (row_deepest > case_deepest[row_case]) begin
        case_deepest[row_case] = row_deepest;
      end
      if (row_deepest > deepest) begin
        deepest = row_deepest;
      end
      if (row_live > most_live) begin
        most_live = row_live;
      end
      // rows that follow a row of the same frame, with no gaps in the stream
      if (row_word[18] && !row_word[19]) begin
        case_rows[row_case] = case_rows[row_case] + 1;
        if (interval > case_worst_cycles[row_case]) begin
          case_worst_cycles[row_case] = interval;
          case_worst_row[row_case] = rows_done;
          case_worst_runs[row_case] = row_word[8:0];
          case_worst_ops[row_case] = row_ops;
          case_worst_chase[row_case] = row_chase;
          case_worst_wait[row_case] = row_wait;
        end
        if (row_chase > case_most_chase[row_case]) begin
          case_most_chase[row_case] = row_chase;
        end
        if (row_wait > case_most_wait[row_case]) begin
          case_most_wait[row_case] = row_wait;
        end
        if ((row_word[8:0] <= 9'd280) && (interval > ROW_BUDGET)) begin
          case_over[row_case] = case_over[row_case] + 1;
          failures = failures + 1;
          $display("FAIL row %0d: %0d cycles for %0d runs after %0d runs, %0d chase steps, %0d label-wait cycles (%0s)",
                   rows_done, interval, row_word[8:0], row_word[17:9], row_chase, row_wait, case_name[row_case]);
        end else begin
          passes = passes + 1;
        end
      end
      if (row_word[27] && !row_word[29] && (stretch_total > 0)) begin
        stretch_add(interval, ROW_BUDGET, 1);
      end
      row_ops = 0;
      row_pairs = 0;
      row_packed = 0;
      row_words = 0;
      row_chase = 0;
      row_wait = 0;
      row_deepest = 0;
      row_live = live;
      last_done_cycle = cycle;
      last_progress_cycle = cycle;
      rows_done = rows_done + 1;
    end

    // closing pass completion
    if (frame_done) begin
      last_word = rows[rows_done - 1];
      start = last_done_cycle;
      if (!last_word[28] && (offered_rows > rows_done) && (offer_cycle[rows_done] > start)) begin
        start = offer_cycle[rows_done];
      end
      interval = cycle - start;
      row_case = last_word[26:20];
      if (interval > case_closing[row_case]) begin
        case_closing[row_case] = interval;
      end
      if (row_chase > `ROW_CHASE_PER_ENTRY * last_word[8:0]) begin
        fail($sformatf("closing pass of frame %0d: %0d chase steps, above %0d for %0d runs (%0s)", frames_done,
                       row_chase, `ROW_CHASE_PER_ENTRY * last_word[8:0], last_word[8:0], case_name[row_case]));
      end
      bound_rows = bound_rows + 1;
      if (last_word[27] && (rows_done < row_total) && rows[rows_done][27] && !rows[rows_done][29] && (stretch_total > 0)) begin
        stretch_add(interval, 0, 0);
      end
      if (frame_done_parity !== frames_done[0]) begin
        fail($sformatf("frame %0d: frame_done_parity %0d", frames_done, frame_done_parity));
      end
      if (live_roots != 0) begin
        fail($sformatf("frame %0d: %0d roots still open at its end", frames_done, live_roots));
      end
      frames_done = frames_done + 1;
      links_now = 0;
      links_before = 0;
      row_ops = 0;
      row_pairs = 0;
      row_packed = 0;
      row_words = 0;
      row_chase = 0;
      row_wait = 0;
      row_deepest = 0;
      row_live = live_roots;
      last_done_cycle = cycle;
      last_progress_cycle = cycle;
    end
  end

  // TRACE
  reg trace = 1'b0;
  reg trace2 = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
    trace2 = $test$plusargs("cycles");
  end

  always @(posedge clk) begin
    if (trace) begin
      if (u_dut.u_resolver.resolve) begin
        $display("%0d resolve find %0d conn %0d addr %0d word %h run %0d first %0d last %0d new %0d touched %0d idx %0d ar0 %0d/%0d ar1 %0d/%0d",
                 cycle, u_dut.u_resolver.stage2_find, u_dut.u_resolver.stage2_connect, u_dut.u_resolver.stage2_address,
                 u_dut.u_resolver.stage2_word, u_dut.u_resolver.stage2_run_valid, u_dut.u_resolver.stage2_run_first,
                 u_dut.u_resolver.stage2_run_last, u_dut.u_resolver.stage2_run_new, u_dut.u_resolver.stage2_touched,
                 u_dut.u_resolver.stage2_run_index,
                 u_dut.u_resolver.active_valid[0], u_dut.u_resolver.active_label[0],
                 u_dut.u_resolver.active_valid[1], u_dut.u_resolver.active_label[1]);
      end
      if (u_dut.u_resolver.chase) begin
        $display("%0d chase %0d -> %0d", cycle, u_dut.u_resolver.stage2_address, u_dut.u_resolver.stage2_word[8:0]);
      end
      if (u_dut.parent_b_enable && u_dut.parent_b_write && u_dut.u_resolver.init_done) begin
        $display("%0d ptwrite %0d %h", cycle, u_dut.parent_b_address, u_dut.parent_b_write_data);
      end
      if (u_dut.u_resolver.free_push) begin
        $display("%0d collect %0d word %h", cycle, u_dut.u_resolver.scan_stage2_address, u_dut.u_resolver.scan_word);
      end
      if (run_count_valid) begin
        $display("%0d row done %0d epoch %0d", cycle, rows_done, u_dut.epoch);
      end
      if (trace2) begin
        $display("%0d seq opv %0d opr %0d find %0d last %0d cnt %0d runv %0d runr %0d curv %0d wq %0d rq %0d fl %0d v1 %0d v2 %0d", cycle,
               u_dut.op_valid, u_dut.op_ready, u_dut.op_find, u_dut.op_run_last, u_dut.u_sequencer.count,
               run_valid, run_ready, u_dut.u_sequencer.current_valid, u_dut.u_resolver.queue_count,
               u_dut.request_space, u_dut.u_resolver.free_count, u_dut.u_resolver.stage1_valid, u_dut.u_resolver.stage2_valid);
      end
    end
  end

  // STALL PROFILE
  integer ops = 0;
  integer idle_cycles = 0;
  integer stall_queue = 0;
  integer stall_request = 0;
  integer stall_label = 0;
  integer stall_pipe = 0;
  integer chases = 0;
  integer find_reads = 0;
  integer scan_reads = 0;
  integer parent_writes = 0;
  integer statistics_reads = 0;
  integer statistics_writes = 0;
  integer list_reads = 0;
  integer list_writes = 0;
  integer connect_ops = 0;
  integer retire_ops = 0;
  integer new_ops = 0;
  integer touched_ops = 0;
  integer merges = 0;
  integer closures = 0;
  integer flushes = 0;

  always @(posedge clk) begin
    if ((u_dut.state == 2'd2) || (u_dut.state == 2'd3)) begin
      if (u_dut.u_resolver.find_enable) begin
        find_reads = find_reads + 1;
      end
      if (u_dut.u_resolver.scan_issue_a || u_dut.u_resolver.scan_issue_b) begin
        scan_reads = scan_reads + 1;
      end
      if (u_dut.parent_b_enable && u_dut.parent_b_write) begin
        parent_writes = parent_writes + 1;
      end
      if (u_dut.statistics_enable && !u_dut.statistics_write) begin
        statistics_reads = statistics_reads + 1;
      end
      if (u_dut.statistics_enable && u_dut.statistics_write) begin
        statistics_writes = statistics_writes + 1;
      end
      if (u_dut.list_read_enable) begin
        list_reads = list_reads + 1;
      end
      if (u_dut.list_write_enable) begin
        list_writes = list_writes + 1;
      end
      if (u_dut.op_valid && u_dut.op_ready) begin
        if (u_dut.op_find && u_dut.op_find_connect) begin
          connect_ops = connect_ops + 1;
        end
        if (u_dut.op_find && !u_dut.op_find_connect) begin
          retire_ops = retire_ops + 1;
        end
        if (u_dut.op_run_new) begin
          new_ops = new_ops + 1;
        end
        if (u_dut.op_touched_connect) begin
          touched_ops = touched_ops + 1;
        end
      end
      if (u_dut.request0_valid && (u_dut.request0[80:79] == 2'd1)) begin
        merges = merges + 1;
      end
      if (u_dut.request1_valid && (u_dut.request1[80:79] == 2'd3)) begin
        closures = closures + 1;
      end
      if (u_dut.request1_valid && (u_dut.request1[80:79] == 2'd2)) begin
        flushes = flushes + 1;
      end
    end
    if (u_dut.state == 2'd2) begin
      if (u_dut.op_valid && u_dut.op_ready) begin
        ops = ops + 1;
      end
      if (!u_dut.op_valid) begin
        idle_cycles = idle_cycles + 1;
      end
      if (u_dut.op_valid && !u_dut.op_ready) begin
        if (!u_dut.u_resolver.queue_room) begin
          stall_queue = stall_queue + 1;
        end
        else if (!u_dut.u_resolver.request_room) stall_request = stall_request + 1;
        else if (!u_dut.u_resolver.label_room) stall_label = stall_label + 1;
        else stall_pipe = stall_pipe + 1;
      end
      if (u_dut.u_resolver.chase) begin
        chases = chases + 1;
      end
    end
    if (run_count_valid || frame_done) begin
      if (trace) begin
        $display("profile row %0d cycles %0d runs %0d ops %0d idle %0d queue %0d request %0d label %0d pipe %0d chases %0d",
                 rows_done, cycle - last_done_cycle, run_count_valid ? run_count : 9'd0, ops, idle_cycles, stall_queue, stall_request,
                 stall_label, stall_pipe, chases);
        $display("access row %0d pass %0d rlr %0d rlw %0d ptfind %0d ptscan %0d ptw %0d str %0d stw %0d conn %0d retire %0d new %0d touched %0d merge %0d close %0d flush %0d",
                 rows_done, frame_done, list_reads, list_writes, find_reads, scan_reads, parent_writes, statistics_reads,
                 statistics_writes, connect_ops, retire_ops, new_ops, touched_ops, merges, closures, flushes);
      end
      ops = 0;
      idle_cycles = 0;
      stall_queue = 0;
      stall_request = 0;
      stall_label = 0;
      stall_pipe = 0;
      chases = 0;
      find_reads = 0;
      scan_reads = 0;
      parent_writes = 0;
      statistics_reads = 0;
      statistics_writes = 0;
      list_reads = 0;
      list_writes = 0;
      connect_ops = 0;
      retire_ops = 0;
      new_ops = 0;
      touched_ops = 0;
      merges = 0;
      closures = 0;
      flushes = 0;
    end
  end

  // ST HOLD
  // In rows marked for it, the statistics unit is held from the cycle after
  // an op that starts a component is issued. The ring then fills with the
  // requests of the ops in flight, and an op that reserved too little room
  // overflows it. The hold forces the unit's own blocked signal, which an
  // update write raises for one cycle, so nothing else of the unit changes.
  localparam HOLD_REST = 16;
  localparam RING = 8;

  integer hold_left = 0;
  integer hold_rest = 0;
  integer holds = 0;
  integer hold_full_cycles = 0;
  integer hold_refused = 0;
  integer hold_peak = 0;
  reg     hold_row;

  always @(posedge clk) begin
    hold_row = (u_dut.state == 2'd2) && (rows_done < row_total) && rows[rows_done][30];
    if (hold_left > 0) begin
      if (u_dut.u_statistics.count > hold_peak) begin
        hold_peak = u_dut.u_statistics.count;
      end
      if (u_dut.u_statistics.count == RING) begin
        hold_full_cycles = hold_full_cycles + 1;
      end
      if (u_dut.op_valid && !u_dut.u_resolver.request_room) begin
        hold_refused = hold_refused + 1;
      end
      hold_left = hold_left - 1;
      if (hold_left == 0) begin
        release u_dut.u_statistics.blocked;
        hold_rest = HOLD_REST;
      end
    end else if (hold_rest > 0) begin
      hold_rest = hold_rest - 1;
    end else if (hold_row && probe_op && u_dut.op_run_new && (`HOLD_CYCLES > 0)) begin
      force u_dut.u_statistics.blocked = 1'b1;
      hold_left = `HOLD_CYCLES;
      holds = holds + 1;
    end
  end

  // CHECK
  // Closures are matched by frame and fields. After a stall only the frames
  // finished before it are compared.
  integer received [bit [82:0]][$];
  bit [82:0] key;
  reg [127:0] want;
  reg [127:0] have;
  reg stalled = 1'b0;
  integer worst_case;
  integer mean_tenths;
  integer excess_tenths;
  integer lasts;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    started = 1'b1;
    gap_left = runs[0][39:32];
    last_progress_cycle = cycle;
    while ((frames_done < frame_total) && !stalled) begin
      @(posedge clk);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        stalled = 1'b1;
        failures = failures + 1;
        $display("FAIL row %0d: stalled for %0d cycles, %0d free labels listed, %0s", rows_done, STALL_LIMIT,
                 probe_free_labels, probe_label_wait ? "a new component waits for a free label" : "no label wait");
      end
    end
    repeat (20) @(posedge clk);
    if (!stalled && ((rows_done != row_total) || (frames_done != frame_total))) begin
      failures = failures + 1;
      $display("FAIL: %0d of %0d rows and %0d of %0d frames done at cycle %0d", rows_done, row_total,
               frames_done, frame_total, cycle);
    end

    for (j = 0; j < actual_total; j = j + 1) begin
      have = actual[j];
      key = {have[103:94], have[72:0]};
      received[key].push_back(j);
    end
    for (i = 0; i < record_total; i = i + 1) begin
      want = expected[i];
      if (want[103:94] >= frames_done) begin
        continue;
      end
      key = {want[103:94], want[72:0]};
      if (!received.exists(key) || (received[key].size() == 0)) begin
        fail($sformatf("missing frame %0d copper %0d border %0d area %0d x %0d..%0d y %0d..%0d terminals %0d",
                       want[103:94], want[70], want[71], want[41:26], want[25:13], want[12:0], want[65:54],
                       want[53:42], want[69:66]));
      end else begin
        j = received[key].pop_front();
        have = actual[j];
        if (have[93:74] > want[93:74]) begin
          fail($sformatf("late closure frame %0d y %0d..%0d: after %0d rows, deadline %0d",
                         want[103:94], want[65:54], want[53:42], have[93:74], want[93:74]));
        end else begin
          passes = passes + 1;
        end
      end
    end
    foreach (received[key]) begin
      while (received[key].size() > 0) begin
        j = received[key].pop_front();
        have = actual[j];
        if (have[103:94] >= frames_done) begin
          continue;
        end
        fail($sformatf("extra frame %0d copper %0d border %0d area %0d x %0d..%0d y %0d..%0d terminals %0d",
                       have[103:94], have[70], have[71], have[41:26], have[25:13], have[12:0], have[65:54],
                       have[53:42], have[69:66]));
      end
    end

    // FIGURES
    for (i = 0; i < case_total; i = i + 1) begin
      if ((case_limit[i] > 0) && (case_worst_cycles[i] > case_limit[i])) begin
        fail($sformatf("case %0s: row %0d takes %0d cycles, above the %0d of the design note", case_name[i],
                       case_worst_row[i], case_worst_cycles[i], case_limit[i]));
      end else if (case_limit[i] > 0) begin
        passes = passes + 1;
      end
      if (case_rows[i] > 0) begin
        $display("CASE %0s: %0d timed rows, worst row %0d takes %0d cycles for %0d runs, with %0d ops, %0d chase steps and %0d label-wait cycles; at most %0d chase steps and %0d wait cycles in a row, deepest find %0d, %0d live labels, %0d rows over %0d",
                 case_name[i], case_rows[i], case_worst_row[i], case_worst_cycles[i], case_worst_runs[i],
                 case_worst_ops[i], case_worst_chase[i], case_worst_wait[i], case_most_chase[i], case_most_wait[i], case_deepest[i],
                 case_most_live[i], case_over[i], ROW_BUDGET);
      end
      if (case_closing[i] >= 0) begin
        $display("CLOSING %0s: slowest closing pass %0d cycles", case_name[i], case_closing[i]);
      end
      if ((case_relabels[i] > 0) || (case_pair_closed[i] > 0)) begin
        $display("HELD %0s: %0d merges relabel a held word, %0d followed at once by a flush of the winner (%0d with the fold in flight), %0d closures of a relabelled held word (%0d with the fold in flight), %0d closures of a paired op's new component",
                 case_name[i], case_relabels[i], case_relabel_flush[i], case_flush_folding[i], case_relabel_close[i],
                 case_close_folding[i], case_pair_closed[i]);
      end
      if (case_pairs[i] > 0) begin
        $display("PAIRS %0s: %0d paired ops, at most %0d in a row", case_name[i], case_pairs[i], case_most_pairs[i]);
      end
    end
    for (i = 0; i < stretch_total; i = i + 1) begin
      if (stretch_rows[i] == 0) begin
        continue;
      end
      mean_tenths = (10 * stretch_cycles[i] + stretch_rows[i] / 2) / stretch_rows[i];
      excess_tenths = mean_tenths - 10 * ROW_BUDGET;
      if (stretch_margin[i] >= 0) begin
        lasts = stretch_margin[i];
      end else if (excess_tenths > 0) begin
        lasts = (10 * BACKLOG_MARGIN) / excess_tenths;
      end else begin
        lasts = -1;
      end
      $display("STRETCH %0s: %0d rows in %0d cycles, %0d.%0d a row, worst %0d; backlog %0d cycles after the last row, peak %0d; the %0d-cycle margin %0s",
               case_name[stretch_case[i]], stretch_rows[i], stretch_cycles[i], mean_tenths / 10, mean_tenths % 10,
               stretch_worst[i], stretch_backlog[i], stretch_peak[i], BACKLOG_MARGIN,
               (lasts < 0) ? "is never used up" :
               $sformatf("lasts %0d consecutive rows (%0s)", lasts, (stretch_margin[i] >= 0) ? "measured" : "at the mean rate"));
    end
    $display("tracker_tb: %0d runs, %0d rows, %0d closures expected, %0d received, %0d cycles",
             run_total, row_total, record_total, actual_total, cycle);
    $display("tracker_tb: deepest find %0d steps (bound %0d), most live labels %0d (bound %0d), %0d finds started from an alias",
             deepest, `FIND_DEPTH_BOUND, most_live, `LIVE_LABEL_BOUND, alias_hits);
    $display("tracker_tb: chase steps and label waits checked in %0d rows and closing passes (bounds %0d a run above, %0d and %0d cycles)",
             bound_rows, `ROW_CHASE_PER_ENTRY, `LABEL_WAIT_BOUND, `LABEL_WAIT_FIRST_BOUND);
    $display("tracker_tb: %0d label age checks, %0d wrong", age_checks, age_errors);
    $display("tracker_tb: %0d path compressions checked, %0d with a wrong epoch; %0d labels issued again after a closure from a held statistics word",
             compress_checks, compress_errors, active_reissues);
    $display("tracker_tb: %0d rows checked against the pairing rule, %0d wrong", pair_checks, pair_errors);
    for (i = 0; i < row_total; i = i + 1) begin
      if (rows[i][30]) begin
        break;
      end
    end
    if (i < row_total) begin
      $display("tracker_tb: ST held %0d times for %0d cycles, the request ring full in %0d held cycles (at most %0d of %0d entries), ops refused for ring room in %0d",
               holds, `HOLD_CYCLES, hold_full_cycles, hold_peak, RING, hold_refused);
      if (hold_peak < RING) begin
        fail($sformatf("ST held %0d times, but the request ring never filled (at most %0d of %0d entries)", holds,
                       hold_peak, RING));
      end else begin
        passes = passes + 1;
      end
    end
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
