`timescale 1ns / 1ps

module tracker_tb;

  localparam MAX_RUNS = 200000;
  localparam MAX_RECORDS = 40000;
  localparam MAX_ROWS = 8000;
  localparam ROW_BUDGET = 560;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #4.25 clk = !clk;

  // VECTORS
  reg [39:0]  runs [0:MAX_RUNS-1];
  reg [127:0] expected [0:MAX_RECORDS-1];
  reg [31:0]  rows [0:MAX_ROWS-1];
  integer run_total;
  integer record_total;
  integer row_total;
  integer frame_total;
  string folder;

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
  end

  // DRIVER
  reg         started = 1'b0;
  integer     run_index = 0;
  reg [7:0]   gap_left = 8'd0;
  wire [39:0] word = runs[run_index];
  wire        run_valid = started && (run_index < run_total) && (gap_left == 8'd0);
  wire        run_ready;

  always @(posedge clk) begin
    if (started) begin
      if (run_valid && run_ready) begin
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

  // MONITOR
  reg [127:0] actual [0:MAX_RECORDS-1];
  integer actual_total = 0;
  integer rows_done = 0;
  integer frames_done = 0;
  integer cycle = 0;
  integer last_row_cycle = 0;
  integer failures = 0;
  integer passes = 0;
  integer worst_interval = 0;
  integer worst_row = 0;
  integer worst_runs = 0;
  integer interval;
  reg [31:0] row_word;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (comp_valid) begin
      actual[actual_total] <= {24'd0, frames_done[9:0], rows_done[19:0], 1'b0, comp_parity, comp_border,
                               comp_copper, comp_terminals, comp_ymin, comp_ymax, comp_area, comp_xmin, comp_xmax};
      actual_total <= actual_total + 1;
    end
    if (frame_done) begin
      frames_done <= frames_done + 1;
      if (frame_done_parity !== frames_done[0]) begin
        $display("FAIL frame %0d: frame_done_parity %0d", frames_done, frame_done_parity);
        failures = failures + 1;
      end
    end
    if (run_count_valid) begin
      row_word = rows[rows_done];
      interval = cycle - last_row_cycle;
      last_row_cycle <= cycle;
      if (run_count !== row_word[8:0]) begin
        $display("FAIL row %0d: run_count %0d, expected %0d", rows_done, run_count, row_word[8:0]);
        failures = failures + 1;
      end
      // stress rows that follow a row of the same frame are timed
      if (row_word[18] && !row_word[19]) begin
        if (interval > worst_interval) begin
          worst_interval = interval;
          worst_row = rows_done;
          worst_runs = row_word[8:0];
        end
        if ((row_word[8:0] <= 9'd280) && (interval > ROW_BUDGET)) begin
          $display("FAIL row %0d: %0d cycles for %0d runs after %0d runs", rows_done, interval,
                   row_word[8:0], row_word[17:9]);
          failures = failures + 1;
        end else begin
          passes = passes + 1;
        end
      end
      rows_done <= rows_done + 1;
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
                 rows_done, cycle - last_row_cycle, run_count_valid ? run_count : 9'd0, ops, idle_cycles, stall_queue, stall_request,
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

  // CHECK
  reg matched [0:MAX_RECORDS-1];
  integer i;
  integer j;
  integer found;
  reg [127:0] want;
  reg [127:0] have;

  initial begin
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    started = 1'b1;
    gap_left = runs[0][39:32];
    while ((frames_done < frame_total) && (cycle < 600 * row_total + 20000)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    if ((rows_done != row_total) || (frames_done != frame_total)) begin
      $display("FAIL: %0d of %0d rows and %0d of %0d frames done at cycle %0d", rows_done, row_total,
               frames_done, frame_total, cycle);
      failures = failures + 1;
    end
    for (i = 0; i < actual_total; i = i + 1) begin
      matched[i] = 1'b0;
    end
    for (i = 0; i < record_total; i = i + 1) begin
      want = expected[i];
      found = -1;
      for (j = 0; j < actual_total; j = j + 1) begin
        have = actual[j];
        if (!matched[j] && (found < 0) && (have[103:94] == want[103:94]) && (have[72:0] == want[72:0])) begin
          found = j;
        end
      end
      if (found < 0) begin
        failures = failures + 1;
        if (failures < 20) begin
          $display("FAIL missing frame %0d copper %0d border %0d area %0d x %0d..%0d y %0d..%0d terminals %0d",
                   want[103:94], want[70], want[71], want[41:26], want[25:13], want[12:0], want[65:54],
                   want[53:42], want[69:66]);
        end
      end else begin
        matched[found] = 1'b1;
        have = actual[found];
        if (have[93:74] > want[93:74]) begin
          failures = failures + 1;
          $display("FAIL late closure frame %0d y %0d..%0d: after %0d rows, deadline %0d",
                   want[103:94], want[65:54], want[53:42], have[93:74], want[93:74]);
        end else begin
          passes = passes + 1;
        end
      end
    end
    for (j = 0; j < actual_total; j = j + 1) begin
      if (!matched[j]) begin
        failures = failures + 1;
        have = actual[j];
        if (failures < 40) begin
          $display("FAIL extra frame %0d copper %0d border %0d area %0d x %0d..%0d y %0d..%0d terminals %0d",
                   have[103:94], have[70], have[71], have[41:26], have[25:13], have[12:0], have[65:54],
                   have[53:42], have[69:66]);
        end
      end
    end
    $display("tracker_tb: %0d runs, %0d rows, %0d closures expected, %0d received, %0d cycles",
             run_total, row_total, record_total, actual_total, cycle);
    $display("tracker_tb: slowest timed row %0d took %0d cycles for %0d runs", worst_row, worst_interval, worst_runs);
    $display("%0d passed, %0d failed", passes, failures);
    $finish;
  end

endmodule
