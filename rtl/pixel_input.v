// Pixel input register with line and frame acceptance.
module pixel_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] pix_in_data,
  input  wire        pix_in_valid,
  input  wire        pix_in_line,
  input  wire        pix_in_frame,
  output reg  [15:0] in_data,
  output reg         in_valid,
  output reg  [8:0]  in_beat,
  output reg         in_line_start,
  output reg         in_frame_start,
  output reg         seq_end,
  output reg         frame_parity,
  output reg         err_line_early,
  output reg         err_line_gap,
  output reg         err_line_long,
  output reg         err_line_orphan,
  output wire        ev_frame_start
);

  localparam [9:0] LINE_PERIOD = 10'd560;
  localparam [9:0] SINCE_IDLE = 10'd1023;

  reg [9:0] since_mark;   // cycles since the accepted mark
  reg       sequence_active;
  reg [8:0] ignore_left;  // beats left of an ignored line
  reg       marked;       // a line has been accepted since reset

  // MARK DECISION
  // A line of a sequence must start a full period after the previous one, so
  // that a new frame's lines never overwrite a row that a made line still reads.
  wire mark = pix_in_valid & pix_in_line;
  wire period_open = since_mark >= LINE_PERIOD;
  wire accept = mark & (sequence_active ? period_open : pix_in_frame);
  wire early = mark & sequence_active & ~period_open;
  wire orphan = mark & ~sequence_active & ~pix_in_frame;
  wire sequence_over = sequence_active & (since_mark == LINE_PERIOD) & ~accept;

  // Beats 1 to 511 of the accepted line follow the cycle count, not the valid beats
  wire line_beat = since_mark <= 10'd511;
  wire ignoring = ignore_left != 9'd0;

  // SEQUENCE STATE
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_mark <= SINCE_IDLE;
      sequence_active <= 1'b0;
      ignore_left <= 9'd0;
      marked <= 1'b0;
      // The first frame after reset has parity 0
      frame_parity <= 1'b1;
    end else begin
      if (accept) begin
        marked <= 1'b1;
      end

      if (accept) begin
        since_mark <= 10'd1;
      end else if (since_mark != SINCE_IDLE) begin
        since_mark <= since_mark + 10'd1;
      end

      if (accept) begin
        sequence_active <= 1'b1;
      end else if (sequence_over) begin
        sequence_active <= 1'b0;
      end

      if (accept) begin
        ignore_left <= 9'd0;
      end else if (early | orphan) begin
        ignore_left <= 9'd511;
      end else if (ignoring) begin
        ignore_left <= ignore_left - 9'd1;
      end

      if (accept & pix_in_frame) begin
        frame_parity <= ~frame_parity;
      end
    end
  end

  // BEAT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_data <= 16'd0;
      in_valid <= 1'b0;
      in_beat <= 9'd0;
      in_line_start <= 1'b0;
      in_frame_start <= 1'b0;
      seq_end <= 1'b0;
    end else begin
      in_valid <= accept | line_beat;
      in_line_start <= accept;
      in_frame_start <= accept & pix_in_frame;
      seq_end <= sequence_over;

      if (accept) begin
        in_beat <= 9'd0;
      end else begin
        in_beat <= since_mark[8:0];
      end

      if ((accept | line_beat) & pix_in_valid) begin
        in_data <= pix_in_data;
      end else begin
        in_data <= 16'd0;
      end
    end
  end

  // ERROR PULSES
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_line_early <= 1'b0;
      err_line_gap <= 1'b0;
      err_line_long <= 1'b0;
      err_line_orphan <= 1'b0;
    end else begin
      err_line_early <= early;
      err_line_orphan <= orphan;
      err_line_gap <= line_beat & ~pix_in_valid;
      err_line_long <= pix_in_valid & ~pix_in_line & ~line_beat & ~ignoring & marked;
    end
  end

  assign ev_frame_start = in_frame_start;

endmodule
