// Row tags and output line schedule of the probe path.
module line_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        in_line_start,
  input  wire        in_frame_start,
  input  wire [5:0]  line_radii,       // radii of the frame of the line starting
  input  wire        seq_end,
  output reg  [3:0]  next_slot,        // row buffer slot of the next accepted line
  output wire        out_start,        // first cycle of an output line
  output wire [3:0]  out_base,         // slot of window row 0
  output wire [11:0] out_slot_mask,    // slots that hold a window row of the centre row's frame
  output wire        out_live,         // window row 12 is the line being received
  output reg         out_frame_first,  // centre row is row 0 of its frame
  output reg  [5:0]  out_radii         // radii of the centre row's frame
);

  localparam [11:0] LINE_PERIOD = 12'd560;

  // SLOT TAGS
  reg [11:0] row_exists;
  reg [11:0] row_lap;       // bit 0 of (row div 12)
  reg [11:0] row_first;
  reg [5:0]  row_radii [0:11];
  reg [11:0] row_pending;   // not yet output
  reg [11:0] row_scheduled; // output by a made line
  reg [3:0]  row_frame [0:11];
  reg [11:0] row_due [0:11];
  reg [11:0] due_hit;

  reg       next_lap;
  reg [3:0] frame_id;

  wire [3:0] line_frame_id = in_frame_start ? frame_id + 4'd1 : frame_id;

  // Slot arithmetic stays within the twelve slots for every slot number
  function [3:0] slot_add;
    input [3:0] slot;
    input [3:0] distance;
    reg   [4:0] sum;
    begin
      sum = ({1'b0, slot} + {1'b0, distance}) % 5'd12;
      slot_add = sum[3:0];
    end
  endfunction

  // Row n - 6 when a line starts, row L - 5 when a sequence ends
  wire [3:0]  old_slot = slot_add(next_slot, 4'd6);
  wire [11:0] old_select = 12'd1 << old_slot;
  wire        old_ready = |(row_exists & row_pending & ~row_scheduled & old_select);

  wire input_start = in_line_start & old_ready;
  wire made_now = seq_end & old_ready;
  wire due_start = |due_hit;

  reg [3:0] due_slot;
  integer e;
  always @(*) begin
    due_slot = 4'd0;
    for (e = 0; e < 12; e = e + 1) begin
      if (due_hit[e]) begin
        due_slot = e[3:0];
      end
    end
  end

  // CENTRE ROW
  wire [3:0]  centre_slot = due_start ? due_slot : old_slot;
  wire [11:0] centre_select = 12'd1 << centre_slot;
  wire        centre_lap = |(row_lap & centre_select);

  reg [3:0] centre_frame;
  reg [5:0] centre_radii;
  integer c;
  always @(*) begin
    centre_frame = 4'd0;
    centre_radii = 6'd0;
    for (c = 0; c < 12; c = c + 1) begin
      centre_frame = centre_frame | (row_frame[c] & {4{centre_select[c]}});
      centre_radii = centre_radii | (row_radii[c] & {6{centre_select[c]}});
    end
  end

  assign out_start = input_start | made_now | due_start;
  assign out_base = slot_add(centre_slot, 4'd6);
  assign out_live = input_start & ~due_start & (line_frame_id == centre_frame);

  // WINDOW SLOT MASK
  // Slot p holds row c + d for one d in -6..5. Its lap bit differs from the
  // centre's when the row number crosses a multiple of 12 between them.
  genvar p;
  generate
    for (p = 0; p < 12; p = p + 1) begin : g_mask
      localparam [4:0] SLOT = p;
      wire signed [4:0] delta = $signed(SLOT) - $signed({1'b0, centre_slot});
      wire forward = (delta >= 0) ? (delta < 6) : (delta < -6);
      wire wrapped = forward ? (delta < 0) : (delta > 0);
      wire expected_lap = centre_lap ^ wrapped;
      assign out_slot_mask[p] = row_exists[p] & (row_lap[p] == expected_lap) & (row_frame[p] == centre_frame);
    end
  endgenerate

  // SEQUENCE END SCHEDULE
  // Row L - 5 + i leaves in the made line that starts 560 * i cycles after the end.
  function [11:0] due_value;
    input [3:0] index;
    begin
      due_value = LINE_PERIOD * index - 12'd1;
    end
  endfunction

  reg [3:0] schedule_index [0:11];
  integer s;
  always @(*) begin
    for (s = 0; s < 12; s = s + 1) begin
      if (s >= old_slot) begin
        schedule_index[s] = s[3:0] - old_slot;
      end else begin
        schedule_index[s] = s[3:0] + 4'd12 - old_slot;
      end
    end
  end

  reg [11:0] due_load;
  integer l;
  always @(*) begin
    for (l = 0; l < 12; l = l + 1) begin
      due_load[l] = seq_end & row_exists[l] & row_pending[l] & ~row_scheduled[l]
                    & (schedule_index[l] != 4'd0) & (schedule_index[l] < 4'd6);
    end
  end

  // SLOT REGISTERS
  // A slot's radii and frame change only at its line mark, and its due
  // count only at the sequence end or while the slot is scheduled.
  generate
    for (p = 0; p < 12; p = p + 1) begin : g_slot
      localparam [3:0] SLOT = p;
      wire tag_clk;
      wire due_clk;

      clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (in_line_start & (next_slot == SLOT)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
      );

      clock_gate u_due_gate (
        .clk         (clk),
        .enable      (row_scheduled[p] | due_load[p]),
        .test_enable (scan_en),
        .gated_clk   (due_clk)
      );

      always @(posedge tag_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_radii[p] <= 6'd0;
          row_frame[p] <= 4'd0;
        end else begin
          row_radii[p] <= line_radii;
          row_frame[p] <= line_frame_id;
        end
      end

      always @(posedge due_clk or negedge rst_n) begin
        if (!rst_n) begin
          row_due[p] <= 12'd0;
        end else if (due_load[p]) begin
          row_due[p] <= due_value(schedule_index[p]);
        end else begin
          row_due[p] <= row_due[p] - 12'd1;
        end
      end
    end
  endgenerate

  // TAG UPDATE
  integer t;
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_exists <= 12'd0;
      row_lap <= 12'd0;
      row_first <= 12'd0;
      row_pending <= 12'd0;
      row_scheduled <= 12'd0;
      due_hit <= 12'd0;
      next_slot <= 4'd0;
      next_lap <= 1'b0;
      frame_id <= 4'd0;
      out_frame_first <= 1'b0;
      out_radii <= 6'd0;
    end else begin
      for (t = 0; t < 12; t = t + 1) begin
        due_hit[t] <= row_scheduled[t] & row_pending[t] & (row_due[t] == 12'd1);
        if (due_load[t]) begin
          row_scheduled[t] <= 1'b1;
        end
      end

      // Output lines never overlap for input that keeps the line period rules
      assert (!rst_n || (!(due_start && (input_start || made_now))))
        else $error("line_sequencer: two output lines start together");

      if (out_start) begin
        row_pending[centre_slot] <= 1'b0;
        row_scheduled[centre_slot] <= 1'b0;
        out_frame_first <= |(row_first & centre_select);
        out_radii <= centre_radii;
      end

      if (in_line_start) begin
        row_exists[next_slot] <= 1'b1;
        row_lap[next_slot] <= next_lap;
        row_first[next_slot] <= in_frame_start;
        row_pending[next_slot] <= 1'b1;
        row_scheduled[next_slot] <= 1'b0;
        frame_id <= line_frame_id;
        next_slot <= slot_add(next_slot, 4'd1);
        if (next_slot == 4'd11) begin
          next_lap <= ~next_lap;
        end
      end
    end
  end

endmodule
