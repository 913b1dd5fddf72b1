`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 14;
  localparam real HALF_PERIOD_NS = 20.0;     // 40 ns shift period on both clocks

  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axi_aresetn = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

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

  rule_check_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_data(16'h0000),
    .pix_in_valid(1'b0),
    .pix_in_line(1'b0),
    .pix_in_frame(1'b0),
    .pix_out_data(pix_out_data),
    .pix_out_valid(pix_out_valid),
    .pix_out_line(pix_out_line),
    .pix_out_frame(pix_out_frame),
    .pix_out_width(pix_out_width),
    .pix_out_spacing(pix_out_spacing),
    .defect_data(defect_data),
    .defect_valid(defect_valid),
    .defect_ready(1'b0),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(12'h000),
    .s_axi_awprot(3'b000),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0000_0000),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'h000),
    .s_axi_arprot(3'b000),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .irq(irq),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  // Both clocks run at the shift period with rising edges aligned. No chain
  // holds flops of both clocks, so their phase does not matter.
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) s_axi_aclk = ~s_axi_aclk;

  // CHAIN SETTINGS
  int length [CHAINS];
  logic [CHAINS-1:0] invert;
  int seed;
  int cycles;
  int longest;

  // PATTERNS
  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // A chain that takes another chain's input, or none, shows as an output
  // that follows some scan input after another delay, or as a constant.
  task automatic diagnose(input int chain);
    int best_source;
    int best_delay;
    int best_agree;
    int agree;
    int checked;
    int ones;
    int first_bad;

    first_bad = -1;
    for (int t = length[chain]; t < cycles; t++) begin
      if (first_bad < 0 && seen[t][chain] !== (sent[t - length[chain]][chain] ^ invert[chain])) begin
        first_bad = t;
      end
    end

    best_source = -1;
    best_delay = -1;
    best_agree = 0;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay < cycles - 64; delay++) begin
        agree = 0;
        for (int t = delay; t < cycles; t++) begin
          if (seen[t][chain] === (sent[t - delay][source] ^ invert[chain])) begin
            agree++;
          end
        end
        if (agree * (cycles - best_delay) > best_agree * (cycles - delay)) begin
          best_source = source;
          best_delay = delay;
          best_agree = agree;
        end
      end
    end

    ones = 0;
    checked = 0;
    for (int t = length[chain]; t < cycles; t++) begin
      checked++;
      if (seen[t][chain] === 1'b1) begin
        ones++;
      end
    end

    $display("chain %0d: first wrong bit at shift cycle %0d", chain, first_bad);
    if (best_delay > 0 && best_agree == cycles - best_delay) begin
      $display("chain %0d: scan_out[%0d] follows scan_in[%0d] exactly after %0d shifts, where %0d flops from scan_in[%0d] are expected",
               chain, chain, best_source, best_delay, length[chain], chain);
    end else if (ones == 0 || ones == checked) begin
      $display("chain %0d: scan_out[%0d] stays at %0d for all %0d checked cycles, so the chain is cut or held in reset",
               chain, chain, ones ? 1 : 0, checked);
    end else begin
      $display("chain %0d: no scan input explains scan_out[%0d] (best scan_in[%0d] after %0d shifts, %0d of %0d bits)",
               chain, chain, best_source, best_delay, best_agree, cycles - best_delay);
    end
  endtask

  // SHIFT
  initial begin
    int failures;
    int errors [CHAINS];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    invert = '0;
    void'($value$plusargs("invert=%h", invert));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain])) begin
        $fatal(1, "no +length%0d given", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      state[chain] = 32'h9e37_79b9 * (seed + chain + 1);
      errors[chain] = 0;
    end

    // Every flop sees the whole pattern, and every bit that entered is seen
    // again at the output.
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains of %0d flops exceed the bench's %0d cycles", longest, MAX_CYCLES);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = xorshift(state[chain]);
        sent[t][chain] = state[chain][16];
      end
      scan_in = sent[t];
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = length[chain]; t < cycles; t++) begin
        if (seen[t][chain] !== (sent[t - length[chain]][chain] ^ invert[chain])) begin
          errors[chain]++;
        end
      end
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits flushed, pass", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d of %0d bits wrong, FAIL", chain, length[chain], errors[chain],
                 cycles - length[chain]);
        diagnose(chain);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, 2.0 * HALF_PERIOD_NS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
