// Overlap sweep of a row's runs against the previous row's run list.
module tracker_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        row_start,
  input  wire        row_has_current,
  input  wire [8:0]  prev_count,
  input  wire        prev_first_copper,
  output reg         busy,
  output reg  [8:0]  current_count,
  output reg  [8:0]  current_words,
  output reg         current_first_copper,

  output wire        list_read_enable,
  output wire [8:0]  list_read_address,
  input  wire [63:0] list_read_data,

  input  wire        run_valid,
  output wire        run_ready,
  input  wire [12:0] run_start,
  input  wire [12:0] run_end,
  input  wire        run_copper,
  input  wire        run_row_last,
  input  wire        run_next_valid,
  output wire        run_next_ready,
  input  wire [12:0] run_next_end,

  output wire        op_valid,
  input  wire        op_ready,
  output wire        op_find,
  output wire        op_find_connect,
  output wire [8:0]  op_label,
  output wire [41:0] op_delta,
  output wire        op_entry_copper,
  output wire        op_run_valid,
  output wire        op_run_first,
  output wire        op_run_last,
  output wire        op_run_new,
  output wire        op_touched_connect,
  output wire [12:0] op_run_start,
  output wire [12:0] op_run_end,
  output wire        op_run_copper,
  output wire [8:0]  op_run_index,
  output wire        op_pair,
  output wire [12:0] op_second_end
);

  localparam DEPTH = 8;

  integer i;

  // WINDOW OF PREVIOUS-ROW RUNS
  wire [12:0] entry_end    [0:DEPTH-1];
  reg [DEPTH-1:0] entry_copper;
  wire [8:0]  entry_label  [0:DEPTH-1];
  wire [41:0] entry_delta  [0:DEPTH-1];
  reg [DEPTH-1:0] entry_touched;
  reg [3:0]  count;

  // FETCH
  reg [8:0]  fetch_index;
  reg [8:0]  fetch_limit;
  reg        fetch_copper;
  reg [12:0] fetch_start;
  reg        read_stage1;
  reg        read_stage2;

  // CURRENT RUN
  // The current run is lane 0 itself, so a paired op that takes both lanes
  // has the next two runs in the lanes for the next cycle. Only the state
  // of the run's ops is kept here, and a take clears it.
  reg        current_issued;
  reg        current_connected;
  reg        runs_done;

  wire        current_valid  = busy && !runs_done && run_valid;
  wire [12:0] current_start  = run_start;
  wire [12:0] current_end    = run_end;
  wire        current_copper = run_copper;
  wire        current_last   = run_row_last;

  // A read in flight holds two window places, since its word can be packed.
  wire fetch_done = (fetch_index == fetch_limit);
  wire no_more_entries = fetch_done && !read_stage1 && !read_stage2;
  wire [4:0] occupancy = {1'b0, count} + {3'b000, read_stage1, 1'b0} + {3'b000, read_stage2, 1'b0};

  assign list_read_enable = busy && !fetch_done && (occupancy <= DEPTH - 2);
  assign list_read_address = fetch_index;

  wire entry0_valid = (count >= 4'd1);
  wire entry1_valid = (count >= 4'd2);

  // CLASSIFICATION AGAINST THE CURRENT RUN
  wire entry0_same  = (entry_copper[0] == current_copper);
  wire entry0_after = (entry_end[0] > current_end);
  wire entry0_equal = (entry_end[0] == current_end);
  wire entry0_stays = entry0_after || (entry0_equal && entry_copper[0] && !current_copper);
  wire entry0_done  = entry0_after || (entry0_equal && !current_copper);
  wire entry0_find  = entry0_same ? !entry_touched[0] : (!entry0_stays && !entry_touched[0]);

  wire entry1_same  = (entry_copper[1] == current_copper);
  wire entry1_after = (entry_end[1] > current_end);
  wire entry1_equal = (entry_end[1] == current_end);
  wire entry1_stays = entry1_after || (entry1_equal && entry_copper[1] && !current_copper);
  wire entry1_done  = entry1_after || (entry1_equal && !current_copper);
  wire entry1_find  = entry1_same ? !entry_touched[1] : (!entry1_stays && !entry_touched[1]);

  // CURRENT-RUN STEP
  // A run's examined entries are a retiring prefix, then at most one entry
  // that stays for the next run. A step takes at most one find.
  wire run_take0 = current_valid && entry0_valid;
  wire run_take1 = run_take0 && !entry0_done && entry1_valid && !(entry0_find && entry1_find);
  wire [1:0] run_taken = {1'b0, run_take0} + {1'b0, run_take1};
  wire run_last_done = run_take1 ? entry1_done : (run_take0 && entry0_done);
  wire run_complete = current_valid && (run_last_done || (no_more_entries && (count == {2'b00, run_taken})));
  wire run_pop0 = run_take0 && !entry0_stays;
  wire run_pop1 = run_take1 && !entry1_stays;
  wire run_mark0 = run_take0 && entry0_same;
  wire run_mark1 = run_take1 && entry1_same;
  wire run_find0 = run_take0 && entry0_find;
  wire run_find1 = run_take1 && entry1_find;
  wire run_touched_connect = run_take0 && entry0_same && entry_touched[0];
  wire run_connected = current_connected || run_mark0 || run_mark1;

  // TAIL STEP
  // After the row's last run, or in the frame's closing pass, every entry
  // left retires.
  wire tail_mode  = busy && !current_valid && runs_done;
  wire tail_take0 = tail_mode && entry0_valid;
  wire tail_take1 = tail_take0 && entry1_valid && (entry_touched[0] || entry_touched[1]);
  wire tail_find0 = tail_take0 && !entry_touched[0];
  wire tail_find1 = tail_take1 && !entry_touched[1];

  // PAIRED OP
  // Lane 1 joins a run that has issued nothing yet when both runs end
  // inside the window's first entry, which an earlier run took. The run of
  // that entry's colour is then a pure split and the other one is new, so
  // neither needs a find. A row's last run ends at 8191 and never pairs
  // with the next row's first run.
  wire pair = current_valid && !current_issued && run_next_valid && (run_next_end > current_end) &&
              entry0_valid && entry_touched[0] && (entry_end[0] > run_next_end);

  // OP
  wire find0 = run_find0 || tail_find0;
  wire find1 = run_find1 || tail_find1;
  wire pop0 = run_pop0 || tail_take0;
  wire pop1 = run_pop1 || tail_take1;

  assign op_find = find0 || find1;
  assign op_find_connect = find0 ? entry0_same && current_valid : entry1_same && current_valid;
  assign op_label = find0 ? entry_label[0] : entry_label[1];
  assign op_delta = find0 ? entry_delta[0] : entry_delta[1];
  assign op_entry_copper = find1 ? entry_copper[1] : entry_copper[0];
  assign op_run_valid = current_valid;
  assign op_run_first = !current_issued;
  assign op_run_last = run_complete;
  assign op_run_new = (run_complete && !run_connected) || pair;
  assign op_touched_connect = run_touched_connect || pair;
  assign op_run_start = current_start;
  assign op_run_end = current_end;
  assign op_run_copper = current_copper;
  assign op_run_index = current_words;
  assign op_pair = pair;
  assign op_second_end = run_next_end;
  assign op_valid = op_find || run_touched_connect || run_complete;

  wire advance = !op_valid || op_ready;
  wire [1:0] pops = advance ? ({1'b0, pop0} + {1'b0, pop1}) : 2'd0;
  wire mark0 = advance && run_mark0;
  wire mark1 = advance && run_mark1;
  wire run_accept = advance && run_complete;

  assign run_ready = run_accept;
  assign run_next_ready = run_accept && pair;

  // PACKED WORDS
  // A packed word holds two runs with no pending fields. Their area and
  // extent are their own, from the last column of the entry before.
  wire        push = read_stage2;
  wire        word_packed = (list_read_data[41:26] == 16'd0);
  wire [1:0]  pushes = push ? (word_packed ? 2'd2 : 2'd1) : 2'd0;
  wire [12:0] packed_first_end = list_read_data[25:13];
  wire [13:0] packed_first_length = {1'b0, packed_first_end} - {1'b0, fetch_start} + 14'd1;
  wire [12:0] packed_second_start = packed_first_end + 13'd1;
  wire [13:0] packed_second_length = {1'b0, list_read_data[63:51]} - {1'b0, packed_first_end};

  wire [12:0] pushed_end   [0:1];
  wire        pushed_copper [0:1];
  wire [8:0]  pushed_label [0:1];
  wire [41:0] pushed_delta [0:1];

  assign pushed_end[0]    = word_packed ? packed_first_end : list_read_data[63:51];
  assign pushed_copper[0] = fetch_copper;
  assign pushed_label[0]  = word_packed ? list_read_data[12:4] : list_read_data[50:42];
  assign pushed_delta[0]  = word_packed ? {2'b00, packed_first_length, fetch_start, packed_first_end} : list_read_data[41:0];
  assign pushed_end[1]    = list_read_data[63:51];
  assign pushed_copper[1] = !fetch_copper;
  assign pushed_label[1]  = list_read_data[50:42];
  assign pushed_delta[1]  = {2'b00, packed_second_length, packed_second_start, list_read_data[63:51]};

  // WINDOW UPDATE
  // An entry loads only when it shifts up or takes a pushed run, so each
  // entry's gate opens on exactly those cycles and its data input has no
  // hold leg.
  reg             next_touched [0:DEPTH-1];
  reg             marked       [0:DEPTH-1];
  reg [4:0]       source;
  reg [DEPTH-1:0] entry_shift;
  reg [DEPTH-1:0] entry_push;
  reg [DEPTH-1:0] push_second;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      marked[i] = entry_touched[i];
    end
    marked[0] = entry_touched[0] || mark0;
    marked[1] = entry_touched[1] || mark1;
    for (i = 0; i < DEPTH; i = i + 1) begin
      source = i + pops;
      next_touched[i] = marked[i];
      entry_shift[i] = 1'b0;
      entry_push[i] = 1'b0;
      push_second[i] = (source != {1'b0, count});
      if (source < count) begin
        if (source < DEPTH) begin
          next_touched[i] = marked[source];
          entry_shift[i] = (pops != 2'd0);
        end
      end else if (source < count + pushes) begin
        next_touched[i] = 1'b0;
        entry_push[i] = 1'b1;
      end
    end
  end

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_window
      reg  [12:0] shifted_end;
      reg         shifted_copper;
      reg  [8:0]  shifted_label;
      reg  [41:0] shifted_delta;
      wire        entry_clk;
      reg  [12:0] stored_end;
      reg  [8:0]  stored_label;
      reg  [41:0] stored_delta;

      // entry one or two places up
      always @(*) begin
        shifted_end    = 13'd0;
        shifted_copper = 1'b0;
        shifted_label  = 9'd0;
        shifted_delta  = 42'd0;
        if (entry + 1 < DEPTH) begin
          shifted_end    = entry_end[entry + 1];
          shifted_copper = entry_copper[entry + 1];
          shifted_label  = entry_label[entry + 1];
          shifted_delta  = entry_delta[entry + 1];
        end
        if ((entry + 2 < DEPTH) && (pops == 2'd2)) begin
          shifted_end    = entry_end[entry + 2];
          shifted_copper = entry_copper[entry + 2];
          shifted_label  = entry_label[entry + 2];
          shifted_delta  = entry_delta[entry + 2];
        end
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_shift[entry] || entry_push[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // Each entry is a register of its own, since the entries have separate
      // gated clocks and an array on several clocks cannot be read as flops.
      always @(posedge entry_clk) begin
        stored_end          <= entry_push[entry] ? pushed_end[push_second[entry]] : shifted_end;
        entry_copper[entry] <= entry_push[entry] ? pushed_copper[push_second[entry]] : shifted_copper;
        stored_label        <= entry_push[entry] ? pushed_label[push_second[entry]] : shifted_label;
        stored_delta        <= entry_push[entry] ? pushed_delta[push_second[entry]] : shifted_delta;
      end

      assign entry_end[entry]   = stored_end;
      assign entry_label[entry] = stored_label;
      assign entry_delta[entry] = stored_delta;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry_touched[i] <= 1'b0;
      end
      count <= 4'd0;
    end else if (row_start) begin
      count <= 4'd0;
    end else begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry_touched[i] <= next_touched[i];
      end
      count <= count - {2'b00, pops} + {2'b00, pushes};
    end
  end

  // FETCH CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index  <= 9'd0;
      fetch_limit  <= 9'd0;
      fetch_copper <= 1'b0;
      fetch_start  <= 13'd0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else begin
      read_stage1 <= list_read_enable;
      read_stage2 <= read_stage1;
      if (row_start) begin
        fetch_index  <= 9'd0;
        fetch_limit  <= prev_count;
        fetch_copper <= prev_first_copper;
        fetch_start  <= 13'd0;
      end else begin
        if (list_read_enable) begin
          fetch_index <= fetch_index + 9'd1;
        end
        if (push) begin
          fetch_start <= list_read_data[63:51] + 13'd1;
          if (!word_packed) begin
            fetch_copper <= !fetch_copper;
          end
        end
      end
    end
  end

  // RUN AND ROW STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy                 <= 1'b0;
      runs_done            <= 1'b1;
      current_issued       <= 1'b0;
      current_connected    <= 1'b0;
      current_count        <= 9'd0;
      current_words        <= 9'd0;
      current_first_copper <= 1'b0;
    end else if (row_start) begin
      busy              <= 1'b1;
      runs_done         <= !row_has_current;
      current_issued    <= 1'b0;
      current_connected <= 1'b0;
      current_count     <= 9'd0;
      current_words     <= 9'd0;
    end else begin
      if (run_accept) begin
        current_issued    <= 1'b0;
        current_connected <= 1'b0;
        current_count     <= current_count + (pair ? 9'd2 : 9'd1);
        current_words     <= current_words + 9'd1;
        if (current_count == 9'd0) begin
          current_first_copper <= current_copper;
        end
        if (current_last) begin
          runs_done <= 1'b1;
        end
      end else if (current_valid && op_valid && op_ready) begin
        current_issued    <= 1'b1;
        current_connected <= run_connected;
      end
      if (busy && runs_done && (count == 4'd0) && no_more_entries) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
