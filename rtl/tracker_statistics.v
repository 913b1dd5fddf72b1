// Component statistics on ST and closure output.
module tracker_statistics (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        request0_valid,
  input  wire        request1_valid,
  input  wire [80:0] request0,
  input  wire [80:0] request1,
  output wire [3:0]  request_space,
  output wire        idle,
  output wire        closures_pending,

  output wire        statistics_enable,
  output wire        statistics_write,
  output wire [8:0]  statistics_address,
  output wire [63:0] statistics_write_data,
  input  wire [63:0] statistics_read_data,

  output reg         comp_valid,
  output reg         comp_copper,
  output reg         comp_border,
  output reg  [15:0] comp_area,
  output reg  [12:0] comp_xmin,
  output reg  [12:0] comp_xmax,
  output reg  [11:0] comp_ymin,
  output reg  [11:0] comp_ymax,
  output reg  [3:0]  comp_terminals,
  output reg         comp_parity
);

  localparam DEPTH = 8;

  localparam [1:0] KIND_NEW   = 2'd0;
  localparam [1:0] KIND_MERGE = 2'd1;
  localparam [1:0] KIND_FLUSH = 2'd2;
  localparam [1:0] KIND_CLOSE = 2'd3;

  // completion actions
  localparam [2:0] DONE_NONE         = 3'd0;
  localparam [2:0] DONE_LOAD         = 3'd1;
  localparam [2:0] DONE_FOLD_DATA    = 3'd2;
  localparam [2:0] DONE_FOLD_DELTA   = 3'd3;
  localparam [2:0] DONE_CLOSE_HELD   = 3'd4;
  localparam [2:0] DONE_CLOSE_DATA   = 3'd5;
  localparam [2:0] DONE_UPDATE       = 3'd6;

  integer i;

  // ST word: [53:42] ymin, [41:26] area, [25:13] xmin, [12:0] xmax
  function [53:0] merge_word;
    input [53:0] left;
    input [53:0] right;
    reg   [16:0] area;
    begin
      area = left[41:26] + right[41:26];
      merge_word[53:42] = (left[53:42] < right[53:42]) ? left[53:42] : right[53:42];
      merge_word[41:26] = area[16] ? 16'hffff : area[15:0];
      merge_word[25:13] = (left[25:13] < right[25:13]) ? left[25:13] : right[25:13];
      merge_word[12:0]  = (left[12:0] > right[12:0]) ? left[12:0] : right[12:0];
    end
  endfunction

  // REQUEST QUEUE
  // {kind, label a, label b, delta, terminals, colour, row, frame end, parity}
  // The queue is a ring, so an entry is written once and never shifted.
  wire [80:0] queue [0:DEPTH-1];
  reg [3:0]  count;
  reg [2:0]  read_pointer;
  reg [2:0]  write_pointer;
  wire [80:0] head = queue[read_pointer];

  wire [1:0]  head_kind      = head[80:79];
  wire [8:0]  head_label     = head[78:70];
  wire [8:0]  head_loser     = head[69:61];
  wire [41:0] head_delta     = head[60:19];
  wire [3:0]  head_terminals = head[18:15];
  wire        head_copper    = head[14];
  wire [11:0] head_row       = head[13:2];
  wire        head_frame_end = head[1];
  wire        head_parity    = head[0];
  wire [53:0] head_word      = {12'hfff, head_delta};

  assign request_space = DEPTH - count;

  // HELD WORDS
  // One word per colour. The issue side names its label and marks it dirty,
  // and the completion side builds the word two cycles later.
  reg [1:0]  held_valid;
  reg [8:0]  held_label [0:1];
  reg [1:0]  held_dirty;
  wire [53:0] held_word [0:1];

  // PIPELINE
  reg        stage1_valid;
  reg [2:0]  stage1_done;
  reg [8:0]  stage1_label;
  reg [53:0] stage1_word;
  reg [3:0]  stage1_terminals;
  reg        stage1_copper;
  reg [11:0] stage1_row;
  reg        stage1_frame_end;
  reg        stage1_parity;
  reg        stage2_valid;
  reg [2:0]  stage2_done;
  reg [8:0]  stage2_label;
  reg [53:0] stage2_word;
  reg [3:0]  stage2_terminals;
  reg        stage2_copper;
  reg [11:0] stage2_row;
  reg        stage2_frame_end;
  reg        stage2_parity;

  wire pipeline_clear = !stage1_valid && !stage2_valid;

  // actions in flight that change a held word
  wire stage1_folds = stage1_valid && ((stage1_done == DONE_LOAD) || (stage1_done == DONE_FOLD_DATA) ||
                                       (stage1_done == DONE_FOLD_DELTA));
  wire stage2_folds = stage2_valid && ((stage2_done == DONE_LOAD) || (stage2_done == DONE_FOLD_DATA) ||
                                       (stage2_done == DONE_FOLD_DELTA));
  wire [1:0] folds_pending;
  assign folds_pending[0] = (stage1_folds && !stage1_copper) || (stage2_folds && !stage2_copper);
  assign folds_pending[1] = (stage1_folds && stage1_copper) || (stage2_folds && stage2_copper);

  // CLOSE requests queued or in flight
  reg [4:0] close_count;
  assign closures_pending = (close_count != 5'd0);
  assign idle = (count == 4'd0) && pipeline_clear;

  // ISSUE
  reg        issue_enable;
  reg        issue_write;
  reg [8:0]  issue_address;
  reg [63:0] issue_data;
  reg        issue_valid;
  reg [2:0]  issue_done;
  reg        head_pop;
  reg [1:0]  next_held_valid;
  reg [8:0]  next_held_label [0:1];
  reg [1:0]  next_held_dirty;

  // Both colours are compared and the request's colour picks one, which
  // keeps the select after the compare.
  wire [1:0] label_match;
  wire [1:0] loser_match;
  assign label_match[0] = held_valid[0] && (held_label[0] == head_label);
  assign label_match[1] = held_valid[1] && (held_label[1] == head_label);
  assign loser_match[0] = held_valid[0] && (held_label[0] == head_loser);
  assign loser_match[1] = held_valid[1] && (held_label[1] == head_loser);
  wire head_held = label_match[head_copper];
  wire loser_held = loser_match[head_copper];
  wire colour_dirty = held_valid[head_copper] && held_dirty[head_copper];

  always @(*) begin
    issue_enable = 1'b0;
    issue_write = 1'b0;
    issue_address = head_label;
    issue_data = 64'd0;
    issue_valid = 1'b0;
    issue_done = DONE_NONE;
    head_pop = 1'b0;
    for (i = 0; i < 2; i = i + 1) begin
      next_held_valid[i] = held_valid[i];
      next_held_label[i] = held_label[i];
      next_held_dirty[i] = held_dirty[i];
    end
    if (count != 4'd0) begin
      case (head_kind)
        KIND_NEW: begin
          issue_enable = 1'b1;
          issue_write = 1'b1;
          issue_data = {10'd0, head_row, 16'd0, 13'd8191, 13'd0};
          head_pop = 1'b1;
        end
        KIND_MERGE: begin
          if (head_held) begin
            issue_enable = 1'b1;
            issue_address = head_loser;
            issue_valid = 1'b1;
            issue_done = DONE_FOLD_DATA;
            next_held_dirty[head_copper] = 1'b1;
            head_pop = 1'b1;
          end else if (loser_held) begin
            // The held word takes the winner's label now, so a flush or a
            // close of the winner behind this merge finds it held. The
            // winner's word folds in two cycles later, ahead of them.
            issue_enable = 1'b1;
            issue_valid = 1'b1;
            issue_done = DONE_FOLD_DATA;
            next_held_label[head_copper] = head_label;
            next_held_dirty[head_copper] = 1'b1;
            head_pop = 1'b1;
          end else if (colour_dirty) begin
            // write-back once every fold into the word has landed
            if (!folds_pending[head_copper]) begin
              issue_enable = 1'b1;
              issue_write = 1'b1;
              issue_address = held_label[head_copper];
              issue_data = {10'd0, held_word[head_copper]};
              next_held_valid[head_copper] = 1'b0;
              next_held_dirty[head_copper] = 1'b0;
            end
          end else begin
            issue_enable = 1'b1;
            issue_valid = 1'b1;
            issue_done = DONE_LOAD;
            next_held_valid[head_copper] = 1'b1;
            next_held_label[head_copper] = head_label;
            next_held_dirty[head_copper] = 1'b0;
          end
        end
        KIND_FLUSH: begin
          if (head_held) begin
            issue_valid = 1'b1;
            issue_done = DONE_FOLD_DELTA;
            next_held_dirty[head_copper] = 1'b1;
            head_pop = 1'b1;
          end else begin
            // read, add and write back, leaving the held words alone
            issue_enable = 1'b1;
            issue_valid = 1'b1;
            issue_done = DONE_UPDATE;
            head_pop = 1'b1;
          end
        end
        default: begin
          issue_valid = 1'b1;
          head_pop = 1'b1;
          if (head_held) begin
            issue_done = DONE_CLOSE_HELD;
            next_held_valid[head_copper] = 1'b0;
            next_held_dirty[head_copper] = 1'b0;
          end else begin
            issue_enable = 1'b1;
            issue_done = DONE_CLOSE_DATA;
          end
        end
      endcase
    end
  end

  // UPDATE WRITE-BACK
  // An update writes its word two cycles after its read. That cycle belongs
  // to it, and no access to its word may pass it.
  wire update_write = stage2_valid && (stage2_done == DONE_UPDATE);
  wire [53:0] update_word;
  wire update_conflict = (stage1_valid && (stage1_done == DONE_UPDATE) && (stage1_label == issue_address)) ||
                         (stage2_valid && (stage2_done == DONE_UPDATE) && (stage2_label == issue_address));
  wire blocked = update_write || (issue_enable && update_conflict);

  assign statistics_enable = update_write || (issue_enable && !blocked);
  assign statistics_write = update_write || issue_write;
  assign statistics_address = update_write ? stage2_label : issue_address;
  assign statistics_write_data = update_write ? {10'd0, update_word} : issue_data;

  // QUEUE UPDATE
  wire head_taken = head_pop && !blocked;
  wire [3:0] base = count - {3'd0, head_taken};
  wire [3:0] pushes = {3'd0, request0_valid} + {3'd0, request1_valid};
  wire [2:0] second_pointer = write_pointer + {2'b00, request0_valid};

  // One gate per entry. The two sources never write the same entry in one
  // cycle, so the data input is a plain choice between them.
  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_queue
      wire from_request0 = request0_valid && (write_pointer == entry);
      wire from_request1 = request1_valid && (second_pointer == entry);
      wire entry_clk;
      reg  [80:0] entry_word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (from_request0 || from_request1),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= from_request1 ? request1 : request0;
      end

      assign queue[entry] = entry_word;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 4'd0;
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      held_valid <= 2'b00;
      held_label[0] <= 9'd0;
      held_label[1] <= 9'd0;
      held_dirty <= 2'b00;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      count <= base + pushes;
      read_pointer <= read_pointer + {2'b00, head_taken};
      write_pointer <= write_pointer + pushes[2:0];
      if (!blocked) begin
        held_valid <= next_held_valid;
        held_label[0] <= next_held_label[0];
        held_label[1] <= next_held_label[1];
        held_dirty <= next_held_dirty;
      end
      stage1_valid <= issue_valid && !blocked;
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge clk) begin
    assert (!rst_n || (base + pushes <= DEPTH))
      else $error("tracker_statistics: request queue overflow");
  end

  // A label is issued again only after its closure or two rows after its
  // link, and both take it out of the held words.
  always @(posedge clk) begin
    assert (!rst_n || !((count != 4'd0) && (head_kind == KIND_NEW) && (label_match != 2'b00)))
      else $error("tracker_statistics: new component %0d is still held", head_label);
  end

  always @(posedge clk) begin
    stage1_done <= issue_done;
    stage1_label <= issue_address;
    stage1_word <= head_word;
    stage1_terminals <= head_terminals;
    stage1_copper <= head_copper;
    stage1_row <= head_row;
    stage1_frame_end <= head_frame_end;
    stage1_parity <= head_parity;
    stage2_done <= stage1_done;
    stage2_label <= stage1_label;
    stage2_word <= stage1_word;
    stage2_terminals <= stage1_terminals;
    stage2_copper <= stage1_copper;
    stage2_row <= stage1_row;
    stage2_frame_end <= stage1_frame_end;
    stage2_parity <= stage1_parity;
  end

  // COMPLETION
  // One fold serves every action. A load folds the read word into an
  // empty word (a merge's own word is empty), and completions land in
  // issue order, so nothing else has folded into the held word by then.
  wire [53:0] read_word = statistics_read_data[53:0];
  wire [53:0] stage2_held = held_word[stage2_copper];
  wire        uses_held = (stage2_done == DONE_FOLD_DATA) || (stage2_done == DONE_FOLD_DELTA) ||
                          (stage2_done == DONE_CLOSE_HELD);
  wire [53:0] fold_word = merge_word(uses_held ? stage2_held : read_word,
                                     (stage2_done == DONE_FOLD_DATA) ? read_word : stage2_word);
  wire        close_now = stage2_valid && ((stage2_done == DONE_CLOSE_HELD) || (stage2_done == DONE_CLOSE_DATA));
  assign update_word = fold_word;

  // held word gates, one per colour
  wire held0_clk;
  wire held1_clk;

  clock_gate u_held0_gate (
    .clk         (clk),
    .enable      (stage2_folds && !stage2_copper),
    .test_enable (scan_en),
    .gated_clk   (held0_clk)
  );

  clock_gate u_held1_gate (
    .clk         (clk),
    .enable      (stage2_folds && stage2_copper),
    .test_enable (scan_en),
    .gated_clk   (held1_clk)
  );

  // Each held word is a register of its own, since the two have separate
  // gated clocks and an array on two clocks cannot be read as flops.
  reg [53:0] held_bare;
  reg [53:0] held_copper;

  always @(posedge held0_clk) begin
    held_bare <= fold_word;
  end

  always @(posedge held1_clk) begin
    held_copper <= fold_word;
  end

  assign held_word[0] = held_bare;
  assign held_word[1] = held_copper;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
      close_count <= 5'd0;
    end else begin
      comp_valid <= close_now;
      close_count <= close_count
                     + {4'd0, request0_valid && (request0[80:79] == KIND_CLOSE)}
                     + {4'd0, request1_valid && (request1[80:79] == KIND_CLOSE)}
                     - {4'd0, close_now};
    end
  end

  // closure record gate
  wire comp_clk;

  clock_gate u_comp_gate (
    .clk         (clk),
    .enable      (close_now),
    .test_enable (scan_en),
    .gated_clk   (comp_clk)
  );

  always @(posedge comp_clk) begin
    comp_copper <= stage2_copper;
    comp_area <= fold_word[41:26];
    comp_xmin <= fold_word[25:13];
    comp_xmax <= fold_word[12:0];
    comp_ymin <= fold_word[53:42];
    comp_ymax <= stage2_row;
    comp_terminals <= stage2_terminals;
    comp_parity <= stage2_parity;
    comp_border <= (fold_word[25:13] == 13'd0) || (fold_word[12:0] == 13'd8191) ||
                   (fold_word[53:42] == 12'd0) || stage2_frame_end;
  end

endmodule
