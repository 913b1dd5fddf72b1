// Sixteen ring probes for width and spacing flags.
module probe_array #(
  parameter RING_POINTS = 20
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [363:0] window,
  input  wire         window_ready,
  input  wire         window_start,
  input  wire         radius_load,   // loads the radii of the next output line
  input  wire [5:0]   centre_radii,  // [2:0] width radius, [5:3] spacing radius
  output reg  [15:0]  probe_centre,
  output reg  [15:0]  probe_width,
  output reg  [15:0]  probe_spacing,
  output reg          probe_valid,
  output reg          probe_first
);

  localparam HALF = RING_POINTS / 2;

  // RING OFFSETS
  // Fixed-point cosine and sine of k / n of a turn, rounded to the radius grid.
  // The reference model uses the same integer routine, so both give the same ring.
  function integer ring_offset;
    input signed [63:0] k;
    input signed [63:0] n;
    input signed [63:0] radius;
    input integer axis;  // 0 column, 1 row
    reg signed [63:0] order;
    reg signed [63:0] turn;
    reg signed [63:0] quadrant;
    reg signed [63:0] remainder;
    reg signed [63:0] angle;
    reg signed [63:0] angle_squared;
    reg signed [63:0] term;
    reg signed [63:0] cosine;
    reg signed [63:0] sine;
    reg signed [63:0] value;
    begin
      turn = (4 * k) % (4 * n);
      quadrant = turn / n;
      remainder = turn % n;
      angle = (64'sd6746518852 * remainder) / (4 * n);
      angle_squared = (angle * angle) >>> 30;

      term = 64'sd1 <<< 30;
      cosine = term;
      for (order = 2; order <= 14; order = order + 2) begin
        term = ((term * angle_squared) >>> 30) / ((order - 1) * order);
        if (order % 4 == 2) begin
          cosine = cosine - term;
        end else begin
          cosine = cosine + term;
        end
      end

      term = angle;
      sine = angle;
      for (order = 3; order <= 15; order = order + 2) begin
        term = ((term * angle_squared) >>> 30) / ((order - 1) * order);
        if (order % 4 == 3) begin
          sine = sine - term;
        end else begin
          sine = sine + term;
        end
      end

      if (axis == 0) begin
        case (quadrant)
          64'sd0: value = cosine;
          64'sd1: value = -sine;
          64'sd2: value = -cosine;
          default: value = sine;
        endcase
      end else begin
        case (quadrant)
          64'sd0: value = sine;
          64'sd1: value = cosine;
          64'sd2: value = -sine;
          default: value = -cosine;
        endcase
      end

      value = value >>> 10;
      value = (radius * value + (64'sd1 <<< 19)) >>> 20;
      ring_offset = value[31:0];
    end
  endfunction

  // RADIUS SELECT
  // Radii outside 3..6 are clamped, one-hot bit 0 is radius 3.
  function [3:0] radius_select;
    input [2:0] radius;
    begin
      if (radius <= 3'd3) begin
        radius_select = 4'b0001;
      end else if (radius == 3'd4) begin
        radius_select = 4'b0010;
      end else if (radius == 3'd5) begin
        radius_select = 4'b0100;
      end else begin
        radius_select = 4'b1000;
      end
    end
  endfunction

  reg  [3:0] width_select;
  reg  [3:0] spacing_select;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_select <= 4'b0001;
      spacing_select <= 4'b0001;
    end else if (radius_load) begin
      width_select <= radius_select(centre_radii[2:0]);
      spacing_select <= radius_select(centre_radii[5:3]);
    end
  end

  // RING PAIRS
  // Pair k of radius 3 + r for probe i lands in bit (r * 16 + i) * HALF + k.
  wire [64 * HALF - 1:0] bare_pair;
  wire [64 * HALF - 1:0] copper_pair;

  genvar i;
  genvar r;
  genvar k;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_radius
      for (k = 0; k < HALF; k = k + 1) begin : g_pair
        localparam integer COLUMN_A = 6 + ring_offset(k, RING_POINTS, r + 3, 0);
        localparam integer ROW_A = 6 + ring_offset(k, RING_POINTS, r + 3, 1);
        localparam integer COLUMN_B = 6 + ring_offset(k + HALF, RING_POINTS, r + 3, 0);
        localparam integer ROW_B = 6 + ring_offset(k + HALF, RING_POINTS, r + 3, 1);

        for (i = 0; i < 16; i = i + 1) begin : g_probe
          wire point_a = window[28 * ROW_A + COLUMN_A + i];
          wire point_b = window[28 * ROW_B + COLUMN_B + i];

          assign bare_pair[(r * 16 + i) * HALF + k] = ~point_a & ~point_b;
          assign copper_pair[(r * 16 + i) * HALF + k] = point_a & point_b;
        end
      end
    end
  endgenerate

  // PROBES
  wire [15:0] centre = window[28 * 6 + 6 +: 16];
  wire [15:0] width_flag;
  wire [15:0] spacing_flag;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_probe
      wire [3:0] width_ring;
      wire [3:0] spacing_ring;

      for (r = 0; r < 4; r = r + 1) begin : g_radius
        assign width_ring[r] = |bare_pair[(r * 16 + i) * HALF +: HALF];
        assign spacing_ring[r] = |copper_pair[(r * 16 + i) * HALF +: HALF];
      end

      assign width_flag[i] = centre[i] & |(width_ring & width_select);
      assign spacing_flag[i] = ~centre[i] & |(spacing_ring & spacing_select);
    end
  endgenerate

  // PROBE REGISTER
  wire probe_clk;

  clock_gate u_probe_gate (
    .clk         (clk),
    .enable      (window_ready),
    .test_enable (scan_en),
    .gated_clk   (probe_clk)
  );

  always @(posedge probe_clk) begin
    probe_centre <= centre;
    probe_width <= width_flag;
    probe_spacing <= spacing_flag;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      probe_first <= 1'b0;
    end else begin
      probe_valid <= window_ready;
      probe_first <= window_start;
    end
  end

endmodule
