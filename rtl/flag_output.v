// Output register of centre pixels and their width and spacing flags.
module flag_output (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] probe_centre,
  input  wire [15:0] probe_width,
  input  wire [15:0] probe_spacing,
  input  wire        probe_valid,
  input  wire        probe_first,
  input  wire        centre_frame_first,
  output reg  [15:0] pix_out_data,
  output reg  [15:0] pix_out_width,
  output reg  [15:0] pix_out_spacing,
  output reg         pix_out_valid,
  output reg         pix_out_line,
  output reg         pix_out_frame
);

  // Flags and pixels are cleared between lines, so the east edge idles at zero
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_out_data <= 16'd0;
      pix_out_width <= 16'd0;
      pix_out_spacing <= 16'd0;
      pix_out_valid <= 1'b0;
      pix_out_line <= 1'b0;
      pix_out_frame <= 1'b0;
    end else begin
      pix_out_valid <= probe_valid;
      pix_out_line <= probe_valid & probe_first;
      pix_out_frame <= probe_valid & probe_first & centre_frame_first;
      pix_out_data <= probe_centre & {16{probe_valid}};
      pix_out_width <= probe_width & {16{probe_valid}};
      pix_out_spacing <= probe_spacing & {16{probe_valid}};
    end
  end

endmodule
