`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CLK_HALF_NS = 4.25;        // 8.50 ns core clock
  localparam real DRIVE_DELAY_NS = 1.0;      // input change after the edge
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;          // reset cycles before the first check
  localparam int BEATS = 512;
  localparam int LINE_PERIOD = 560;
  localparam int AXI_TIMEOUT = 64;
  localparam int ERROR_PRINT_LIMIT = 20;

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b0;
  logic s_axi_aresetn = 1'b0;

  logic [15:0] pix_in_data = 16'h0000;
  logic pix_in_valid = 1'b0;
  logic pix_in_line = 1'b0;
  logic pix_in_frame = 1'b0;
  logic defect_ready = 1'b1;

  logic [11:0] s_axi_awaddr = 12'h000;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = 32'h0000_0000;
  logic [3:0] s_axi_wstrb = 4'h0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = 12'h000;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;

  wire [15:0] pix_out_data;
  wire pix_out_valid;
  wire pix_out_line;
  wire pix_out_frame;
  wire [15:0] pix_out_width;
  wire [15:0] pix_out_spacing;
  wire [63:0] defect_data;
  wire defect_valid;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire irq;
  wire [7:0] scan_out;

  rule_check_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_data(pix_in_data),
    .pix_in_valid(pix_in_valid),
    .pix_in_line(pix_in_line),
    .pix_in_frame(pix_in_frame),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_line(pix_out_line),
    .pix_out_frame(pix_out_frame),
    .pix_out_width(pix_out_width),
    .pix_out_spacing(pix_out_spacing),
    .defect_data(defect_data),
    .defect_valid(defect_valid),
    .defect_ready(defect_ready),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awprot(3'b000),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arprot(3'b000),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // CLOCKS
  // s_axi_aclk is clk / 2 with rising edges aligned.
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(CLK_HALF_NS);
    forever begin
      s_axi_aclk = ~s_axi_aclk;
      #(2.0 * CLK_HALF_NS);
    end
  end

  // CONTROL OUTPUTS
  wire [9:0] control = {pix_out_valid, pix_out_line, pix_out_frame, defect_valid, s_axi_awready,
                        s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq};
  string control_name [10] = '{"pix_out_valid", "pix_out_line", "pix_out_frame", "defect_valid",
                               "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready",
                               "s_axi_rvalid", "irq"};

  // Outputs are sampled on the falling clk edge, clear of flop updates and
  // input changes. Checks begin while both resets are still asserted.
  logic checking = 1'b0;
  int cycle = 0;
  int unknown_count [10];
  int first_unknown [10];
  int printed = 0;
  int output_beats = 0;
  int records = 0;

  initial begin
    for (int index = 0; index < 10; index++) begin
      unknown_count[index] = 0;
      first_unknown[index] = -1;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    output_beats <= output_beats + (pix_out_valid === 1'b1);
    records <= records + (defect_valid === 1'b1 && defect_ready);
    if (checking) begin
      for (int index = 0; index < 10; index++) begin
        if ($isunknown(control[9 - index])) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_count[index]++;
          if (printed < ERROR_PRINT_LIMIT) begin
            $display("clk cycle %0d: %s is %b", cycle, control_name[index], control[9 - index]);
            printed++;
          end
        end
      end
    end
  end

  // AXI ACCESSES
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hf;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    waited = 0;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      if (s_axi_awready === 1'b1) begin
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wready === 1'b1) begin
        s_axi_wvalid <= 1'b0;
      end
      waited++;
      #(DRIVE_DELAY_NS);
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      waited++;
      #(DRIVE_DELAY_NS);
    end
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) begin
      $display("write to 0x%03h got no response", address);
    end
  endtask

  task automatic axi_read(input logic [11:0] address);
    int waited;
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    waited = 0;
    while (s_axi_arvalid && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      if (s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
      end
      waited++;
      #(DRIVE_DELAY_NS);
    end
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge s_axi_aclk);
      waited++;
      #(DRIVE_DELAY_NS);
    end
    if (waited >= AXI_TIMEOUT) begin
      $display("read of 0x%03h got no response", address);
    end else begin
      $display("read 0x%03h: 0x%08h", address, s_axi_rdata);
    end
    @(posedge s_axi_aclk);
    #(DRIVE_DELAY_NS);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  // PIXELS
  // Copper bands eight beats wide, and in row 1 one island pixel and one
  // pinhole, so that components close and records leave at the frame end.
  function automatic logic [15:0] pixel_word(input int row, input int beat);
    if (beat >= BEATS) begin
      return 16'h0000;
    end
    if (row == 1 && beat == 105) begin
      return 16'h0100;
    end
    if (row == 1 && beat == 96) begin
      return 16'hfeff;
    end
    return (beat / 8) % 3 == 0 ? 16'hffff : 16'h0000;
  endfunction

  task automatic send_line(input int row, input logic frame);
    for (int beat = 0; beat < LINE_PERIOD; beat++) begin
      @(posedge clk);
      #(DRIVE_DELAY_NS);
      pix_in_valid = beat < BEATS;
      pix_in_line = beat == 0;
      pix_in_frame = beat == 0 && frame;
      pix_in_data = pixel_word(row, beat);
    end
    pix_in_valid = 1'b0;
    pix_in_line = 1'b0;
    pix_in_frame = 1'b0;
    pix_in_data = 16'h0000;
  endtask

  // SEQUENCE
  initial begin
    int lines;
    int drain;
    int failures;

    lines = 3;
    void'($value$plusargs("lines=%d", lines));
    drain = 4000;
    void'($value$plusargs("drain=%d", drain));

    // Both resets are asserted from time zero, with the clocks running.
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);
    #(DRIVE_DELAY_NS);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("resets released in clk cycle %0d", cycle);
    repeat (32) @(posedge clk);

    axi_write(12'h018, 32'h0000_01ff);
    axi_read(12'h000);
    for (int row = 0; row < lines; row++) begin
      send_line(row, row == 0);
    end
    axi_read(12'h01c);
    repeat (drain) @(posedge clk);
    axi_read(12'h030);
    repeat (8) @(posedge clk);

    $display("%0d output beats, %0d defect records, irq %b", output_beats, records, irq);
    failures = 0;
    for (int index = 0; index < 10; index++) begin
      if (unknown_count[index] != 0) begin
        $display("%s unknown in %0d checked cycles, first at clk cycle %0d", control_name[index],
                 unknown_count[index], first_unknown[index]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("RESET X PASS: 10 control outputs known from clk cycle %0d to %0d", SETTLE_CYCLES, cycle);
    end else begin
      $display("RESET X FAIL: %0d of 10 control outputs unknown", failures);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
