// Union-find on the parent table, run labels and label recycling.
module tracker_resolver (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [11:0] row_number,
  input  wire [4:0]  epoch,
  output wire        epoch_ready,
  input  wire        closing,
  input  wire        parity,
  output reg         init_done,
  output wire        pipeline_empty,

  input  wire        op_valid,
  output wire        op_ready,
  input  wire        op_find,
  input  wire        op_find_connect,
  input  wire [8:0]  op_label,
  input  wire [41:0] op_delta,
  input  wire        op_entry_copper,
  input  wire        op_run_valid,
  input  wire        op_run_first,
  input  wire        op_run_last,
  input  wire        op_run_new,
  input  wire        op_touched_connect,
  input  wire [12:0] op_run_start,
  input  wire [12:0] op_run_end,
  input  wire        op_run_copper,
  input  wire [8:0]  op_run_index,
  input  wire        op_pair,
  input  wire [12:0] op_second_end,

  output wire        parent_a_enable,
  output wire [8:0]  parent_a_address,
  input  wire [15:0] parent_a_read_data,
  output wire        parent_b_enable,
  output wire        parent_b_write,
  output wire [8:0]  parent_b_address,
  output wire [15:0] parent_b_write_data,
  input  wire [15:0] parent_b_read_data,

  output wire        list_write_enable,
  output wire [8:0]  list_write_address,
  output wire [63:0] list_write_data,

  input  wire [3:0]  request_space,
  output wire        request0_valid,
  output wire        request1_valid,
  output wire [80:0] request0,
  output wire [80:0] request1
);

  localparam QUEUE = 8;
  localparam LABELS = 8;

  localparam [1:0] KIND_NEW   = 2'd0;
  localparam [1:0] KIND_MERGE = 2'd1;
  localparam [1:0] KIND_FLUSH = 2'd2;
  localparam [1:0] KIND_CLOSE = 2'd3;

  integer i;

  // PT WORDS
  // root:   [15] 1, [13:10] terminals, [8:0] open-run count
  // linked: [15:14] 01, [13:9] epoch of the merge, [8:0] parent
  // free:   [15:14] 00
  function [15:0] root_word;
    input [8:0] count;
    input [3:0] terminals;
    begin
      root_word = {2'b10, terminals, 1'b0, count};
    end
  endfunction

  function [15:0] linked_word;
    input [4:0] word_epoch;
    input [8:0] parent;
    begin
      linked_word = {2'b01, word_epoch, parent};
    end
  endfunction

  function [3:0] terminal_sum;
    input [3:0] left;
    input [3:0] right;
    reg   [4:0] total;
    begin
      total = left + right;
      terminal_sum = total[4] ? 4'd15 : total[3:0];
    end
  endfunction

  // area, xmin, xmax
  function [41:0] merge_delta;
    input [41:0] left;
    input [41:0] right;
    reg   [16:0] area;
    begin
      area = left[41:26] + right[41:26];
      merge_delta[41:26] = area[16] ? 16'hffff : area[15:0];
      merge_delta[25:13] = (left[25:13] < right[25:13]) ? left[25:13] : right[25:13];
      merge_delta[12:0]  = (left[12:0] > right[12:0]) ? left[12:0] : right[12:0];
    end
  endfunction

  // ACTIVE ROOTS, ONE PER COLOUR
  // The active root's word is kept here and PT holds an old copy until the
  // root is replaced, so every read of that label is answered from here.
  reg [1:0] active_valid;
  reg [8:0] active_label [0:1];
  reg [8:0] active_count [0:1];
  reg [3:0] active_terms [0:1];
  reg [1:0] active_dirty;

  // WRITE QUEUE AND RECENT WRITES
  wire [8:0]  queue_address [0:QUEUE-1];
  wire [15:0] queue_data    [0:QUEUE-1];
  reg [3:0]  queue_count;
  reg        recent1_valid;
  reg [8:0]  recent1_address;
  reg [15:0] recent1_data;
  reg        recent2_valid;
  reg [8:0]  recent2_address;
  reg [15:0] recent2_data;

  wire [1:0]   active_valid_bus = {active_valid[1], active_valid[0]};
  wire [17:0]  active_label_bus = {active_label[1], active_label[0]};
  wire [31:0]  active_word_bus = {root_word(active_count[1], active_terms[1]), root_word(active_count[0], active_terms[0])};
  reg  [2:0]   pending_valid_bus;
  reg  [26:0]  pending_address_bus;
  reg  [47:0]  pending_data_bus;
  wire [1:0]   pending_count = {1'b0, pending_valid_bus[0]} + {1'b0, pending_valid_bus[1]} + {1'b0, pending_valid_bus[2]};
  wire [71:0]  queue_address_bus;
  wire [127:0] queue_data_bus;

  genvar slot;
  generate
    for (slot = 0; slot < QUEUE; slot = slot + 1) begin : g_queue_bus
      assign queue_address_bus[9 * slot +: 9] = queue_address[slot];
      assign queue_data_bus[16 * slot +: 16] = queue_data[slot];
    end
  endgenerate


  // ALIASES
  // Runs of one component often carry the same stale label, so a found
  // root is remembered for the rest of the row and later finds start there.
  localparam ALIASES = 4;
  reg [ALIASES-1:0] alias_valid;
  reg [8:0] alias_label [0:ALIASES-1];
  reg [8:0] alias_root  [0:ALIASES-1];
  reg [1:0] alias_next;
  reg [1:0] alias_epoch;
  reg [8:0] op_address;

  always @(*) begin
    op_address = op_label;
    for (i = 0; i < ALIASES; i = i + 1) begin
      if (alias_valid[i] && (alias_label[i] == op_label)) begin
        op_address = alias_root[i];
      end
    end
  end

  // FREE LABELS
  reg [8:0] free_label [0:LABELS-1];
  reg [3:0] free_count;

  // PIPELINE REGISTERS
  reg        stage1_valid;
  reg        stage1_find;
  reg        stage1_connect;
  reg [8:0]  stage1_label;
  reg [41:0] stage1_delta;
  reg        stage1_entry_copper;
  reg        stage1_run_valid;
  reg        stage1_run_first;
  reg        stage1_run_last;
  reg        stage1_run_new;
  reg        stage1_touched;
  reg [12:0] stage1_run_start;
  reg [12:0] stage1_run_end;
  reg        stage1_run_copper;
  reg [8:0]  stage1_run_index;
  reg        stage1_pair;
  reg [12:0] stage1_second_end;

  reg        stage2_valid;
  reg        stage2_find;
  reg        stage2_connect;
  reg [8:0]  stage2_label;
  reg [41:0] stage2_delta;
  reg        stage2_entry_copper;
  reg        stage2_run_valid;
  reg        stage2_run_first;
  reg        stage2_run_last;
  reg        stage2_run_new;
  reg        stage2_touched;
  reg [12:0] stage2_run_start;
  reg [12:0] stage2_run_end;
  reg        stage2_run_copper;
  reg [8:0]  stage2_run_index;
  reg        stage2_pair;
  reg [12:0] stage2_second_end;
  reg [8:0]  stage2_address;
  reg        stage2_wait;
  reg        stage2_need;
  reg        stage1_read_last;
  reg        stage2_chased;
  reg        stage2_deep;
  reg [15:0] stage2_start_word;

  // CURRENT RUN
  reg [8:0]  run_root;
  reg        run_has_root;
  reg [41:0] run_delta;

  // INITIALIZATION
  reg [8:0] init_address;

  // PORT B ISSUE
  // Queued writes go out one per cycle without looking at port A. A read
  // of the word being written in that cycle waits instead, since the macro
  // has no collision handling.
  wire       queue_issue = init_done && (queue_count != 4'd0);
  wire [8:0] write_address = queue_address[0];

  // FIND STEP
  // Stage 2 has its word in the capture flop when its read was issued two
  // cycles before. It needs a read of its own when it arrives without one.
  wire [15:0] stage2_word;

  tracker_forward u_find_forward (
    .address         (stage2_address),
    .memory_word     (parent_a_read_data),
    .active_valid    (active_valid_bus),
    .active_label    (active_label_bus),
    .active_word     (active_word_bus),
    .pending_valid   (pending_valid_bus),
    .pending_address (pending_address_bus),
    .pending_data    (pending_data_bus),
    .queue_count     (queue_count),
    .queue_address   (queue_address_bus),
    .queue_data      (queue_data_bus),
    .recent1_valid   (recent1_valid),
    .recent1_address (recent1_address),
    .recent1_data    (recent1_data),
    .recent2_valid   (recent2_valid),
    .recent2_address (recent2_address),
    .recent2_data    (recent2_data),
    .word            (stage2_word)
  );
  wire stage2_ready  = stage2_valid && stage2_find && !stage2_wait && !stage2_need;
  wire stage2_linked = (stage2_word[15:14] == 2'b01);
  wire chase = stage2_ready && stage2_linked;
  wire chase_go = chase && !(queue_issue && (stage2_word[8:0] == write_address));
  wire refetch = stage2_valid && stage2_find && stage2_need;
  wire refetch_go = refetch && !(queue_issue && (stage2_address == write_address));
  wire resolve = stage2_valid && (!stage2_find || (stage2_ready && stage2_word[15]));
  wire reread = stage2_valid && stage2_find && stage2_wait && stage1_valid && stage1_find;
  wire reread_go = reread && !(queue_issue && (stage1_label == write_address));

  always @(posedge clk) begin
    assert (!rst_n || (!(stage2_ready && (stage2_word[15:14] == 2'b00))))
      else $error("tracker_resolver: find reached free label %0d", stage2_address);
  end

  // ISSUE CONDITIONS
  wire stage1_advance = stage1_valid && (!stage2_valid || resolve);
  wire stage1_free = !stage1_valid || stage1_advance;
  // Each op writes PT at most once for its find and once for a new run, and
  // sends ST the same number of requests, so that room is kept for the ops
  // in flight.
  wire [1:0] stage1_writes = stage1_valid ? ({1'b0, stage1_find} + {1'b0, stage1_run_new}) : 2'd0;
  wire [1:0] stage2_writes = stage2_valid ? ({1'b0, stage2_find} + {1'b0, stage2_run_new}) : 2'd0;
  wire [1:0] op_writes = {1'b0, op_find} + {1'b0, op_run_new};
  wire [3:0] reserved = {2'b00, stage1_writes} + {2'b00, stage2_writes} + {2'b00, op_writes};
  wire [4:0] queue_claimed = {1'b0, queue_count} + {3'd0, pending_count} + {1'b0, reserved};
  wire queue_room = queue_claimed <= QUEUE;
  wire request_room = reserved <= request_space;
  wire [2:0] labels_needed = {2'b00, stage1_valid && stage1_run_new} + {2'b00, stage2_valid && stage2_run_new} + {2'b00, op_run_new};
  wire label_room = !op_run_new || ({1'b0, labels_needed} <= free_count);

  wire port_a_claimed = chase || refetch;
  wire op_collides = queue_issue && (op_address == write_address);

  assign op_ready = init_done && stage1_free && queue_room && request_room && label_room &&
                    !(op_find && (port_a_claimed || op_collides));
  wire issue = op_valid && op_ready;

  // PORT A: FINDS, THEN SCANS
  reg        scan_issue_a;
  reg        scan_issue_b;
  reg [8:0]  scan_pointer;

  wire find_enable = chase_go || refetch_go || reread_go || (issue && op_find);
  wire [8:0] find_address = chase_go ? stage2_word[8:0] :
                            refetch_go ? stage2_address :
                            reread_go ? stage1_label : op_address;
  wire port_a_busy = port_a_claimed || reread || (issue && op_find);

  assign parent_a_enable = find_enable || scan_issue_a;
  assign parent_a_address = find_enable ? find_address : scan_pointer;

  // PORT B: INITIALIZATION, QUEUED WRITES, THEN SCANS
  assign parent_b_enable = !init_done || queue_issue || scan_issue_b;
  assign parent_b_write = !init_done || queue_issue;
  assign parent_b_address = !init_done ? init_address : (queue_issue ? write_address : scan_pointer);
  assign parent_b_write_data = !init_done ? 16'd0 : queue_data[0];

  // SCANNER
  reg        scan_stage1_valid;
  reg        scan_stage1_port;
  reg [8:0]  scan_stage1_address;
  reg        scan_stage2_valid;
  reg        scan_stage2_port;
  reg [8:0]  scan_stage2_address;

  // The scanner stops while the free list is full, so that it waits near
  // the next free labels, unless the sweep below lags 16 rows or more.
  wire [2:0] scans_inflight = {2'b00, scan_stage1_valid} + {2'b00, scan_stage2_valid};
  wire scan_urgent;
  wire scan_want = init_done && (((free_count + {1'b0, scans_inflight}) < LABELS) || scan_urgent);

  always @(*) begin
    scan_issue_a = 1'b0;
    scan_issue_b = 1'b0;
    if (scan_want) begin
      if (!port_a_busy) begin
        scan_issue_a = !(queue_issue && (write_address == scan_pointer));
      end else if (!queue_issue) begin
        scan_issue_b = 1'b1;
      end
    end
  end

  wire [15:0] scan_word;

  tracker_forward u_scan_forward (
    .address         (scan_stage2_address),
    .memory_word     (scan_stage2_port ? parent_b_read_data : parent_a_read_data),
    .active_valid    (active_valid_bus),
    .active_label    (active_label_bus),
    .active_word     (active_word_bus),
    .pending_valid   (pending_valid_bus),
    .pending_address (pending_address_bus),
    .pending_data    (pending_data_bus),
    .queue_count     (queue_count),
    .queue_address   (queue_address_bus),
    .queue_data      (queue_data_bus),
    .recent1_valid   (recent1_valid),
    .recent1_address (recent1_address),
    .recent1_data    (recent1_data),
    .recent2_valid   (recent2_valid),
    .recent2_address (recent2_address),
    .recent2_data    (recent2_data),
    .word            (scan_word)
  );
  // A linked word is two or more rows old when its epoch is neither this
  // row's nor the last one's. Two compares are shorter than a subtraction.
  wire [4:0] last_epoch = epoch - 5'd1;
  wire scan_old = (scan_word[15:14] == 2'b01) && (scan_word[13:9] != epoch) && (scan_word[13:9] != last_epoch);
  wire scan_reclaim = (scan_word[15:14] == 2'b00) || scan_old;
  reg  scan_listed;

  always @(*) begin
    scan_listed = 1'b0;
    for (i = 0; i < LABELS; i = i + 1) begin
      if ((i < free_count) && (free_label[i] == scan_stage2_address)) begin
        scan_listed = 1'b1;
      end
    end
  end

  wire free_push = scan_stage2_valid && scan_reclaim && !scan_listed;

  // SWEEP
  // A reclaimable linked word that finds the free list full is written free
  // through the queue, in the slot of path compression. Without queue room
  // the visit misses and the scanner goes back to that label, so the visits
  // that complete run through the labels in order and none is passed over.
  wire compress_slot = stage2_valid && stage2_find && stage2_deep;
  wire scan_write_room = (queue_claimed < QUEUE) && !compress_slot;
  wire scan_clear;
  wire scan_miss;

  // A completed visit of address 128 q sets the sweep epoch to the epoch
  // at which quarter q was entered one lap before. No linked word left to
  // reclaim is then more than one row older than the sweep epoch, so the
  // row epoch may advance only while it stays within 30 of it, and every
  // such word's epoch is read without wrapping.
  reg  [4:0] quarter_epoch [0:3];
  reg  [4:0] sweep_epoch;
  wire visit_done = scan_stage2_valid && !scan_miss;
  wire quarter_entry = visit_done && (scan_stage2_address[6:0] == 7'd0);
  wire [4:0] sweep_lag = epoch - sweep_epoch;

  assign epoch_ready = (sweep_lag != 5'd30);
  assign scan_urgent = sweep_lag[4];

  wire free_pop = resolve && stage2_run_new;

  // RESOLVE
  reg        next_active_valid [0:1];
  reg [8:0]  next_active_label [0:1];
  reg [8:0]  next_active_count [0:1];
  reg [3:0]  next_active_terms [0:1];
  reg        next_active_dirty [0:1];
  reg [8:0]  next_run_root;
  reg        next_run_has_root;
  reg [41:0] next_run_delta;

  reg        write_run_valid;
  reg [8:0]  write_run_address;
  reg [15:0] write_run_data;
  reg        write_retire_valid;
  reg [8:0]  write_retire_address;
  reg [15:0] write_retire_data;
  reg        write_compress_valid;

  reg        request_run_valid;
  reg [80:0] request_run;
  reg        request_retire_valid;
  reg [80:0] request_retire;

  reg        lane;
  reg        split_lane;
  reg        new_lane;
  reg [8:0]  split_root;
  reg [8:0]  found_count;
  reg [3:0]  found_terms;
  reg [8:0]  remaining;
  reg [3:0]  ended_terms;
  reg [41:0] own_delta;
  reg [13:0] own_length;
  reg [11:0] close_row;

  always @(*) begin
    for (i = 0; i < 2; i = i + 1) begin
      next_active_valid[i] = active_valid[i];
      next_active_label[i] = active_label[i];
      next_active_count[i] = active_count[i];
      next_active_terms[i] = active_terms[i];
      next_active_dirty[i] = active_dirty[i];
    end
    write_run_valid = 1'b0;
    write_run_address = 9'd0;
    write_run_data = 16'd0;
    write_retire_valid = 1'b0;
    write_retire_address = 9'd0;
    write_retire_data = 16'd0;
    request_run_valid = 1'b0;
    request_run = 81'd0;
    request_retire_valid = 1'b0;
    request_retire = 81'd0;
    found_count = stage2_word[8:0];
    found_terms = stage2_word[13:10];
    close_row = closing ? row_number : row_number - 12'd1;

    own_length = stage2_run_end - stage2_run_start + 13'd1;
    own_delta = {2'b00, own_length, stage2_run_start, stage2_run_end};
    next_run_root = stage2_run_first ? 9'd0 : run_root;
    next_run_has_root = stage2_run_first ? 1'b0 : run_has_root;
    next_run_delta = stage2_run_first ? own_delta : run_delta;

    // A paired op splits the colour of its entry and starts a component of
    // the other colour. Its entry colour says which run is which.
    lane = stage2_run_copper;
    split_lane = stage2_pair ? stage2_entry_copper : stage2_run_copper;
    new_lane = stage2_pair ? !stage2_entry_copper : stage2_run_copper;

    // connection to an entry already taken by an earlier run
    split_root = next_active_label[split_lane];
    if (stage2_touched) begin
      next_active_count[split_lane] = next_active_count[split_lane] + 9'd1;
      next_active_dirty[split_lane] = 1'b1;
      next_run_root = split_root;
      next_run_has_root = 1'b1;
    end

    // connection to an entry found now
    if (stage2_find && stage2_connect) begin
      if (!next_run_has_root) begin
        if (next_active_valid[lane] && (next_active_label[lane] != stage2_address) && next_active_dirty[lane]) begin
          write_run_valid = 1'b1;
          write_run_address = next_active_label[lane];
          write_run_data = root_word(next_active_count[lane], next_active_terms[lane]);
        end
        next_active_dirty[lane] = next_active_valid[lane] && (next_active_label[lane] == stage2_address) && next_active_dirty[lane];
        next_active_valid[lane] = 1'b1;
        next_active_label[lane] = stage2_address;
        next_active_count[lane] = found_count;
        next_active_terms[lane] = found_terms;
        next_run_root = stage2_address;
        next_run_has_root = 1'b1;
      end else if (stage2_address == next_active_label[lane]) begin
        next_active_count[lane] = next_active_count[lane] - 9'd1;
        next_active_dirty[lane] = 1'b1;
      end else if (found_count > next_active_count[lane]) begin
        // union by open runs: the run's root joins the larger one
        write_run_valid = 1'b1;
        write_run_address = next_active_label[lane];
        write_run_data = linked_word(epoch, stage2_address);
        request_run_valid = 1'b1;
        request_run = {KIND_MERGE, stage2_address, next_active_label[lane], 16'd0, 13'd8191, 13'd0, 4'd0, lane, 14'd0};
        next_active_label[lane] = stage2_address;
        next_active_count[lane] = next_active_count[lane] + found_count - 9'd1;
        next_active_terms[lane] = terminal_sum(next_active_terms[lane], found_terms);
        next_active_dirty[lane] = 1'b1;
        next_run_root = stage2_address;
      end else begin
        // on a tie the root found first stays
        write_run_valid = 1'b1;
        write_run_address = stage2_address;
        write_run_data = linked_word(epoch, next_active_label[lane]);
        next_active_count[lane] = next_active_count[lane] + found_count - 9'd1;
        next_active_terms[lane] = terminal_sum(next_active_terms[lane], found_terms);
        next_active_dirty[lane] = 1'b1;
        request_run_valid = 1'b1;
        request_run = {KIND_MERGE, next_active_label[lane], stage2_address, 16'd0, 13'd8191, 13'd0, 4'd0, lane, 14'd0};
      end
      next_run_delta = merge_delta(next_run_delta, stage2_delta);
    end

    // entry that no run continued
    remaining = found_count - 9'd1;
    ended_terms = terminal_sum(found_terms, 4'd1);
    if (stage2_find && !stage2_connect) begin
      if (remaining == 9'd0) begin
        request_retire_valid = 1'b1;
        request_retire = {KIND_CLOSE, stage2_address, 9'd0, stage2_delta, ended_terms, stage2_entry_copper, close_row, closing, parity};
        write_retire_valid = 1'b1;
        write_retire_address = stage2_address;
        write_retire_data = 16'd0;
        if (next_active_valid[stage2_entry_copper] && (next_active_label[stage2_entry_copper] == stage2_address)) begin
          next_active_valid[stage2_entry_copper] = 1'b0;
          next_active_dirty[stage2_entry_copper] = 1'b0;
        end
      end else begin
        request_retire_valid = 1'b1;
        request_retire = {KIND_FLUSH, stage2_address, 9'd0, stage2_delta, 4'd0, stage2_entry_copper, 12'd0, 1'b0, parity};
        if (next_active_valid[stage2_entry_copper] && (next_active_label[stage2_entry_copper] == stage2_address)) begin
          next_active_count[stage2_entry_copper] = remaining;
          next_active_terms[stage2_entry_copper] = ended_terms;
          next_active_dirty[stage2_entry_copper] = 1'b1;
        end else begin
          write_retire_valid = 1'b1;
          write_retire_address = stage2_address;
          write_retire_data = root_word(remaining, ended_terms);
        end
      end
    end

    // run with no connection starts a component
    if (stage2_run_new) begin
      if (next_active_valid[new_lane] && next_active_dirty[new_lane]) begin
        write_run_valid = 1'b1;
        write_run_address = next_active_label[new_lane];
        write_run_data = root_word(next_active_count[new_lane], next_active_terms[new_lane]);
      end
      next_active_valid[new_lane] = 1'b1;
      next_active_label[new_lane] = free_label[0];
      next_active_count[new_lane] = 9'd1;
      next_active_terms[new_lane] = 4'd1;
      next_active_dirty[new_lane] = 1'b1;
      next_run_root = free_label[0];
      next_run_has_root = 1'b1;
      request_run_valid = 1'b1;
      request_run = {KIND_NEW, free_label[0], 9'd0, 42'd0, 4'd0, new_lane, row_number, 1'b0, parity};
    end

    write_compress_valid = stage2_find && stage2_deep;
  end

  // RUN LIST WRITE
  // A paired op writes one packed word, marked by a zero pending area, and
  // the sweep recomputes both runs' pending fields from the last columns.
  wire       first_split = (stage2_run_copper == stage2_entry_copper);
  wire [8:0] first_root = first_split ? split_root : free_label[0];
  wire [8:0] second_root = first_split ? free_label[0] : split_root;

  assign list_write_enable = resolve && stage2_run_last;
  assign list_write_address = stage2_run_index;
  assign list_write_data = stage2_pair ? {stage2_second_end, second_root, 16'd0, stage2_run_end, first_root, 4'd0} :
                                         {stage2_run_end, next_run_root, next_run_delta};

  assign request0_valid = resolve && request_run_valid;
  assign request1_valid = resolve && request_retire_valid;
  assign request0 = request_run;
  assign request1 = request_retire;

  assign pipeline_empty = !stage1_valid && !stage2_valid;

  // DECIDED WRITES
  // The writes of a resolved op wait one cycle in these registers before
  // they join the queue, which keeps the queue update off the find path.
  // Path compression is dropped when the queue has little room. Its slot
  // carries the scanner's free writes when stage 2 holds no deep find.
  wire compress_room = ({1'b0, queue_count} + {3'd0, pending_count} + 5'd6) < QUEUE;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid_bus <= 3'd0;
      pending_address_bus <= 27'd0;
      pending_data_bus <= 48'd0;
    end else begin
      pending_valid_bus[0] <= resolve && write_run_valid;
      pending_address_bus[8:0] <= write_run_address;
      pending_data_bus[15:0] <= write_run_data;
      pending_valid_bus[1] <= resolve && write_retire_valid;
      pending_address_bus[17:9] <= write_retire_address;
      pending_data_bus[31:16] <= write_retire_data;
      pending_valid_bus[2] <= (resolve && write_compress_valid && compress_room) || scan_clear;
      pending_address_bus[26:18] <= compress_slot ? stage2_label : scan_stage2_address;
      pending_data_bus[47:32] <= compress_slot ? linked_word(stage2_start_word[13:9], stage2_address) : 16'd0;
    end
  end

  // WRITE QUEUE UPDATE
  reg [8:0]  new_address [0:2];
  reg [15:0] new_data    [0:2];
  reg [1:0]  new_count;
  reg [8:0]  next_queue_address [0:QUEUE-1];
  reg [15:0] next_queue_data    [0:QUEUE-1];
  reg [4:0]  base;
  reg [4:0]  next_queue_count;

  always @(*) begin
    new_count = 2'd0;
    for (i = 0; i < 3; i = i + 1) begin
      new_address[i] = 9'd0;
      new_data[i] = 16'd0;
    end
    for (i = 0; i < 3; i = i + 1) begin
      if (pending_valid_bus[i]) begin
        new_address[new_count] = pending_address_bus[9 * i +: 9];
        new_data[new_count] = pending_data_bus[16 * i +: 16];
        new_count = new_count + 2'd1;
      end
    end
    base = {1'b0, queue_count} - {4'd0, queue_issue};
    for (i = 0; i < QUEUE; i = i + 1) begin
      if (queue_issue && (i < QUEUE - 1)) begin
        next_queue_address[i] = queue_address[i + 1];
        next_queue_data[i] = queue_data[i + 1];
      end else begin
        next_queue_address[i] = queue_address[i];
        next_queue_data[i] = queue_data[i];
      end
    end
    for (i = 0; i < 3; i = i + 1) begin
      if ((i < new_count) && (base + i < QUEUE)) begin
        next_queue_address[base + i] = new_address[i];
        next_queue_data[base + i] = new_data[i];
      end
    end
    next_queue_count = base + new_count;
  end

  // Entry 0 drives port B's address and data, so it stays on the ungated
  // clock that the macro's hold budget assumes. Every entry is a register of
  // its own, since an array on several clocks cannot be read as flops.
  reg [8:0]  head_address;
  reg [15:0] head_data;

  always @(posedge clk) begin
    head_address <= next_queue_address[0];
    head_data <= next_queue_data[0];
  end

  assign queue_address[0] = head_address;
  assign queue_data[0] = head_data;

  // One gate per later entry. It opens when the entry shifts down or takes
  // a new write, so the data input has no hold leg.
  generate
    for (slot = 1; slot < QUEUE; slot = slot + 1) begin : g_queue_entry
      integer    k;
      reg        entry_new;
      reg [8:0]  entry_new_address;
      reg [15:0] entry_new_data;
      wire [8:0]  shifted_address;
      wire [15:0] shifted_data;
      wire       entry_clk;
      reg [8:0]  stored_address;
      reg [15:0] stored_data;

      always @(*) begin
        entry_new = 1'b0;
        entry_new_address = new_address[0];
        entry_new_data = new_data[0];
        for (k = 0; k < 3; k = k + 1) begin
          if ((k < new_count) && (base + k == slot)) begin
            entry_new = 1'b1;
            entry_new_address = new_address[k];
            entry_new_data = new_data[k];
          end
        end
      end

      if (slot < QUEUE - 1) begin : g_shift
        assign shifted_address = queue_address[slot + 1];
        assign shifted_data = queue_data[slot + 1];
      end else begin : g_last
        assign shifted_address = 9'd0;
        assign shifted_data = 16'd0;
      end

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_new || (queue_issue && (slot < QUEUE - 1))),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored_address <= entry_new ? entry_new_address : shifted_address;
        stored_data <= entry_new ? entry_new_data : shifted_data;
      end

      assign queue_address[slot] = stored_address;
      assign queue_data[slot] = stored_data;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
      recent1_valid <= 1'b0;
      recent1_address <= 9'd0;
      recent1_data <= 16'd0;
      recent2_valid <= 1'b0;
      recent2_address <= 9'd0;
      recent2_data <= 16'd0;
    end else begin
      queue_count <= next_queue_count[3:0];
      recent1_valid <= queue_issue;
      recent1_address <= queue_address[0];
      recent1_data <= queue_data[0];
      recent2_valid <= recent1_valid;
      recent2_address <= recent1_address;
      recent2_data <= recent1_data;
    end
  end

  always @(posedge clk) begin
    assert (!rst_n || (next_queue_count <= QUEUE))
      else $error("tracker_resolver: write queue overflow");
  end

  // ACTIVE ROOTS AND RUN STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < 2; i = i + 1) begin
        active_valid[i] <= 1'b0;
        active_label[i] <= 9'd0;
        active_count[i] <= 9'd0;
        active_terms[i] <= 4'd0;
        active_dirty[i] <= 1'b0;
      end
      run_root <= 9'd0;
      run_has_root <= 1'b0;
      run_delta <= 42'd0;
    end else if (resolve) begin
      for (i = 0; i < 2; i = i + 1) begin
        active_valid[i] <= next_active_valid[i];
        active_label[i] <= next_active_label[i];
        active_count[i] <= next_active_count[i];
        active_terms[i] <= next_active_terms[i];
        active_dirty[i] <= next_active_dirty[i];
      end
      if (stage2_run_valid) begin
        run_root <= next_run_root;
        run_has_root <= next_run_has_root;
        run_delta <= next_run_delta;
      end
    end
  end

  // PIPELINE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_wait <= 1'b0;
      stage2_need <= 1'b0;
      stage1_read_last <= 1'b0;
      stage2_chased <= 1'b0;
      stage2_deep <= 1'b0;
    end else begin
      if (stage1_free) begin
        stage1_valid <= issue;
      end
      if (stage1_advance) begin
        stage2_valid <= 1'b1;
        stage2_wait <= 1'b0;
        stage2_need <= !stage1_read_last;
        stage2_chased <= 1'b0;
        stage2_deep <= 1'b0;
      end else if (resolve) begin
        stage2_valid <= 1'b0;
      end else if (chase_go) begin
        stage2_wait <= 1'b1;
        stage2_chased <= 1'b1;
        stage2_deep <= stage2_chased;
      end else if (chase) begin
        // blocked by a write: read the same label again
        stage2_need <= 1'b1;
      end else if (refetch_go) begin
        stage2_need <= 1'b0;
        stage2_wait <= 1'b1;
      end else begin
        stage2_wait <= 1'b0;
      end
      stage1_read_last <= reread_go || (issue && op_find);
    end
  end

  always @(posedge clk) begin
    if (stage1_free && issue) begin
      stage1_find <= op_find;
      stage1_connect <= op_find_connect;
      stage1_label <= op_address;
      stage1_delta <= op_delta;
      stage1_entry_copper <= op_entry_copper;
      stage1_run_valid <= op_run_valid;
      stage1_run_first <= op_run_first;
      stage1_run_last <= op_run_last;
      stage1_run_new <= op_run_new;
      stage1_touched <= op_touched_connect;
      stage1_run_start <= op_run_start;
      stage1_run_end <= op_run_end;
      stage1_run_copper <= op_run_copper;
      stage1_run_index <= op_run_index;
      stage1_pair <= op_pair;
      stage1_second_end <= op_second_end;
    end
    if (stage1_advance) begin
      stage2_find <= stage1_find;
      stage2_connect <= stage1_connect;
      stage2_label <= stage1_label;
      stage2_delta <= stage1_delta;
      stage2_entry_copper <= stage1_entry_copper;
      stage2_run_valid <= stage1_run_valid;
      stage2_run_first <= stage1_run_first;
      stage2_run_last <= stage1_run_last;
      stage2_run_new <= stage1_run_new;
      stage2_touched <= stage1_touched;
      stage2_run_start <= stage1_run_start;
      stage2_run_end <= stage1_run_end;
      stage2_run_copper <= stage1_run_copper;
      stage2_run_index <= stage1_run_index;
      stage2_pair <= stage1_pair;
      stage2_second_end <= stage1_second_end;
      stage2_address <= stage1_label;
    end else if (chase_go) begin
      stage2_address <= stage2_word[8:0];
      if (!stage2_chased) begin
        stage2_start_word <= stage2_word;
      end
    end
  end

  // ALIAS UPDATE
  wire alias_insert = resolve && stage2_find && stage2_chased;
  // A merge reaches the aliases a cycle late, which is safe because a stale
  // alias root still leads to the current root through PT.
  wire alias_link = pending_valid_bus[0] && (pending_data_bus[15:14] == 2'b01);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (i = 0; i < ALIASES; i = i + 1) begin
        alias_valid[i] <= 1'b0;
        alias_label[i] <= 9'd0;
        alias_root[i] <= 9'd0;
      end
      alias_next <= 2'd0;
      alias_epoch <= 2'd0;
    end else if (alias_epoch != epoch[1:0]) begin
      for (i = 0; i < ALIASES; i = i + 1) begin
        alias_valid[i] <= 1'b0;
      end
      alias_epoch <= epoch[1:0];
    end else begin
      for (i = 0; i < ALIASES; i = i + 1) begin
        if (alias_link && (alias_root[i] == pending_address_bus[8:0])) begin
          alias_root[i] <= pending_data_bus[8:0];
        end
      end
      if (alias_insert) begin
        alias_valid[alias_next] <= 1'b1;
        alias_label[alias_next] <= stage2_label;
        alias_root[alias_next] <= stage2_address;
        alias_next <= alias_next + 2'd1;
      end
    end
  end

  // FREE LABEL LIST
  // A closed root has no reference left, so it goes straight back to the
  // list one cycle after its closure, ahead of the scanner's finds.
  reg       released_valid;
  reg [8:0] released_label;

  wire [3:0] free_base = free_count - {3'b000, free_pop};
  wire released_push = released_valid && (free_base < LABELS);
  wire [3:0] free_after = free_base + {3'b000, released_push};
  wire scan_push = free_push && !(released_valid && (released_label == scan_stage2_address)) && (free_after < LABELS);

  assign scan_clear = free_push && scan_old && !scan_push && scan_write_room;
  assign scan_miss = free_push && scan_old && !scan_push && !scan_write_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      released_valid <= 1'b0;
      released_label <= 9'd0;
    end else begin
      released_valid <= resolve && request_retire_valid && (request_retire[80:79] == KIND_CLOSE);
      released_label <= stage2_address;
    end
  end

  always @(posedge clk) begin
    for (i = 0; i < LABELS; i = i + 1) begin
      if (free_pop && (i < LABELS - 1)) begin
        free_label[i] <= free_label[i + 1];
      end
    end
    if (released_push) begin
      free_label[free_base[2:0]] <= released_label;
    end
    if (scan_push) begin
      free_label[free_after[2:0]] <= scan_stage2_address;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 4'd0;
    end else begin
      free_count <= free_after + {3'b000, scan_push};
    end
  end

  always @(posedge clk) begin
    assert (!rst_n || (!(free_pop && (free_count == 4'd0))))
      else $error("tracker_resolver: no free label");
  end

  // SCAN AND INITIALIZATION STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done <= 1'b0;
      init_address <= 9'd0;
      scan_pointer <= 9'd0;
      for (i = 0; i < 4; i = i + 1) begin
        quarter_epoch[i] <= 5'd0;
      end
      sweep_epoch <= 5'd0;
      scan_stage1_valid <= 1'b0;
      scan_stage1_port <= 1'b0;
      scan_stage1_address <= 9'd0;
      scan_stage2_valid <= 1'b0;
      scan_stage2_port <= 1'b0;
      scan_stage2_address <= 9'd0;
    end else begin
      if (!init_done) begin
        init_address <= init_address + 9'd1;
        if (init_address == 9'd511) begin
          init_done <= 1'b1;
        end
      end
      if (scan_miss) begin
        scan_pointer <= scan_stage2_address;
      end else if (scan_issue_a || scan_issue_b) begin
        scan_pointer <= scan_pointer + 9'd1;
      end
      if (quarter_entry) begin
        sweep_epoch <= quarter_epoch[scan_stage2_address[8:7]];
        quarter_epoch[scan_stage2_address[8:7]] <= epoch;
      end
      scan_stage1_valid <= (scan_issue_a || scan_issue_b) && !scan_miss;
      scan_stage1_port <= scan_issue_b;
      scan_stage1_address <= scan_pointer;
      scan_stage2_valid <= scan_stage1_valid && !scan_miss;
      scan_stage2_port <= scan_stage1_port;
      scan_stage2_address <= scan_stage1_address;
    end
  end

endmodule
