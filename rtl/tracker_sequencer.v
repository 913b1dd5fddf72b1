// Overlap sweep of a row's runs against the previous row's run list.
module tracker_sequencer (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        row_start,
  input  wire        row_has_current,
  input  wire [8:0]  prev_count,
  input  wire        prev_first_copper,
  output reg         busy,
  output reg  [8:0]  current_count,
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
  output wire [8:0]  op_run_index
);

  localparam DEPTH = 6;

  integer i;

  // WINDOW OF PREVIOUS-ROW RUNS
  reg [12:0] entry_end     [0:DEPTH-1];
  reg [DEPTH-1:0] entry_copper;
  reg [8:0]  entry_label   [0:DEPTH-1];
  reg [41:0] entry_delta   [0:DEPTH-1];
  reg [DEPTH-1:0] entry_touched;
  reg [2:0]  count;

  // FETCH
  reg [8:0]  fetch_index;
  reg [8:0]  fetch_limit;
  reg        fetch_copper;
  reg        read_stage1;
  reg        read_stage2;

  // CURRENT RUN
  reg        current_valid;
  reg [12:0] current_start;
  reg [12:0] current_end;
  reg        current_copper;
  reg        current_last;
  reg        current_first_op;
  reg        current_connected;
  reg        runs_done;

  wire fetch_done = (fetch_index == fetch_limit);
  wire no_more_entries = fetch_done && !read_stage1 && !read_stage2;
  wire [3:0] occupancy = count + read_stage1 + read_stage2;

  assign list_read_enable = busy && !fetch_done && (occupancy < DEPTH);
  assign list_read_address = fetch_index;

  wire entry0_valid = (count >= 3'd1);
  wire entry1_valid = (count >= 3'd2);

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
  wire run_complete = current_valid && (run_last_done || (no_more_entries && (count == {1'b0, run_taken})));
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

  // OP
  wire find0 = run_find0 || tail_find0;
  wire find1 = run_find1 || tail_find1;
  wire pop0 = run_pop0 || tail_take0;
  wire pop1 = run_pop1 || tail_take1;

  assign op_find = find0 || find1;
  assign op_find_connect = find0 ? entry0_same && current_valid : entry1_same && current_valid;
  assign op_label = find0 ? entry_label[0] : entry_label[1];
  assign op_delta = find0 ? entry_delta[0] : entry_delta[1];
  assign op_entry_copper = find0 ? entry_copper[0] : entry_copper[1];
  assign op_run_valid = current_valid;
  assign op_run_first = current_first_op;
  assign op_run_last = run_complete;
  assign op_run_new = run_complete && !run_connected;
  assign op_touched_connect = run_touched_connect;
  assign op_run_start = current_start;
  assign op_run_end = current_end;
  assign op_run_copper = current_copper;
  assign op_run_index = current_count;
  assign op_valid = op_find || run_touched_connect || run_complete;

  wire advance = !op_valid || op_ready;
  wire [1:0] pops = advance ? ({1'b0, pop0} + {1'b0, pop1}) : 2'd0;
  wire mark0 = advance && run_mark0;
  wire mark1 = advance && run_mark1;
  wire push = read_stage2;
  wire run_accept = advance && run_complete;

  assign run_ready = busy && !runs_done && (!current_valid || run_accept) && !(current_valid && current_last);

  // WINDOW UPDATE
  reg [12:0] next_end     [0:DEPTH-1];
  reg        next_copper  [0:DEPTH-1];
  reg [8:0]  next_label   [0:DEPTH-1];
  reg [41:0] next_delta   [0:DEPTH-1];
  reg        next_touched [0:DEPTH-1];
  reg        marked       [0:DEPTH-1];
  reg [3:0]  source;

  always @(*) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      marked[i] = entry_touched[i];
    end
    marked[0] = entry_touched[0] || mark0;
    marked[1] = entry_touched[1] || mark1;
    for (i = 0; i < DEPTH; i = i + 1) begin
      source = i + pops;
      next_end[i]     = entry_end[i];
      next_copper[i]  = entry_copper[i];
      next_label[i]   = entry_label[i];
      next_delta[i]   = entry_delta[i];
      next_touched[i] = marked[i];
      if (source < count) begin
        next_end[i]     = entry_end[source];
        next_copper[i]  = entry_copper[source];
        next_label[i]   = entry_label[source];
        next_delta[i]   = entry_delta[source];
        next_touched[i] = marked[source];
      end else if (push && (source == count)) begin
        next_end[i]     = list_read_data[63:51];
        next_copper[i]  = fetch_copper;
        next_label[i]   = list_read_data[50:42];
        next_delta[i]   = list_read_data[41:0];
        next_touched[i] = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < DEPTH; i = i + 1) begin
      entry_end[i]    <= next_end[i];
      entry_copper[i] <= next_copper[i];
      entry_label[i]  <= next_label[i];
      entry_delta[i]  <= next_delta[i];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry_touched[i] <= 1'b0;
      end
      count <= 3'd0;
    end else if (row_start) begin
      count <= 3'd0;
    end else begin
      for (i = 0; i < DEPTH; i = i + 1) begin
        entry_touched[i] <= next_touched[i];
      end
      count <= count - pops + push;
    end
  end

  // FETCH CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_index  <= 9'd0;
      fetch_limit  <= 9'd0;
      fetch_copper <= 1'b0;
      read_stage1  <= 1'b0;
      read_stage2  <= 1'b0;
    end else begin
      read_stage1 <= list_read_enable;
      read_stage2 <= read_stage1;
      if (row_start) begin
        fetch_index  <= 9'd0;
        fetch_limit  <= prev_count;
        fetch_copper <= prev_first_copper;
      end else begin
        if (list_read_enable) begin
          fetch_index <= fetch_index + 9'd1;
        end
        if (push) begin
          fetch_copper <= !fetch_copper;
        end
      end
    end
  end

  // CURRENT RUN AND ROW STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy                 <= 1'b0;
      runs_done            <= 1'b1;
      current_valid        <= 1'b0;
      current_start        <= 13'd0;
      current_end          <= 13'd0;
      current_copper       <= 1'b0;
      current_last         <= 1'b0;
      current_first_op     <= 1'b0;
      current_connected    <= 1'b0;
      current_count        <= 9'd0;
      current_first_copper <= 1'b0;
    end else if (row_start) begin
      busy              <= 1'b1;
      runs_done         <= !row_has_current;
      current_valid     <= 1'b0;
      current_count     <= 9'd0;
      current_connected <= 1'b0;
    end else begin
      if (run_valid && run_ready) begin
        current_valid     <= 1'b1;
        current_start     <= run_start;
        current_end       <= run_end;
        current_copper    <= run_copper;
        current_last      <= run_row_last;
        current_first_op  <= 1'b1;
        current_connected <= 1'b0;
        if (current_count == 9'd0 && !current_valid) begin
          current_first_copper <= run_copper;
        end
      end else if (run_accept) begin
        current_valid <= 1'b0;
      end else if (op_valid && op_ready) begin
        current_first_op  <= 1'b0;
        current_connected <= run_connected;
      end
      if (run_accept) begin
        current_count <= current_count + 9'd1;
        if (current_last) begin
          runs_done <= 1'b1;
        end
      end
      if (busy && runs_done && !current_valid && (count == 3'd0) && no_more_entries && !row_start) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
