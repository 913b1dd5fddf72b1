// Two-entry op buffer between the sweep and the union-find pipeline.
module tracker_op_buffer #(
  parameter WIDTH = 109
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             in_valid,
  output wire             in_ready,
  input  wire [WIDTH-1:0] in_data,

  output wire             out_valid,
  input  wire             out_ready,
  output wire [WIDTH-1:0] out_data
);

  // Ready comes from a flop, so the sweep never waits on the union-find
  // pipeline's decision in the same cycle.
  reg [WIDTH-1:0] slot0;
  reg [WIDTH-1:0] slot1;
  reg [1:0]       count;

  assign in_ready = (count != 2'd2);
  assign out_valid = (count != 2'd0);
  assign out_data = slot0;

  wire push = in_valid && in_ready;
  wire pop = out_valid && out_ready;

  // slot gates
  wire slot0_clk;
  wire slot1_clk;

  clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (pop || (push && (count == 2'd0))),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (push && ((count == 2'd2) || (count == 2'd1 && !pop))),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  // A full buffer takes no push, so slot 1 moves up whenever slot 0 loads
  // with two ops held.
  always @(posedge slot0_clk) begin
    slot0 <= (count == 2'd2) ? slot1 : in_data;
  end

  always @(posedge slot1_clk) begin
    slot1 <= in_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
