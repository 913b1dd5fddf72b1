`timescale 1ns / 1ps

module extractor_tb;

  localparam WIDTH = 8192;
  localparam LINE_PERIOD = 560;
  localparam MAX_RUNS = 280;
  localparam MAX_ROWS = 4096;
  localparam START_LATENCY = 4;   // cycles between the row start and its first word

  typedef bit [WIDTH - 1:0] row_t;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.25 clk = ~clk;

  // LINE INPUTS
  reg [15:0] in_data = 16'd0;
  reg        in_valid = 1'b0;
  reg [8:0]  in_beat = 9'd0;
  reg        in_line_start = 1'b0;
  reg        in_frame_start = 1'b0;
  reg        frame_parity = 1'b1;
  reg        seq_end = 1'b0;

  wire        run_read_enable;
  wire [3:0]  run_read_slot;
  wire [7:0]  run_read_word;
  reg  [31:0] read_stage_1;
  reg  [31:0] read_stage_2;
  wire        run_valid;
  reg         run_ready = 1'b0;
  wire [12:0] run_start;
  wire [12:0] run_end;
  wire        run_copper;
  wire        run_row_first;
  wire        run_row_last;
  wire        run_frame_first;
  wire        run_frame_last;
  wire        run_parity;
  wire        run_cut;
  wire        run_lag;
  wire        run_next_valid;
  wire [12:0] run_next_end;
  reg         run_next_ready = 1'b0;
  wire        ev_row_cut;
  wire        ev_track_lag;
  wire [8:0]  run_count;
  wire        run_count_valid;

  run_extractor u_extractor (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .in_data (in_data), .in_valid (in_valid), .in_beat (in_beat),
    .in_line_start (in_line_start), .in_frame_start (in_frame_start),
    .frame_parity (frame_parity), .seq_end (seq_end),
    .run_read_enable (run_read_enable), .run_read_slot (run_read_slot),
    .run_read_word (run_read_word), .run_read_data (read_stage_2),
    .run_valid (run_valid), .run_ready (run_ready),
    .run_start (run_start), .run_end (run_end), .run_copper (run_copper),
    .run_row_first (run_row_first), .run_row_last (run_row_last),
    .run_frame_first (run_frame_first), .run_frame_last (run_frame_last),
    .run_parity (run_parity), .run_cut (run_cut), .run_lag (run_lag),
    .run_next_valid (run_next_valid), .run_next_end (run_next_end), .run_next_ready (run_next_ready),
    .ev_row_cut (ev_row_cut), .ev_track_lag (ev_track_lag),
    .run_count (run_count), .run_count_valid (run_count_valid)
  );

  // ROWS
  // Every row sent, with its frame tags and the measurement it belongs to
  row_t   pixels [0:MAX_ROWS - 1];
  int     change_total [0:MAX_ROWS - 1];
  bit     tag_frame_first [0:MAX_ROWS - 1];
  bit     tag_frame_last [0:MAX_ROWS - 1];
  bit     tag_parity [0:MAX_ROWS - 1];
  string  row_pattern [0:MAX_ROWS - 1];
  bit     row_timed [0:MAX_ROWS - 1];
  int     row_model [0:MAX_ROWS - 1];
  int     rows_sent = 0;

  integer cycle = 0;
  integer failures = 0;
  integer checks = 0;

  task automatic fail(input string text);
    failures++;
    if (failures <= 30) $display("FAIL %s", text);
  endtask

  // Checks of a whole run always print
  task automatic fail_total(input string text);
    failures++;
    $display("FAIL %s", text);
  endtask

  // A row from its colour change columns; a change at c sets pixel c apart from c - 1
  function automatic row_t row_of_changes(input bit [WIDTH - 1:0] change, input bit colour);
    row_t row;
    for (int x = 0; x < WIDTH; x++) begin
      if (x > 0 && change[x]) colour = ~colour;
      row[x] = colour;
    end
    return row;
  endfunction

  function automatic int changes_in(input row_t row, input int first, input int last);
    int count = 0;
    for (int x = (first < 1) ? 1 : first; x <= last; x++) begin
      if (row[x] != row[x - 1]) count++;
    end
    return count;
  endfunction

  // ROW COST MODEL
  // Words of group 0 and of flagged 128-pixel groups cost max(1, ceil(e / 2))
  // cycles, and the row's last run takes a cycle of its own after a pair.
  function automatic int model_cycles(input row_t row);
    int cycles = 0;
    int emitted = 0;
    bit cut = changes_in(row, 1, WIDTH - 1) >= MAX_RUNS;
    int last_word = 3;
    for (int w = 4; w < 256; w++) begin
      if (changes_in(row, 128 * (w / 4), 128 * (w / 4) + 127) > 0) last_word = w;
    end
    for (int w = 0; w < 256; w++) begin
      int e;
      if (w >= 4 && changes_in(row, 128 * (w / 4), 128 * (w / 4) + 127) == 0) continue;
      e = changes_in(row, 32 * w, 32 * w + 31);
      if (e == 0) begin
        cycles++;
        if (w == last_word) return cycles;
        continue;
      end
      while (e > 0) begin
        cycles++;
        emitted++;
        e--;
        if (cut && emitted == MAX_RUNS - 1) return cycles;
        if (e == 0 && w == last_word) return cycles;
        if (e > 0) begin
          emitted++;
          e--;
        end
        if (cut && emitted == MAX_RUNS - 1) return cycles + 1;
      end
      if (w == last_word) return cycles + 1;
    end
    return cycles;
  endfunction

  // ROW STORE
  // Twelve slots, read with the row buffer's latency of two cycles
  row_t   store [0:11];
  integer line_count = 0;
  integer line_mark = -1000;
  integer line_slot = 0;

  function automatic int macro_of(input int slot);
    return slot % 6;
  endfunction

  always @(posedge clk) begin
    if (run_read_enable) begin
      read_stage_1 <= store[run_read_slot][32 * run_read_word +: 32];
    end else begin
      read_stage_1 <= 32'hxxxxxxxx;
    end
    read_stage_2 <= read_stage_1;
  end

  // Port B of the macro that the line writes is busy in cycles mark + 2w + 3
  always @(posedge clk) begin
    int since;
    since = cycle - line_mark;
    if (run_read_enable && macro_of(run_read_slot) == macro_of(line_slot) && since >= 3 && since <= 513
        && since % 2 == 1) begin
      fail($sformatf("read of slot %0d word %0d while line %0d writes its macro", run_read_slot, run_read_word,
                     line_count - 1));
    end
  end

  // LINE DRIVER
  // Inputs change on the falling edge, so the gated flag registers and the
  // other flops sample them alike.
  task automatic send_line(input int r, input int period);
    int slot = line_count % 12;
    @(negedge clk);
    store[slot] = pixels[r];
    line_slot = slot;
    line_mark = cycle;
    line_count++;
    if (tag_frame_first[r]) frame_parity = ~frame_parity;
    for (int beat = 0; beat < 512; beat++) begin
      in_valid = 1'b1;
      in_beat = beat;
      in_line_start = (beat == 0);
      in_frame_start = (beat == 0) && tag_frame_first[r];
      in_data = pixels[r][16 * beat +: 16];
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_line_start = 1'b0;
    in_frame_start = 1'b0;
    in_data = 16'd0;
    repeat (period - 513) @(negedge clk);
  endtask

  task automatic end_sequence();
    @(negedge clk);
    seq_end = 1'b1;
    @(negedge clk);
    seq_end = 1'b0;
    repeat (20) @(negedge clk);
  endtask

  // A frame of the given rows; the caller decides whether a sequence end follows
  int frame_rows [$];

  task automatic add_row(input row_t row, input string pattern, input bit timed);
    int r = rows_sent + frame_rows.size();
    pixels[r] = row;
    change_total[r] = changes_in(row, 1, WIDTH - 1);
    row_pattern[r] = pattern;
    row_timed[r] = timed;
    row_model[r] = timed ? model_cycles(row) : 0;
    frame_rows.push_back(r);
  endtask

  task automatic send_frame(input bit sequence_end, input int period);
    foreach (frame_rows[i]) begin
      int r = frame_rows[i];
      tag_frame_first[r] = (i == 0);
      tag_frame_last[r] = (i == frame_rows.size() - 1);
      // The parity toggles at every frame mark, from 1 after reset
      tag_parity[r] = ~frame_parity;
    end
    foreach (frame_rows[i]) begin
      rows_sent++;
      send_line(frame_rows[i], period);
    end
    frame_rows.delete();
    if (sequence_end) end_sequence();
  endtask

  // CONSUMER
  // Mode 0 takes none, lane 0 or both at random, 1 takes both every cycle,
  // 2 takes nothing and 3 takes lane 0 alone.
  int take_mode = 0;

  always @(posedge clk) begin
    int choice;
    case (take_mode)
      0: choice = $urandom_range(0, 2);
      1: choice = 2;
      2: choice = 0;
      default: choice = 1;
    endcase
    run_ready <= (choice >= 1);
    run_next_ready <= (choice == 2);
  end

  // RUN CHECK
  // Runs are taken in order. Run k of a row starts after run k - 1 and keeps
  // its colour up to the next change, except the 280th run of a row of 280 or
  // more changes and the last run of a lag cut, which end at column 8191.
  integer check_row = 0;
  integer check_index = 0;
  integer check_start = 0;
  integer lag_rows = 0;
  integer lag_unstarted = 0;
  integer runs_taken = 0;
  integer two_lane_takes = 0;
  integer row_runs [0:MAX_ROWS - 1];
  integer row_first_take [0:MAX_ROWS - 1];
  integer row_last_take [0:MAX_ROWS - 1];
  integer count_queue [$];

  task automatic check_run(input int start, input int last, input bit copper, input bit row_first,
                           input bit row_last, input bit frame_first, input bit frame_last, input bit parity,
                           input bit cut, input bit lag, input int lane);
    int r = check_row;
    bit cut_row;
    int expected_end;
    string where;
    if (r >= rows_sent) begin
      fail($sformatf("lane %0d run %0d-%0d taken with no row sent", lane, start, last));
      return;
    end
    cut_row = change_total[r] >= MAX_RUNS;
    expected_end = WIDTH - 1;
    for (int x = check_start + 1; x < WIDTH; x++) begin
      if (pixels[r][x] != pixels[r][check_start]) begin
        expected_end = x - 1;
        break;
      end
    end
    if (cut_row && check_index == MAX_RUNS - 1) expected_end = WIDTH - 1;
    if (lag) expected_end = WIDTH - 1;
    where = $sformatf("row %0d (%s) run %0d lane %0d", r, row_pattern[r], check_index, lane);
    checks++;
    if (start != check_start || last != expected_end) begin
      fail($sformatf("%s: %0d-%0d, expected %0d-%0d", where, start, last, check_start, expected_end));
    end
    if (copper != pixels[r][check_start] && !(lag && check_start == 0 && !copper)) begin
      fail($sformatf("%s: colour %0d", where, copper));
    end
    if (row_first != (check_index == 0) || row_last != (last == WIDTH - 1)) begin
      fail($sformatf("%s: row first %0d last %0d", where, row_first, row_last));
    end
    if (frame_first != tag_frame_first[r] || frame_last != tag_frame_last[r] || parity != tag_parity[r]) begin
      fail($sformatf("%s: frame first %0d last %0d parity %0d", where, frame_first, frame_last, parity));
    end
    if (cut != (cut_row || lag)) fail($sformatf("%s: cut %0d", where, cut));
    if (lag && !row_last) fail($sformatf("%s: lag on a run that is not the last", where));
    runs_taken++;
    if (check_index == 0) row_first_take[r] = cycle;
    if (last == WIDTH - 1) begin
      row_last_take[r] = cycle;
      row_runs[r] = check_index + 1;
      if (lag) lag_rows++;
      if (lag && check_index == 0) lag_unstarted++;
      if (count_queue.size() == 0) begin
        fail($sformatf("%s: no run count before the row's last run", where));
      end else begin
        int count = count_queue.pop_front();
        if (count != check_index + 1) fail($sformatf("%s: run count %0d for %0d runs", where, count, check_index + 1));
      end
      check_row++;
      check_index = 0;
      check_start = 0;
    end else begin
      check_index++;
      check_start = last + 1;
    end
  endtask

  integer row_cut_events = 0;
  integer lag_events = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (run_count_valid) count_queue.push_back(run_count);
    if (ev_row_cut) row_cut_events++;
    if (ev_track_lag) lag_events++;
    if (run_valid && run_ready) begin
      check_run(run_start, run_end, run_copper, run_row_first, run_row_last, run_frame_first, run_frame_last,
                run_parity, run_cut, run_lag, 0);
      if (run_next_valid && run_next_ready) begin
        two_lane_takes++;
        check_run(run_row_last ? 0 : run_end + 1, run_next_end, u_extractor.next_copper, run_row_last,
                  run_next_end == WIDTH - 1, u_extractor.next_frame_first, u_extractor.next_frame_last,
                  u_extractor.next_parity, u_extractor.next_cut, u_extractor.next_lag, 1);
      end
    end
    if (run_next_valid && !run_valid) fail("lane 1 valid without lane 0");
  end

  // ROW TIMING
  // Cycles from the extractor's row start to the cycle that emits the row's
  // last run, against the cost model for rows taken at two runs a cycle.
  integer start_rows = 0;
  integer final_rows = 0;
  integer row_start_cycle [0:MAX_ROWS - 1];
  integer row_cycles [0:MAX_ROWS - 1];

  always @(posedge clk) begin
    if (u_extractor.start_row) begin
      row_start_cycle[start_rows] = cycle;
      start_rows++;
    end
    if (u_extractor.emit_final) begin
      row_cycles[final_rows] = cycle - row_start_cycle[final_rows];
      if (row_timed[final_rows]) begin
        checks++;
        if (row_cycles[final_rows] != START_LATENCY + row_model[final_rows]) begin
          fail($sformatf("row %0d (%s): %0d cycles, model %0d", final_rows, row_pattern[final_rows],
                         row_cycles[final_rows], START_LATENCY + row_model[final_rows]));
        end
      end
      final_rows++;
    end
  end

  // PATTERNS
  function automatic row_t random_row(input int count, input int span);
    bit [WIDTH - 1:0] change = '0;
    int placed = 0;
    if (count > span - 1) count = span - 1;
    while (placed < count) begin
      int x = $urandom_range(1, span - 1);
      if (!change[x]) begin
        change[x] = 1'b1;
        placed++;
      end
    end
    return row_of_changes(change, $urandom_range(0, 1));
  endfunction

  // e changes in each of the given words, at random bits
  function automatic row_t word_row(input int e, input int words [4], input bit colour);
    bit [WIDTH - 1:0] change = '0;
    foreach (words[i]) begin
      int placed = 0;
      int limit = (words[i] == 0) ? 31 : 32;
      int count = (e > limit) ? limit : e;
      for (int k = 0; k < i; k++) if (words[k] == words[i]) count = 0;
      while (placed < count) begin
        int bit_index = $urandom_range((words[i] == 0) ? 1 : 0, 31);
        if (!change[32 * words[i] + bit_index]) begin
          change[32 * words[i] + bit_index] = 1'b1;
          placed++;
        end
      end
    end
    return row_of_changes(change, colour);
  endfunction

  // Changes in a lead word, in words of two, in a tail word and in an extra word
  function automatic row_t cut_row(input int lead, input int pairs, input int tail, input int extra);
    bit [WIDTH - 1:0] change = '0;
    int w = 1;
    for (int i = 0; i < lead; i++) change[32 * w + 5 + i] = 1'b1;
    if (lead > 0) w++;
    for (int i = 0; i < pairs; i++) begin
      change[32 * w + 3] = 1'b1;
      change[32 * w + 20] = 1'b1;
      w++;
    end
    for (int i = 0; i < tail; i++) change[32 * w + 2 * i + 1] = 1'b1;
    w++;
    for (int i = 0; i < extra; i++) change[32 * w + 3 * i] = 1'b1;
    return row_of_changes(change, 1'b1);
  endfunction

  // One change at each listed column
  function automatic row_t columns_row(input int columns [$], input bit colour);
    bit [WIDTH - 1:0] change = '0;
    foreach (columns[i]) change[columns[i]] = 1'b1;
    return row_of_changes(change, colour);
  endfunction

  // 17 to 20 changes at the start of each 512-pixel group, bare from 7904
  function automatic row_t cluster_row();
    row_t row = '0;
    bit colour = 1'b1;
    for (int x = 0; x < WIDTH; x++) begin
      int offset = x % 512;
      int count = (x / 512 < 2) ? 20 : 17;
      if (x == 7904 || (offset >= 1 && offset <= count)) colour = ~colour;
      row[x] = colour;
    end
    return row;
  endfunction

  // Five changes in the first word of each of 55 groups, then a wide bare run
  function automatic row_t reach_row();
    bit [WIDTH - 1:0] change = '0;
    for (int g = 0; g < 55; g++) begin
      for (int i = 1; i <= 5; i++) change[128 * g + 2 * i] = 1'b1;
    end
    return row_of_changes(change, 1'b1);
  endfunction

  // The most word cycles under the cost model: seven words of 31 changes, one
  // of 5 and one of 3 in groups 1 to 9, and one change in each group from 10
  function automatic row_t heaviest_row();
    bit [WIDTH - 1:0] change = '0;
    int sizes [9] = '{31, 31, 31, 31, 31, 31, 31, 5, 3};
    for (int g = 1; g <= 9; g++) begin
      for (int i = 0; i < sizes[g - 1]; i++) change[128 * g + i] = 1'b1;
    end
    for (int g = 10; g < 64; g++) change[128 * g + 40] = 1'b1;
    return row_of_changes(change, 1'b0);
  endfunction

  // Eight rows of 279 changes with nothing taken until the given line
  task automatic lag_case(input int resume);
    automatic int resume_line = line_count + resume;
    take_mode = 2;
    fork
      begin
        while (line_count <= resume_line) @(posedge clk);
        repeat (250) @(posedge clk);
        take_mode = 0;
      end
    join_none
    for (int i = 0; i < 8; i++) add_row(random_row(279, WIDTH), "lag", 1'b0);
    send_frame(1'b0, LINE_PERIOD);
    for (int i = 0; i < 4; i++) add_row(random_row($urandom_range(0, 300), WIDTH), "after_lag", 1'b0);
    send_frame(1'b1, LINE_PERIOD);
    wait_taken();
  endtask

  // Every row sent taken, resumed on a clock edge like the line driver
  task automatic wait_taken();
    while (check_row != rows_sent) @(posedge clk);
  endtask

  // MEASUREMENT
  // Extractor cycles of each row, and runs a cycle from the row's first take
  // to its last
  task automatic measure(input string pattern, input int count);
    int first = rows_sent;
    int worst = 0;
    int total = 0;
    int runs = 0;
    int span = 0;
    take_mode = 1;
    for (int i = 0; i < count; i++) begin
      bit [WIDTH - 1:0] change = '0;
      case (pattern)
        "one_change_a_word": begin
          for (int w = 1; w < 256; w++) change[32 * w + $urandom_range(0, 31)] = 1'b1;
          change[$urandom_range(1, 31)] = 1'b1;
          add_row(row_of_changes(change, 1'b0), pattern, 1'b1);
        end
        "cluster": add_row(cluster_row(), pattern, 1'b1);
        "reach": add_row(reach_row(), pattern, 1'b1);
        "heaviest": add_row(heaviest_row(), pattern, 1'b1);
        "four_a_word": begin
          for (int w = 1; w <= 69; w++) for (int k = 0; k < 4; k++) change[32 * w + 8 * k] = 1'b1;
          add_row(row_of_changes(change, 1'b1), pattern, 1'b1);
        end
        default: add_row(random_row(279, WIDTH), pattern, 1'b1);
      endcase
    end
    send_frame(1'b1, LINE_PERIOD);
    wait_taken();
    repeat (10) @(posedge clk);
    for (int r = first; r < rows_sent; r++) begin
      if (row_cycles[r] > worst) worst = row_cycles[r];
      total += row_cycles[r];
      runs += row_runs[r];
      span += row_last_take[r] - row_first_take[r] + 1;
    end
    $display("MEASURE pattern=%s rows=%0d runs=%0d max=%0d mean=%0.1f runs_per_cycle=%0.2f", pattern, count,
             runs / count, worst, real'(total) / count, real'(runs) / span);
    take_mode = 0;
  endtask

  // CASES
  initial begin
    int seed;
    int rows;
    int r;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("rows=%d", rows)) rows = 200;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Words with 0 to 32 changes, four words a row
    for (int e = 0; e <= 32; e++) begin
      automatic int words [4] = '{0, 1 + e, 127 + e, 255};
      add_row(word_row(e, words, e % 2), $sformatf("word_%0d", e), 1'b0);
      if (frame_rows.size() == 6) send_frame(e % 12 == 5, LINE_PERIOD);
    end
    send_frame(1'b1, LINE_PERIOD);

    // Group and beat edges
    begin
      int columns [$];
      for (int g = 1; g < 64; g += 3) columns.push_back(128 * g);
      add_row(columns_row(columns, 1'b1), "group_first_pixel", 1'b0);
      columns.delete();
      for (int g = 1; g < 64; g += 5) columns.push_back(128 * g - 1);
      add_row(columns_row(columns, 1'b0), "group_last_pixel", 1'b0);
      columns.delete();
      for (int g = 2; g < 64; g += 7) begin
        columns.push_back(128 * g - 1);
        columns.push_back(128 * g);
      end
      add_row(columns_row(columns, 1'b0), "pixel_at_group_edge", 1'b0);
      columns.delete();
      for (int b = 1; b < 512; b += 9) columns.push_back(16 * b);
      add_row(columns_row(columns, 1'b1), "beat_edges", 1'b0);
      columns.delete();
      columns.push_back(8191);
      add_row(columns_row(columns, 1'b0), "last_pixel", 1'b0);
      columns.delete();
      columns.push_back(1);
      add_row(columns_row(columns, 1'b1), "second_pixel", 1'b0);
      columns.delete();
      add_row(columns_row(columns, 1'b1), "all_copper", 1'b0);
      add_row(columns_row(columns, 1'b0), "all_bare", 1'b0);
      send_frame(1'b0, LINE_PERIOD);
    end

    // Rows of 278 to 284 changes. Run 279 is the first of its cycle with run
    // 280 cut as the second, or the first of a cycle after a pair.
    add_row(cut_row(0, 139, 1, 5), "cut_second_odd", 1'b0);
    add_row(cut_row(0, 139, 6, 0), "cut_second_even", 1'b0);
    add_row(cut_row(1, 138, 5, 0), "cut_first", 1'b0);
    add_row(cut_row(0, 139, 2, 0), "cut_exact", 1'b0);
    add_row(cut_row(0, 139, 0, 0), "changes_278", 1'b0);
    add_row(cut_row(1, 139, 0, 0), "changes_279", 1'b0);
    send_frame(1'b1, LINE_PERIOD);

    // The same, timed against the cost model with both lanes taken every cycle
    take_mode = 1;
    add_row(cut_row(0, 139, 1, 5), "cut_second_odd", 1'b1);
    add_row(cut_row(0, 139, 6, 0), "cut_second_even", 1'b1);
    add_row(cut_row(1, 138, 5, 0), "cut_first", 1'b1);
    add_row(cut_row(1, 139, 0, 0), "changes_279", 1'b1);
    for (int e = 0; e <= 32; e += 4) begin
      automatic int words [4] = '{0, 1 + e, 127 + e, 255};
      add_row(word_row(e, words, 1'b0), $sformatf("word_%0d", e), 1'b1);
    end
    send_frame(1'b1, LINE_PERIOD);
    wait_taken();
    take_mode = 0;

    // Lag cuts: nothing is taken until the middle of the seventh line, so the
    // first row is cut while it is read, and then until the ninth line, so
    // later rows are also cut before they start
    lag_case(6);
    lag_case(8);
    checks++;
    if (lag_rows - lag_unstarted == 0 || lag_unstarted == 0) begin
      fail_total($sformatf("lag cuts: %0d rows, %0d of them before the row started", lag_rows, lag_unstarted));
    end

    // Random rows in frames of one to six, some with a longer line period
    r = 0;
    while (r < rows) begin
      automatic int length = $urandom_range(1, 6);
      for (int i = 0; i < length; i++) begin
        automatic int kind = $urandom_range(0, 5);
        case (kind)
          0: add_row(random_row($urandom_range(0, 40), WIDTH), "random_sparse", 1'b0);
          1: add_row(random_row($urandom_range(200, 320), WIDTH), "random_dense", 1'b0);
          2: add_row(random_row($urandom_range(150, 300), $urandom_range(200, 2000)), "random_clustered", 1'b0);
          3: add_row(random_row(279, WIDTH), "random_280_runs", 1'b0);
          4: begin
            int words [4];
            foreach (words[k]) words[k] = $urandom_range(0, 255);
            add_row(word_row($urandom_range(0, 32), words, $urandom_range(0, 1)), "random_words", 1'b0);
          end
          default: add_row(random_row($urandom_range(0, 279), WIDTH), "random", 1'b0);
        endcase
      end
      r += length;
      send_frame(r >= rows || $urandom_range(0, 2) == 0, LINE_PERIOD + (($urandom_range(0, 3) == 0) ? $urandom_range(1, 200) : 0));
    end
    wait_taken();

    // Row times with both lanes taken every cycle
    measure("one_change_a_word", 4);
    measure("cluster", 4);
    measure("reach", 4);
    measure("heaviest", 2);
    measure("four_a_word", 2);
    measure("random_280_runs", 20);

    repeat (20) @(posedge clk);
    checks++;
    begin
      automatic int cut_expected = 0;
      for (int i = 0; i < rows_sent; i++) if (change_total[i] >= MAX_RUNS) cut_expected++;
      if (row_cut_events != cut_expected) fail_total($sformatf("%0d row cut events for %0d rows", row_cut_events,
                                                         cut_expected));
    end
    $display("RUNS rows=%0d runs=%0d two_lane_takes=%0d lag_rows=%0d lag_unstarted=%0d lag_events=%0d cut_rows=%0d",
             rows_sent, runs_taken, two_lane_takes, lag_rows, lag_unstarted, lag_events, row_cut_events);
    $display("%0d passed, %0d failed", checks - failures, failures);
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 2000000;
    repeat (limit) @(posedge clk);
    $display("FAIL timeout after %0d cycles: %0d rows sent, %0d taken", limit, rows_sent, check_row);
    $finish;
  end

endmodule
