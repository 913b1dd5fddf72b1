// Two-port 512x32 SRAM with registered read data on both ports.
module sram_2p_512x32 (
  input  wire        clk,
  input  wire        a_enable,
  input  wire        a_write,
  input  wire [8:0]  a_address,
  input  wire [31:0] a_write_data,
  output reg  [31:0] a_read_data,
  input  wire        b_enable,
  input  wire        b_write,
  input  wire [8:0]  b_address,
  input  wire [31:0] b_write_data,
  output reg  [31:0] b_read_data
);

  wire [31:0] a_macro_data;
  wire [31:0] b_macro_data;

  // DLY is tied high and BIST is off, as the datasheet asks
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (~a_write),
    .A_ADDR      (a_address),
    .A_DIN       (a_write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (~b_write),
    .B_ADDR      (b_address),
    .B_DIN       (b_write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // READ DATA CAPTURE
  // The macro's clock-to-output uses most of the period, so its data goes
  // straight into these flops with no logic in front of them.
  always @(posedge clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

  // COLLISION CHECK
  // The macro has no collision handling and its model returns the old word,
  // so a write on one port to a word that the other port accesses is an error.
  always @(posedge clk) begin
    assert (!(a_enable && b_enable && (a_address == b_address) && (a_write || b_write)))
      else $error("sram_2p_512x32: port collision at address %0d", a_address);
  end

endmodule
