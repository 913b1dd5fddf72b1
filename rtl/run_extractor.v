// Run extraction of stored rows into the two-lane run stream of the tracker.
module run_extractor (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [15:0] in_data,
  input  wire        in_valid,
  input  wire [8:0]  in_beat,
  input  wire        in_line_start,
  input  wire        in_frame_start,
  input  wire        frame_parity,
  input  wire        seq_end,
  output wire        run_read_enable,
  output wire [3:0]  run_read_slot,
  output wire [7:0]  run_read_word,
  input  wire [31:0] run_read_data,
  output reg         run_valid,
  input  wire        run_ready,
  output reg  [12:0] run_start,
  output reg  [12:0] run_end,
  output reg         run_copper,
  output reg         run_row_first,
  output reg         run_row_last,
  output reg         run_frame_first,
  output reg         run_frame_last,
  output reg         run_parity,
  output reg         run_cut,
  output reg         run_lag,          // last run of a row cut for tracker lag
  output reg         run_next_valid,
  output reg  [12:0] run_next_end,
  input  wire        run_next_ready,   // taken only together with run_ready
  output reg         ev_row_cut,
  output reg         ev_track_lag,
  output reg  [8:0]  run_count,
  output reg         run_count_valid
);

  localparam [8:0]  MAX_RUNS = 9'd280;
  localparam [12:0] LAST_COLUMN = 13'd8191;

  // RUN COUNT OF THE INCOMING LINE
  // A row needs cutting when it has 280 or more colour changes.
  reg        previous_msb;
  reg  [4:0] change_count;
  reg        count_valid;
  reg        count_first;
  reg        count_last;
  reg  [8:0] change_total;

  wire [15:0] change = (in_data ^ {in_data[14:0], previous_msb}) & {15'h7fff, in_beat != 9'd0};

  // Adder tree
  wire [1:0] sum_2 [0:7];
  wire [2:0] sum_4 [0:3];
  wire [3:0] sum_8 [0:1];
  wire [4:0] sum_16 = sum_8[0] + sum_8[1];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_sum_2
      assign sum_2[g] = change[2 * g] + change[2 * g + 1];
    end
    for (g = 0; g < 4; g = g + 1) begin : g_sum_4
      assign sum_4[g] = sum_2[2 * g] + sum_2[2 * g + 1];
    end
    for (g = 0; g < 2; g = g + 1) begin : g_sum_8
      assign sum_8[g] = sum_4[2 * g] + sum_4[2 * g + 1];
    end
  endgenerate

  wire [8:0] change_sum = (count_first ? 9'd0 : change_total) + {4'd0, change_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_msb <= 1'b0;
      change_count <= 5'd0;
      count_valid <= 1'b0;
      count_first <= 1'b0;
      count_last <= 1'b0;
      change_total <= 9'd0;
    end else begin
      count_valid <= in_valid;
      count_first <= in_valid & (in_beat == 9'd0);
      count_last <= in_valid & (in_beat == 9'd511);
      if (in_valid) begin
        previous_msb <= in_data[15];
        change_count <= sum_16;
      end
      if (count_valid) begin
        change_total <= (change_sum > MAX_RUNS) ? MAX_RUNS : change_sum;
      end
    end
  end

  // ROW TAGS
  // A row is queued when its frame-last flag is known, which is at the next
  // accepted line mark or at the sequence end.
  reg [3:0]  next_slot;
  reg [3:0]  line_slot;
  reg        row_open;
  reg [11:0] tag_queued;
  reg [11:0] tag_first;
  reg [11:0] tag_last;
  reg [11:0] tag_parity;
  reg [11:0] tag_cut;
  reg [11:0] tag_lag;
  reg [3:0]  extract_slot;

  // GROUP CHANGE FLAGS
  // One flag per group of four words of each slot, set when the group holds
  // a colour change, so the extractor reads only those groups.
  localparam GROUPS = 64;

  reg  [GROUPS - 1:0] line_groups;
  wire [3:0]          write_slot = in_line_start ? next_slot : line_slot;
  wire [GROUPS - 1:0] beat_group = {{(GROUPS - 1){1'b0}}, |change} << in_beat[8:3];
  wire [GROUPS - 1:0] line_groups_next = beat_group | ((in_beat != 9'd0) ? line_groups : {GROUPS{1'b0}});
  wire [GROUPS * 12 - 1:0] slot_groups;

  wire line_groups_clk;

  clock_gate u_line_groups_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (line_groups_clk)
  );

  always @(posedge line_groups_clk) begin
    line_groups <= line_groups_next;
  end

  generate
    for (g = 0; g < 12; g = g + 1) begin : g_groups
      reg  [GROUPS - 1:0] flags;
      wire                flags_clk;

      clock_gate u_flags_gate (
        .clk         (clk),
        .enable      (in_valid & (in_beat == 9'd511) & (write_slot == g)),
        .test_enable (scan_en),
        .gated_clk   (flags_clk)
      );

      always @(posedge flags_clk) begin
        flags <= line_groups_next;
      end

      assign slot_groups[GROUPS * g +: GROUPS] = flags;
    end
  endgenerate

  // EXTRACTION STATE
  reg        busy;
  reg        flushing;
  reg [3:0]  row_slot;
  reg        row_frame_first;
  reg        row_frame_last;
  reg        row_parity;
  reg        row_cut;
  reg        row_lag;
  reg [8:0]  emitted;
  reg        reading;
  reg [7:0]  read_word;
  reg [2:0]  credits;
  reg [1:0]  read_pipe;
  reg [7:0]  read_index_1;
  reg [7:0]  read_index_2;
  reg [GROUPS - 1:0] groups_left;

  reg        word_valid;
  reg [31:0] changes;      // colour changes of the word not yet emitted
  reg [7:0]  word_index;
  reg        first_word;
  reg        last_pixel;   // last pixel of the word before
  reg        colour;

  reg        token_valid;
  reg        token_second;
  reg [12:0] token_position;
  reg [12:0] token_second_position;
  reg        token_final;
  reg        token_second_final;
  reg        token_copper;
  reg        token_frame_first;
  reg        token_frame_last;
  reg        token_parity;
  reg        token_cut;
  reg        token_lag;

  reg  [5:0] fifo_count;
  wire       push_room = fifo_count < 6'd31;

  function [2:0] macro_of;
    input [3:0] slot;
    begin
      macro_of = (slot >= 4'd6) ? slot[2:0] - 3'd6 : slot[2:0];
    end
  endfunction

  wire [2:0] victim_macro = macro_of(next_slot);
  wire       lag_busy = in_line_start & busy & reading & (macro_of(row_slot) == victim_macro);

  reg [11:0] lag_queued;
  integer q;
  always @(*) begin
    for (q = 0; q < 12; q = q + 1) begin
      lag_queued[q] = in_line_start & tag_queued[q] & ~tag_lag[q] & (macro_of(q[3:0]) == victim_macro);
    end
  end

  wire [11:0] line_slot_clear = {11'd0, in_line_start} << next_slot;

  // Tags of the next row to extract. A slot number past 11 selects no slot.
  wire [11:0] extract_select = 12'd1 << extract_slot;
  wire        extract_queued = |(tag_queued & extract_select);
  wire        extract_first = |(tag_first & extract_select);
  wire        extract_last = |(tag_last & extract_select);
  wire        extract_parity = |(tag_parity & extract_select);
  wire        extract_cut = |(tag_cut & extract_select);
  wire        extract_lag = |(tag_lag & extract_select);

  wire start_row = ~busy & ~flushing & ~in_line_start & extract_queued;

  // CHANGE SEARCH
  // For every bit, whether one and whether two changes lie below it, by one
  // prefix of five levels, so the second change is found beside the first.
  function [63:0] below;
    input [31:0] bits;
    integer s;
    reg [31:0] one;
    reg [31:0] two;
    begin
      one = {bits[30:0], 1'b0};
      two = 32'd0;
      for (s = 1; s < 32; s = s * 2) begin
        two = two | (two << s) | (one & (one << s));
        one = one | (one << s);
      end
      below = {two, one};
    end
  endfunction

  function [4:0] position_of;
    input [31:0] one_hot;
    integer b;
    begin
      position_of = 5'd0;
      for (b = 0; b < 32; b = b + 1) begin
        position_of = position_of | ({5{one_hot[b]}} & b[4:0]);
      end
    end
  endfunction

  wire [63:0] below_counts = below(changes);
  wire [31:0] below_one = below_counts[31:0];
  wire [31:0] below_two = below_counts[63:32];
  wire [31:0] after_first = changes & below_one;
  wire [31:0] after_second = changes & below_two;
  wire [4:0]  first_change = position_of(changes & ~below_one);
  wire [4:0]  second_change = position_of(after_first & ~below_two);
  wire        found_first = word_valid & (|changes);
  wire        found_second = |after_first;
  wire        more = |after_second;

  // EMISSION
  // Up to two run ends a cycle. The row's last run ends at column 8191 and
  // can be the first or the second of the cycle.
  wire words_done;
  wire emit_ok = ~token_valid | push_room;
  wire cut_first = row_cut & (emitted == MAX_RUNS - 9'd1);
  wire cut_second = row_cut & (emitted == MAX_RUNS - 9'd2);
  wire final_first = busy & (row_lag | cut_first | (words_done & ~found_first));
  wire run_first = busy & found_first & ~row_lag & ~cut_first;
  wire final_second = run_first & (cut_second | (words_done & ~found_second));
  wire run_second = run_first & found_second & ~cut_second;
  wire emit_final = (final_first | final_second) & emit_ok;
  wire emit_first = (final_first | run_first) & emit_ok;
  wire emit_second = (final_second | run_second) & emit_ok;
  wire spend = run_first & emit_ok & ~more;
  wire pop_word = busy & word_valid & ~found_first & ~final_first;

  // NEXT GROUP
  wire [GROUPS - 1:0] row_groups = slot_groups[GROUPS * extract_slot +: GROUPS];
  reg  [5:0]          next_group;
  integer n;
  always @(*) begin
    next_group = 6'd0;
    for (n = GROUPS - 1; n >= 0; n = n - 1) begin
      if (groups_left[n]) begin
        next_group = n[5:0];
      end
    end
  end

  // PREFETCH BUFFER
  reg  [1:0]  prefetch_write;
  reg  [1:0]  prefetch_read;
  reg  [2:0]  prefetch_count;
  wire [127:0] prefetch_words;
  wire        arrive = read_pipe[1] & ~flushing;
  wire [31:0] prefetch_indices;
  wire        load_word = busy & ~row_lag & ~cut_first & (~word_valid | pop_word | spend) & (prefetch_count != 3'd0);
  wire [31:0] prefetch_head = prefetch_words[32 * prefetch_read +: 32];
  wire [7:0]  prefetch_index_head = prefetch_indices[8 * prefetch_read +: 8];
  wire        issue = busy & reading & ~row_lag & (credits != 3'd0);
  wire        entry_pixel = first_word ? prefetch_head[0] : last_pixel;

  assign words_done = ~reading & (read_pipe == 2'd0) & (prefetch_count == 3'd0);

  assign run_read_enable = issue;
  assign run_read_slot = row_slot;
  assign run_read_word = read_word;

  generate
    for (g = 0; g < 4; g = g + 1) begin : g_prefetch
      reg  [31:0] entry;
      reg  [7:0]  entry_index;
      wire        entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (arrive & (prefetch_write == g)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= run_read_data;
        entry_index <= read_index_2;
      end

      assign prefetch_words[32 * g +: 32] = entry;
      assign prefetch_indices[8 * g +: 8] = entry_index;
    end
  endgenerate

  // ROW BOOKKEEPING AND EXTRACTION CONTROL
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 4'd0;
      line_slot <= 4'd0;
      row_open <= 1'b0;
      tag_queued <= 12'd0;
      tag_first <= 12'd0;
      tag_last <= 12'd0;
      tag_parity <= 12'd0;
      tag_cut <= 12'd0;
      tag_lag <= 12'd0;
      extract_slot <= 4'd0;
      busy <= 1'b0;
      flushing <= 1'b0;
      row_slot <= 4'd0;
      row_frame_first <= 1'b0;
      row_frame_last <= 1'b0;
      row_parity <= 1'b0;
      row_cut <= 1'b0;
      row_lag <= 1'b0;
      emitted <= 9'd0;
      reading <= 1'b0;
      read_word <= 8'd0;
      credits <= 3'd4;
      read_pipe <= 2'd0;
      read_index_1 <= 8'd0;
      read_index_2 <= 8'd0;
      groups_left <= {GROUPS{1'b0}};
      word_valid <= 1'b0;
      word_index <= 8'd0;
      first_word <= 1'b0;
      last_pixel <= 1'b0;
      colour <= 1'b0;
      prefetch_write <= 2'd0;
      prefetch_read <= 2'd0;
      prefetch_count <= 3'd0;
      ev_track_lag <= 1'b0;
      ev_row_cut <= 1'b0;
      run_count <= 9'd0;
      run_count_valid <= 1'b0;
    end else begin
      // Line marks and sequence ends
      if (in_line_start) begin
        if (row_open) begin
          tag_queued[line_slot] <= 1'b1;
          tag_last[line_slot] <= in_frame_start;
        end
        row_open <= 1'b1;
        line_slot <= next_slot;
        next_slot <= (next_slot == 4'd11) ? 4'd0 : next_slot + 4'd1;
        tag_first[next_slot] <= in_frame_start;
        tag_parity[next_slot] <= frame_parity;
      end else if (seq_end && row_open) begin
        tag_queued[line_slot] <= 1'b1;
        tag_last[line_slot] <= 1'b1;
        row_open <= 1'b0;
      end

      if (count_last) begin
        tag_cut[line_slot] <= change_sum >= MAX_RUNS;
      end

      // Rows whose macro the new line writes are cut
      tag_lag <= (tag_lag | lag_queued) & ~line_slot_clear;
      ev_track_lag <= lag_busy | (|lag_queued);

      // A row is read before its slot is written again, twelve lines later
      assert (!rst_n || ((tag_queued & line_slot_clear) == 12'd0))
        else $error("run_extractor: slot %0d written while its row waits", next_slot);

      // Row start
      if (start_row) begin
        busy <= 1'b1;
        row_slot <= extract_slot;
        row_frame_first <= extract_first;
        row_frame_last <= extract_last;
        row_parity <= extract_parity;
        row_cut <= extract_cut;
        row_lag <= extract_lag;
        reading <= ~extract_lag;
        tag_queued[extract_slot] <= 1'b0;
        extract_slot <= (extract_slot == 4'd11) ? 4'd0 : extract_slot + 4'd1;
        emitted <= 9'd0;
        read_word <= 8'd0;
        groups_left <= row_groups & ~{{(GROUPS - 1){1'b0}}, 1'b1};
        first_word <= 1'b1;
        colour <= 1'b0;
      end

      if (lag_busy) begin
        row_lag <= 1'b1;
        reading <= 1'b0;
      end

      // Word reads, group 0 always and then the flagged groups
      read_pipe <= {read_pipe[0], issue};
      read_index_1 <= read_word;
      read_index_2 <= read_index_1;
      if (issue) begin
        if (read_word[1:0] != 2'd3) begin
          read_word <= read_word + 8'd1;
        end else if (groups_left == {GROUPS{1'b0}}) begin
          reading <= 1'b0;
        end else begin
          read_word <= {next_group, 2'd0};
          groups_left[next_group] <= 1'b0;
        end
      end

      if (arrive) begin
        prefetch_write <= prefetch_write + 2'd1;
      end
      if (load_word) begin
        prefetch_read <= prefetch_read + 2'd1;
      end
      prefetch_count <= prefetch_count + {2'd0, arrive} - {2'd0, load_word};
      credits <= credits - {2'd0, issue} + {2'd0, load_word};

      // Word search, one or two runs a cycle
      if (run_first && emit_ok) begin
        colour <= colour ^ ~run_second;
        emitted <= emitted + {8'd0, run_second} + 9'd1;
      end

      if (load_word) begin
        word_valid <= 1'b1;
        word_index <= prefetch_index_head;
        first_word <= 1'b0;
        last_pixel <= prefetch_head[31];
        if (first_word) begin
          colour <= prefetch_head[0];
        end
      end else if (pop_word || spend) begin
        word_valid <= 1'b0;
      end

      // Row end
      ev_row_cut <= emit_final & row_cut;
      run_count_valid <= emit_final;
      if (emit_final) begin
        run_count <= emitted + {8'd0, final_second} + 9'd1;
        busy <= 1'b0;
        flushing <= 1'b1;
        reading <= 1'b0;
        word_valid <= 1'b0;
      end

      // Reads in flight are dropped before the next row starts
      if (flushing && read_pipe == 2'd0 && !issue) begin
        flushing <= 1'b0;
        prefetch_write <= 2'd0;
        prefetch_read <= 2'd0;
        prefetch_count <= 3'd0;
        credits <= 3'd4;
      end
    end
  end

  // Changes against the pixel before the word, then cleared as they are emitted
  wire changes_clk;

  clock_gate u_changes_gate (
    .clk         (clk),
    .enable      (load_word | (run_first & emit_ok)),
    .test_enable (scan_en),
    .gated_clk   (changes_clk)
  );

  always @(posedge changes_clk) begin
    if (load_word) begin
      changes <= prefetch_head ^ {prefetch_head[30:0], entry_pixel};
    end else begin
      changes <= after_second;
    end
  end

  // TOKEN REGISTERS
  wire push = token_valid & push_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
      token_second <= 1'b0;
    end else if (emit_ok) begin
      token_valid <= emit_first;
      token_second <= emit_second;
    end
  end

  wire token_clk;

  clock_gate u_token_gate (
    .clk         (clk),
    .enable      (emit_first),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  always @(posedge token_clk) begin
    token_position <= {word_index, first_change};
    token_second_position <= {word_index, second_change};
    token_final <= final_first;
    token_second_final <= final_second;
    token_copper <= colour;
    token_frame_first <= row_frame_first;
    token_frame_last <= row_frame_last;
    token_parity <= row_parity;
    token_cut <= row_cut;
    token_lag <= final_first & row_lag;
  end

  // RUN FIFO
  // An entry keeps the run end only. The start follows from the previous end.
  // Places alternate between an even and an odd bank of 16 entries, so each
  // bank takes one of the two tokens and gives one of the two lanes.
  reg  [4:0]   fifo_write;
  reg  [3:0]   write_even;     // even entry at or after the write place
  reg  [3:0]   write_odd;
  reg  [4:0]   fifo_read;
  reg  [3:0]   read_even;      // even entry at or after the read place
  reg  [3:0]   read_odd;
  wire [12:0]  push_end = token_final ? LAST_COLUMN : token_position - 13'd1;
  wire [12:0]  push_second_end = token_second_final ? LAST_COLUMN : token_second_position - 13'd1;
  wire [2:0]   push_tags = {token_parity, token_frame_last, token_frame_first};
  wire [18:0]  push_entry = {token_lag, token_cut | token_lag, push_tags, token_copper, push_end};
  wire [18:0]  push_second_entry = {1'b0, token_cut, push_tags, ~token_copper, push_second_end};
  wire [18:0]  even_data = fifo_write[0] ? push_second_entry : push_entry;
  wire [18:0]  odd_data = fifo_write[0] ? push_entry : push_second_entry;
  wire         even_push = push & (~fifo_write[0] | token_second);
  wire         odd_push = push & (fifo_write[0] | token_second);
  wire [303:0] even_entries;
  wire [303:0] odd_entries;
  wire [18:0]  even_head = even_entries[19 * read_even +: 19];
  wire [18:0]  odd_head = odd_entries[19 * read_odd +: 19];
  wire [18:0]  head = fifo_read[0] ? odd_head : even_head;
  wire [18:0]  head_second = fifo_read[0] ? even_head : odd_head;

  generate
    for (g = 0; g < 16; g = g + 1) begin : g_fifo
      reg  [18:0] even_entry;
      reg  [18:0] odd_entry;
      wire        even_clk;
      wire        odd_clk;

      clock_gate u_even_gate (
        .clk         (clk),
        .enable      (even_push & (write_even == g)),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
      );

      clock_gate u_odd_gate (
        .clk         (clk),
        .enable      (odd_push & (write_odd == g)),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
      );

      always @(posedge even_clk) begin
        even_entry <= even_data;
      end

      always @(posedge odd_clk) begin
        odd_entry <= odd_data;
      end

      assign even_entries[19 * g +: 19] = even_entry;
      assign odd_entries[19 * g +: 19] = odd_entry;
    end
  endgenerate

  // RUN LANES
  // Lane 0 is the oldest run and lane 1 the one after it. Lane 1 moves to
  // lane 0 when lane 0 alone is taken, and the lanes left empty are refilled
  // from the FIFO head in the same cycle.
  wire take_first = run_valid & run_ready;
  wire take_second = take_first & run_next_valid & run_next_ready;
  wire keep_first = run_valid & ~take_first;
  wire shift = take_first & ~take_second & run_next_valid;
  wire fill_second = (keep_first & ~run_next_valid) | shift;
  wire fill_both = ~keep_first & ~shift;
  wire head_valid = fifo_count != 6'd0;
  wire head_second_valid = fifo_count[5:1] != 5'd0;
  wire pop_one = head_valid & (fill_second | (fill_both & ~head_second_valid));
  wire pop_two = fill_both & head_second_valid;

  wire [4:0] write_next = fifo_write + {3'd0, token_second, ~token_second};
  wire [4:0] read_next = fifo_read + {3'd0, pop_two, pop_one};

  reg        after_last;
  reg [12:0] last_end;
  reg        next_last;
  reg        next_copper;
  reg        next_frame_first;
  reg        next_frame_last;
  reg        next_parity;
  reg        next_cut;
  reg        next_lag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 5'd0;
      write_even <= 4'd0;
      write_odd <= 4'd0;
      fifo_read <= 5'd0;
      read_even <= 4'd0;
      read_odd <= 4'd0;
      fifo_count <= 6'd0;
      after_last <= 1'b1;
      run_valid <= 1'b0;
      run_next_valid <= 1'b0;
    end else begin
      if (push) begin
        fifo_write <= write_next;
        write_even <= write_next[4:1] + {3'd0, write_next[0]};
        write_odd <= write_next[4:1];
      end
      if (pop_one | pop_two) begin
        fifo_read <= read_next;
        read_even <= read_next[4:1] + {3'd0, read_next[0]};
        read_odd <= read_next[4:1];
      end
      fifo_count <= fifo_count + {4'd0, push & token_second, push & ~token_second} - {4'd0, pop_two, pop_one};

      if (pop_two) begin
        after_last <= head_second[12:0] == LAST_COLUMN;
      end else if (pop_one) begin
        after_last <= head[12:0] == LAST_COLUMN;
      end

      if (fill_both) begin
        run_valid <= head_valid;
      end
      if (fill_second | fill_both) begin
        run_next_valid <= fill_second ? head_valid : head_second_valid;
      end
    end
  end

  // LANE REGISTERS
  // Only registers whose reset value is zero are gated. A simulation that
  // starts in reset sees no reset edge, and a closed gate gives no clock edge
  // either, so a gated register would start at zero rather than its reset value.
  wire last_clk;
  wire lane_clk;
  wire lane_next_clk;

  // Newest run in the lanes, the predecessor of the FIFO head
  clock_gate u_last_gate (
    .clk         (clk),
    .enable      (pop_one | pop_two),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_end <= 13'd0;
    end else if (pop_two) begin
      last_end <= head_second[12:0];
    end else begin
      last_end <= head[12:0];
    end
  end

  // Lane 0
  clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (shift | fill_both),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 13'd0;
      run_end <= 13'd0;
      run_copper <= 1'b0;
      run_row_first <= 1'b0;
      run_row_last <= 1'b0;
      run_frame_first <= 1'b0;
      run_frame_last <= 1'b0;
      run_parity <= 1'b0;
      run_cut <= 1'b0;
      run_lag <= 1'b0;
    end else if (shift) begin
      run_start <= run_row_last ? 13'd0 : run_end + 13'd1;
      run_end <= run_next_end;
      run_copper <= next_copper;
      run_row_first <= run_row_last;
      run_row_last <= next_last;
      run_frame_first <= next_frame_first;
      run_frame_last <= next_frame_last;
      run_parity <= next_parity;
      run_cut <= next_cut;
      run_lag <= next_lag;
    end else begin
      run_start <= after_last ? 13'd0 : last_end + 13'd1;
      run_end <= head[12:0];
      run_copper <= head[13];
      run_row_first <= after_last;
      run_row_last <= head[12:0] == LAST_COLUMN;
      run_frame_first <= head[14];
      run_frame_last <= head[15];
      run_parity <= head[16];
      run_cut <= head[17];
      run_lag <= head[18];
    end
  end

  // Lane 1
  clock_gate u_lane_next_gate (
    .clk         (clk),
    .enable      (fill_second | fill_both),
    .test_enable (scan_en),
    .gated_clk   (lane_next_clk)
  );

  always @(posedge lane_next_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_next_end <= 13'd0;
      next_last <= 1'b0;
      next_copper <= 1'b0;
      next_frame_first <= 1'b0;
      next_frame_last <= 1'b0;
      next_parity <= 1'b0;
      next_cut <= 1'b0;
      next_lag <= 1'b0;
    end else begin
      {next_lag, next_cut, next_parity, next_frame_last, next_frame_first, next_copper, run_next_end} <=
        fill_second ? head : head_second;
      next_last <= (fill_second ? head[12:0] : head_second[12:0]) == LAST_COLUMN;
    end
  end

endmodule
