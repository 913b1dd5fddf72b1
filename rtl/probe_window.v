// Thirteen-row window of 28 columns around the centre beat.
module probe_window (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [207:0] window_data,
  input  wire         window_valid,
  input  wire         window_first,
  input  wire         window_pad,
  output wire [363:0] window,        // row r, column x at bit 28 * r + x; column 6 is pixel 0 of the centre beat
  output reg          window_ready,  // window holds beat 0 to 511 of an output line
  output reg          window_start   // window holds beat 0
);

  // LOOK-AHEAD BEAT
  reg [207:0] ahead;
  reg         ahead_valid;
  reg         ahead_first;
  wire        ahead_clk;

  clock_gate u_ahead_gate (
    .clk         (clk),
    .enable      (window_valid),
    .test_enable (scan_en),
    .gated_clk   (ahead_clk)
  );

  always @(posedge ahead_clk) begin
    ahead <= window_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_first <= 1'b0;
      window_ready <= 1'b0;
      window_start <= 1'b0;
    end else begin
      ahead_valid <= window_valid & ~window_pad;
      ahead_first <= window_first;
      window_ready <= ahead_valid;
      window_start <= ahead_valid & ahead_first;
    end
  end

  // WINDOW
  // The east columns come from the next beat, which is on window_data now.
  // The west columns are the previous centre, cleared at beat 0.
  wire window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (ahead_valid),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  genvar r;
  generate
    for (r = 0; r < 13; r = r + 1) begin : g_row
      reg [27:0] row;

      always @(posedge window_clk) begin
        row[5:0] <= ahead_first ? 6'd0 : row[21:16];
        row[21:6] <= ahead[16 * r +: 16];
        row[27:22] <= window_data[16 * r +: 6];
      end

      assign window[28 * r +: 28] = row;
    end
  endgenerate

endmodule
