// Run extraction of stored rows into the run stream of the tracker.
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
  // One flag per group of sixteen words of each slot, set when the group holds
  // a colour change, so the extractor reads only those groups.
  localparam GROUPS = 16;

  reg  [GROUPS - 1:0] line_groups;
  wire [3:0]          write_slot = in_line_start ? next_slot : line_slot;
  wire [GROUPS - 1:0] beat_group = {{(GROUPS - 1){1'b0}}, |change} << in_beat[8:5];
  wire [GROUPS - 1:0] line_groups_next = beat_group | ((in_beat != 9'd0) ? line_groups : {GROUPS{1'b0}});
  wire [GROUPS * 12 - 1:0] slot_groups;

  always @(posedge clk) begin
    if (in_valid) begin
      line_groups <= line_groups_next;
    end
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
  reg [31:0] word;
  reg [7:0]  word_index;
  reg [7:0]  load_index;
  reg [4:0]  bit_position;
  reg        colour;

  reg        token_valid;
  reg [12:0] token_position;
  reg        token_final;
  reg        token_copper;
  reg        token_frame_first;
  reg        token_frame_last;
  reg        token_parity;
  reg        token_cut;
  reg        token_lag;

  reg [5:0]  fifo_count;
  wire       fifo_full = fifo_count[5];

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
  wire [31:0] search = (word ^ {32{colour}}) & (32'hffffffff << bit_position);
  wire        found = |search;
  reg  [4:0]  first_change;
  integer b;
  always @(*) begin
    first_change = 5'd0;
    for (b = 31; b >= 0; b = b - 1) begin
      if (search[b]) begin
        first_change = b[4:0];
      end
    end
  end

  // A word is spent with its last change, so it costs one cycle per change
  wire more = |(~(search | (search - 32'd1)));

  wire words_done;
  wire emit_ok = ~token_valid | ~fifo_full;
  wire final_cut = busy & (row_lag | (row_cut & (emitted == MAX_RUNS - 9'd1)));
  wire final_end = busy & ~row_lag & words_done & (~word_valid | ~found);
  wire emit_final = (final_cut | final_end) & emit_ok;
  wire emit_run = busy & word_valid & found & ~final_cut & emit_ok;
  wire spend = emit_run & ~more;
  wire pop_word = busy & word_valid & ~found & ~final_end & ~final_cut;

  // NEXT GROUP
  wire [GROUPS - 1:0] row_groups = slot_groups[GROUPS * extract_slot +: GROUPS];
  reg  [3:0]          next_group;
  integer n;
  always @(*) begin
    next_group = 4'd0;
    for (n = GROUPS - 1; n >= 0; n = n - 1) begin
      if (groups_left[n]) begin
        next_group = n[3:0];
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
  wire        load_word = busy & ~final_cut & (~word_valid | pop_word | spend) & (prefetch_count != 3'd0);
  wire [31:0] prefetch_head = prefetch_words[32 * prefetch_read +: 32];
  wire [7:0]  prefetch_index_head = prefetch_indices[8 * prefetch_read +: 8];
  wire        issue = busy & reading & ~row_lag & (credits != 3'd0);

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
      load_index <= 8'd0;
      bit_position <= 5'd0;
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
        load_index <= 8'd0;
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
        if (read_word[3:0] != 4'd15) begin
          read_word <= read_word + 8'd1;
        end else if (groups_left == {GROUPS{1'b0}}) begin
          reading <= 1'b0;
        end else begin
          read_word <= {next_group, 4'd0};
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

      // Word search
      if (emit_run) begin
        colour <= ~colour;
        bit_position <= first_change;
        emitted <= emitted + 9'd1;
      end

      if (load_word) begin
        word_valid <= 1'b1;
        word_index <= prefetch_index_head;
        load_index <= load_index + 8'd1;
        bit_position <= 5'd0;
        if (load_index == 8'd0) begin
          colour <= prefetch_head[0];
        end
      end else if (pop_word || spend) begin
        word_valid <= 1'b0;
      end

      // Row end
      ev_row_cut <= emit_final & row_cut;
      run_count_valid <= emit_final;
      if (emit_final) begin
        run_count <= emitted + 9'd1;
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

  always @(posedge clk) begin
    if (load_word) begin
      word <= prefetch_head;
    end
  end

  // TOKEN REGISTER
  wire push = token_valid & ~fifo_full;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= emit_run | emit_final | (token_valid & fifo_full);
    end
  end

  always @(posedge clk) begin
    if (emit_run | emit_final) begin
      token_position <= {word_index, first_change};
      token_final <= emit_final;
      token_copper <= colour;
      token_frame_first <= row_frame_first;
      token_frame_last <= row_frame_last;
      token_parity <= row_parity;
      token_cut <= row_cut | (emit_final & row_lag);
      token_lag <= emit_final & row_lag;
    end
  end

  // RUN FIFO
  // An entry keeps the run end only. The start follows from the previous end.
  reg  [4:0]   fifo_write;
  reg  [4:0]   fifo_read;
  wire [12:0]  push_end = token_final ? LAST_COLUMN : token_position - 13'd1;
  wire [18:0]  push_entry = {token_lag, token_cut, token_parity, token_frame_last, token_frame_first, token_copper,
                             push_end};
  wire [607:0] fifo_entries;
  wire [18:0]  pop_entry = fifo_entries[19 * fifo_read +: 19];
  wire         pop = (fifo_count != 6'd0) & (~run_valid | run_ready);

  generate
    for (g = 0; g < 32; g = g + 1) begin : g_fifo
      reg  [18:0] entry;
      wire        entry_clk;

      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push & (fifo_write == g)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= push_entry;
      end

      assign fifo_entries[19 * g +: 19] = entry;
    end
  endgenerate

  reg        after_last;
  reg [12:0] last_end;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write <= 5'd0;
      fifo_read <= 5'd0;
      fifo_count <= 6'd0;
      after_last <= 1'b1;
      last_end <= 13'd0;
      run_valid <= 1'b0;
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
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 5'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 5'd1;
      end
      fifo_count <= fifo_count + {5'd0, push} - {5'd0, pop};

      if (pop) begin
        run_valid <= 1'b1;
        run_start <= after_last ? 13'd0 : last_end + 13'd1;
        run_end <= pop_entry[12:0];
        run_copper <= pop_entry[13];
        run_row_first <= after_last;
        run_row_last <= pop_entry[12:0] == LAST_COLUMN;
        run_frame_first <= pop_entry[14];
        run_frame_last <= pop_entry[15];
        run_parity <= pop_entry[16];
        run_cut <= pop_entry[17];
        run_lag <= pop_entry[18];
        after_last <= pop_entry[12:0] == LAST_COLUMN;
        last_end <= pop_entry[12:0];
      end else if (run_ready) begin
        run_valid <= 1'b0;
      end
    end
  end

endmodule
