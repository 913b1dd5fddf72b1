`timescale 1ns / 1ps

module register_file_tb;

  // CLOCKS
  // clk is 8.50 ns and s_axi_aclk is half of it, with rising edges aligned.

  logic clk = 1'b1;
  logic aclk = 1'b1;

  initial begin
    forever begin
      #4.25 clk = 1'b0;
      #4.25 clk = 1'b1;
      aclk = 1'b0;
      #4.25 clk = 1'b0;
      #4.25 clk = 1'b1;
      aclk = 1'b1;
    end
  end

  // RESETS

  logic core_reset_port_n = 1'b0;
  logic axi_reset_port_n = 1'b0;
  wire  rst_n;
  wire  axi_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk          (clk),
    .reset_n      (core_reset_port_n),
    .test_mode    (1'b0),
    .sync_reset_n (rst_n)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk          (aclk),
    .reset_n      (axi_reset_port_n),
    .test_mode    (1'b0),
    .sync_reset_n (axi_rst_n)
  );

  // DUT

  logic [11:0] awaddr = '0;
  logic        awvalid = 1'b0;
  wire         awready;
  logic [31:0] wdata = '0;
  logic [3:0]  wstrb = '0;
  logic        wvalid = 1'b0;
  wire         wready;
  wire  [1:0]  bresp;
  wire         bvalid;
  logic        bready = 1'b0;
  logic [11:0] araddr = '0;
  logic        arvalid = 1'b0;
  wire         arready;
  wire  [31:0] rdata;
  wire  [1:0]  rresp;
  wire         rvalid;
  logic        rready = 1'b0;
  wire         irq;

  logic        tracker_done = 1'b0;
  logic [11:0] events = '0;
  logic [8:0]  run_count = '0;
  logic        run_count_valid = 1'b0;
  logic        lag_taken = 1'b0;
  logic [11:0] lag_first_row = '0;
  logic [11:0] lag_last_row = '0;
  wire  [5:0]  line_radii;
  wire  [30:0] closure_settings;

  // Event bit order
  localparam EV_FRAME_START = 0;
  localparam EV_FRAME_DONE = 1;
  localparam EV_ISLAND = 2;
  localparam EV_PINHOLE = 3;
  localparam EV_SPUR = 4;
  localparam EV_DROPPED = 5;
  localparam EV_ROW_CUT = 6;
  localparam EV_TRACK_LAG = 7;
  localparam EV_LINE_EARLY = 8;
  localparam EV_LINE_GAP = 9;
  localparam EV_LINE_LONG = 10;
  localparam EV_LINE_ORPHAN = 11;

  register_file #(
    .HOLD_ALLOWED (1)
  ) dut (
    .s_axi_aclk        (aclk),
    .axi_rst_n         (axi_rst_n),
    .s_axi_awaddr      (awaddr),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_bresp       (bresp),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_araddr      (araddr),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .ev_frame_start    (events[EV_FRAME_START]),
    .frame_done        (tracker_done),
    .ev_frame_done     (events[EV_FRAME_DONE]),
    .ev_island         (events[EV_ISLAND]),
    .ev_pinhole        (events[EV_PINHOLE]),
    .ev_spur           (events[EV_SPUR]),
    .ev_defect_dropped (events[EV_DROPPED]),
    .ev_row_cut        (events[EV_ROW_CUT]),
    .ev_track_lag      (events[EV_TRACK_LAG]),
    .err_line_early    (events[EV_LINE_EARLY]),
    .err_line_gap      (events[EV_LINE_GAP]),
    .err_line_long     (events[EV_LINE_LONG]),
    .err_line_orphan   (events[EV_LINE_ORPHAN]),
    .run_count         (run_count),
    .run_count_valid   (run_count_valid),
    .lag_taken         (lag_taken),
    .lag_first_row     (lag_first_row),
    .lag_last_row      (lag_last_row),
    .line_radii        (line_radii),
    .closure_settings  (closure_settings)
  );

  // REGISTER ADDRESSES

  localparam [11:0] ADDRESS_ID             = 12'h000;
  localparam [11:0] ADDRESS_CONTROL        = 12'h004;
  localparam [11:0] ADDRESS_RADIUS         = 12'h008;
  localparam [11:0] ADDRESS_ISLAND_AREA    = 12'h00C;
  localparam [11:0] ADDRESS_PINHOLE_AREA   = 12'h010;
  localparam [11:0] ADDRESS_SPUR_TERMINALS = 12'h014;
  localparam [11:0] ADDRESS_IRQ_ENABLE     = 12'h018;
  localparam [11:0] ADDRESS_STATUS         = 12'h01C;
  localparam [11:0] ADDRESS_CLEAR          = 12'h020;
  localparam [11:0] ADDRESS_IRQ_STATUS     = 12'h024;
  localparam [11:0] ADDRESS_FRAME_COUNT    = 12'h030;
  localparam [11:0] ADDRESS_ISLAND_COUNT   = 12'h034;
  localparam [11:0] ADDRESS_PINHOLE_COUNT  = 12'h038;
  localparam [11:0] ADDRESS_SPUR_COUNT     = 12'h03C;
  localparam [11:0] ADDRESS_DROPPED_COUNT  = 12'h040;
  localparam [11:0] ADDRESS_OVERFLOW_COUNT = 12'h044;
  localparam [11:0] ADDRESS_MAX_RUNS       = 12'h048;
  localparam [11:0] ADDRESS_LAG_FRAME      = 12'h04C;
  localparam [11:0] ADDRESS_LAG_ROWS       = 12'h050;

  // CHECKING

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      $display("FAIL %0t %s: got %h expected %h", $time, what, got, expected);
    end
  endtask

  // Ready outputs must stay low while either the AXI port reset or its synchronized reset is active
  always @(posedge clk) begin
    if ((!axi_reset_port_n || !axi_rst_n) && (awready || wready || arready)) begin
      errors++;
      $display("FAIL %0t ready high in AXI reset", $time);
    end
    if (bresp !== 2'b00 || rresp !== 2'b00) begin
      errors++;
      $display("FAIL %0t response not OKAY", $time);
    end
  end

  // REFERENCE MODEL

  // AXI-side register images, written when a write's response arrives
  logic [2:0]  image_control;
  logic [2:0]  image_width_radius;
  logic [2:0]  image_spacing_radius;
  logic [11:0] image_island_area;
  logic [11:0] image_pinhole_area;
  logic [3:0]  image_spur_terminals;
  logic [9:0]  image_irq_enable;

  task automatic reset_images();
    image_control = 3'b111;
    image_width_radius = 3'd3;
    image_spacing_radius = 3'd3;
    image_island_area = 12'd16;
    image_pinhole_area = 12'd16;
    image_spur_terminals = 4'd3;
    image_irq_enable = 10'd0;
  endtask

  function automatic logic [2:0] clamp(input logic [2:0] value);
    if (value < 3) begin
      return 3;
    end
    if (value > 6) begin
      return 6;
    end
    return value;
  endfunction

  task automatic apply_write_to_images(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case (address)
      ADDRESS_CONTROL: begin
        if (strobe[0]) image_control = data[2:0];
      end
      ADDRESS_RADIUS: begin
        if (strobe[0]) image_width_radius = clamp(data[2:0]);
        if (strobe[1]) image_spacing_radius = clamp(data[10:8]);
      end
      ADDRESS_ISLAND_AREA: begin
        if (strobe[0]) image_island_area[7:0] = data[7:0];
        if (strobe[1]) image_island_area[11:8] = data[11:8];
      end
      ADDRESS_PINHOLE_AREA: begin
        if (strobe[0]) image_pinhole_area[7:0] = data[7:0];
        if (strobe[1]) image_pinhole_area[11:8] = data[11:8];
      end
      ADDRESS_SPUR_TERMINALS: begin
        if (strobe[0]) image_spur_terminals = data[3:0];
      end
      ADDRESS_IRQ_ENABLE: begin
        if (strobe[0]) image_irq_enable[7:0] = data[7:0];
        if (strobe[1]) image_irq_enable[9:8] = data[9:8];
      end
      default: begin
      end
    endcase
  endtask

  function automatic logic [5:0] image_radii();
    return {image_spacing_radius, image_width_radius};
  endfunction

  function automatic logic [30:0] image_settings();
    return {image_control, image_spur_terminals, image_pinhole_area, image_island_area};
  endfunction

  localparam logic [5:0] RADII_RESET = {3'd3, 3'd3};

  // Core-side model, stepped on every clk edge like the core flops
  logic [31:0] model_counter [0:5];
  logic [9:0]  model_status;
  logic [8:0]  model_max_runs;
  logic [10:0] pending_clear = '0;   // {counters, status[9:0]} of the CLEAR write in flight
  logic        bvalid_sample = 1'b0;

  // Settings copies: a queue of frames in flight, oldest first, each with the settings it uses
  logic [5:0]  model_frame_radii;
  logic [30:0] model_frame_settings [$];
  int          model_copies_used;
  int          model_copy_frames [$];   // frames per copy, oldest copy first
  int          model_holds = 0;

  // Latest lag cut: its frame numbered as FRAME_COUNT counted the mark, and whether one is held
  logic [31:0] model_lag_frame;
  logic        model_lag_held;

  always @(posedge clk) begin
    logic [10:0] clear_now;
    logic [5:0]  count_event;
    logic [9:0]  status_set;
    logic        held;
    int          frames_after_cut;

    // The clear acts in the middle of the first axi cycle with bvalid high
    clear_now = (bvalid && !bvalid_sample) ? pending_clear : 11'd0;
    bvalid_sample <= bvalid;

    // A frame mark with all eight copies in use keeps the settings of the frame before it
    held = events[EV_FRAME_START] && (model_copies_used == 8);

    // The cut belongs to the oldest frame in flight once a frame done in the same cycle retires its frame
    frames_after_cut = model_frame_settings.size() - 1 - ((tracker_done && model_frame_settings.size() > 0) ? 1 : 0);

    count_event = {events[EV_ROW_CUT] | events[EV_TRACK_LAG], events[EV_DROPPED], events[EV_SPUR],
                   events[EV_PINHOLE], events[EV_ISLAND], events[EV_FRAME_START]};
    status_set = {held, events[EV_TRACK_LAG], events[EV_LINE_ORPHAN], events[EV_LINE_LONG], events[EV_LINE_GAP],
                  events[EV_LINE_EARLY], events[EV_DROPPED], events[EV_ROW_CUT],
                  events[EV_ISLAND] | events[EV_PINHOLE] | events[EV_SPUR], events[EV_FRAME_DONE]};

    if (!rst_n) begin
      for (int index = 0; index < 6; index++) begin
        model_counter[index] <= 0;
      end
      model_status <= 0;
      model_max_runs <= 0;
      model_frame_radii <= RADII_RESET;
      model_frame_settings.delete();
      model_copy_frames.delete();
      model_copies_used <= 0;
      model_lag_frame <= 0;
      model_lag_held <= 0;
    end else begin
      // The cut wins over a counter clear in its cycle and keeps the count before the clear
      if (lag_taken) begin
        model_lag_frame <= model_counter[0] - frames_after_cut;
        model_lag_held <= 1;
      end else if (clear_now[10]) begin
        model_lag_frame <= 0;
        model_lag_held <= 0;
      end

      for (int index = 0; index < 6; index++) begin
        if (clear_now[10]) begin
          model_counter[index] <= {31'd0, count_event[index]};
        end else begin
          model_counter[index] <= model_counter[index] + count_event[index];
        end
      end
      model_status <= (model_status & ~clear_now[9:0]) | status_set;
      if (clear_now[10]) begin
        model_max_runs <= run_count_valid ? run_count : 9'd0;
      end else if (run_count_valid && run_count > model_max_runs) begin
        model_max_runs <= run_count;
      end

      // The frame done pops the oldest frame, and its copy when no later frame uses it
      if (tracker_done && model_frame_settings.size() > 0) begin
        void'(model_frame_settings.pop_front());
        model_copy_frames[0]--;
        if (model_copy_frames[0] == 0) begin
          void'(model_copy_frames.pop_front());
        end
      end
      if (events[EV_FRAME_START]) begin
        // The radii load at every mark, held or not
        model_frame_radii <= image_radii();
        if (held) begin
          model_frame_settings.push_back(model_frame_settings[model_frame_settings.size() - 1]);
          model_copy_frames[model_copy_frames.size() - 1]++;
          model_holds++;
        end else begin
          model_frame_settings.push_back(image_settings());
          model_copy_frames.push_back(1);
        end
      end
      model_copies_used <= model_copy_frames.size();
    end
  end

  // AXI MASTER
  // Inputs change 1 ns after an axi edge. The slave's outputs change only on axi edges, so
  // they are sampled once the inputs of the cycle are set.

  task automatic next_axi_cycle();
    @(posedge aclk);
    #1;
  endtask

  // Go to 1 ns after the next axi edge
  task automatic align_axi();
    @(posedge aclk);
    #1;
  endtask

  // Write with AW presented after aw_delay cycles and W after w_delay cycles
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input int aw_delay, input int w_delay);
    bit address_done = 0;
    bit data_done = 0;
    bit response_done = 0;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int cycle = 0;
    if (address == ADDRESS_CLEAR) begin
      pending_clear = {strobe[3] & data[31], strobe[1] ? data[9:8] : 2'd0, strobe[0] ? data[7:0] : 8'd0};
    end else begin
      pending_clear = '0;
    end
    bready = 1'b1;
    while (!response_done) begin
      if (!address_done && cycle >= aw_delay) begin
        awvalid = 1'b1;
        awaddr = address;
      end
      if (!data_done && cycle >= w_delay) begin
        wvalid = 1'b1;
        wdata = data;
        wstrb = strobe;
      end
      address_taken = awvalid && awready;
      data_taken = wvalid && wready;
      response_taken = bvalid;
      next_axi_cycle();
      if (address_taken) begin
        address_done = 1;
        awvalid = 1'b0;
        awaddr = 12'hxxx;
      end
      if (data_taken) begin
        data_done = 1;
        wvalid = 1'b0;
        wdata = 32'hxxxxxxxx;
      end
      if (response_taken) begin
        check("write response before both channels", address_done && data_done, 1);
        response_done = 1;
        apply_write_to_images(address, data, strobe);
      end
      cycle++;
      if (cycle > 100) begin
        $display("FAIL %0t write to %h hangs", $time, address);
        errors++;
        response_done = 1;
      end
    end
    bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, input int ready_delay = 0);
    bit address_done = 0;
    bit data_done = 0;
    bit address_taken;
    bit data_taken;
    logic [31:0] data_sample;
    int cycle = 0;
    arvalid = 1'b1;
    araddr = address;
    while (!data_done) begin
      rready = address_done && cycle >= ready_delay;
      address_taken = arvalid && arready;
      data_taken = rready && rvalid;
      data_sample = rdata;
      next_axi_cycle();
      if (address_taken) begin
        address_done = 1;
        arvalid = 1'b0;
        araddr = 12'hxxx;
        cycle = 0;
      end else if (data_taken) begin
        data = data_sample;
        data_done = 1;
      end else begin
        cycle++;
      end
      if (cycle > 100) begin
        $display("FAIL %0t read of %h hangs", $time, address);
        errors++;
        data_done = 1;
      end
    end
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axi_read(address, value);
    check($sformatf("%s (read %h)", what, address), value, expected);
  endtask

  // Every register against the model
  task automatic check_all_registers(input string what);
    read_check(ADDRESS_ID, 32'h52434531, what);
    read_check(ADDRESS_CONTROL, image_control, what);
    read_check(ADDRESS_RADIUS, {image_spacing_radius, 5'd0, image_width_radius}, what);
    read_check(ADDRESS_ISLAND_AREA, image_island_area, what);
    read_check(ADDRESS_PINHOLE_AREA, image_pinhole_area, what);
    read_check(ADDRESS_SPUR_TERMINALS, image_spur_terminals, what);
    read_check(ADDRESS_IRQ_ENABLE, image_irq_enable, what);
    read_check(ADDRESS_STATUS, model_status, what);
    read_check(ADDRESS_CLEAR, 0, what);
    read_check(ADDRESS_IRQ_STATUS, model_status & image_irq_enable, what);
    read_check(ADDRESS_FRAME_COUNT, model_counter[0], what);
    read_check(ADDRESS_ISLAND_COUNT, model_counter[1], what);
    read_check(ADDRESS_PINHOLE_COUNT, model_counter[2], what);
    read_check(ADDRESS_SPUR_COUNT, model_counter[3], what);
    read_check(ADDRESS_DROPPED_COUNT, model_counter[4], what);
    read_check(ADDRESS_OVERFLOW_COUNT, model_counter[5], what);
    read_check(ADDRESS_MAX_RUNS, model_max_runs, what);
    read_check(ADDRESS_LAG_FRAME, model_lag_frame, what);
    read_check(ADDRESS_LAG_ROWS, model_lag_held ? {1'b1, 3'd0, lag_last_row, 4'd0, lag_first_row} : 32'd0, what);
    check_settings(what);
    check({what, " irq"}, irq, |(model_status & image_irq_enable));
  endtask

  // Core settings outputs, away from a frame mark
  task automatic check_settings(input string what);
    check({what, " line radii"}, line_radii, model_frame_radii);
    check({what, " copies in use"}, dut.copies_used, model_copies_used);
    if (model_frame_settings.size() > 0) begin
      check({what, " closure settings"}, closure_settings, model_frame_settings[0]);
    end
  endtask

  // CORE EVENT DRIVER
  // Events change 1 ns after a clk edge, so they hold for exactly one clk cycle.

  task automatic clk_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic pulse(input logic [11:0] mask);
    events = mask;
    clk_cycles(1);
    events = '0;
  endtask

  // Random events on every clk cycle, both phases of the axi clock
  task automatic random_events(input int count, input int density, input bit with_frames);
    repeat (count) begin
      logic [11:0] mask;
      mask = '0;
      for (int bit_index = 0; bit_index < 12; bit_index++) begin
        mask[bit_index] = ($urandom_range(99) < density);
      end
      if (!with_frames) begin
        mask[EV_FRAME_START] = 1'b0;
      end
      events = mask;
      tracker_done = (model_copies_used > 0) && ($urandom_range(99) < density);
      run_count_valid = ($urandom_range(99) < density);
      run_count = $urandom_range(511);
      lag_taken = (model_frame_settings.size() > tracker_done) && ($urandom_range(99) < density);
      if (lag_taken) begin
        lag_first_row = $urandom_range(4095);
        lag_last_row = $urandom_range(4095);
      end
      clk_cycles(1);
    end
    events = '0;
    tracker_done = 1'b0;
    run_count_valid = 1'b0;
    lag_taken = 1'b0;
  endtask

  // A row cut for lag, with the cut rows that the classifier then holds
  task automatic lag_cut(input logic [11:0] first_row, input logic [11:0] last_row, input logic done);
    lag_taken = 1'b1;
    tracker_done = done;
    lag_first_row = first_row;
    lag_last_row = last_row;
    clk_cycles(1);
    lag_taken = 1'b0;
    tracker_done = 1'b0;
  endtask

  // Frame done pulses until no frame is in flight
  task automatic drain_frames();
    while (model_frame_settings.size() > 0) begin
      tracker_done = 1'b1;
      clk_cycles(1);
      tracker_done = 1'b0;
      clk_cycles(1);
    end
  endtask

  // TESTS

  logic [31:0] value;
  logic [31:0] first_value;
  logic [31:0] second_value;

  initial begin
    reset_images();
    core_reset_port_n = 1'b0;
    axi_reset_port_n = 1'b0;
    repeat (4) align_axi();
    core_reset_port_n = 1'b1;
    axi_reset_port_n = 1'b1;
    wait (rst_n && axi_rst_n);
    align_axi();

    // RESET VALUES
    check_all_registers("reset value");
    read_check(12'h028, 0, "unmapped");
    read_check(12'h02C, 0, "unmapped");
    read_check(12'h054, 0, "unmapped");
    read_check(12'h400, 0, "unmapped");
    read_check(12'hFFC, 0, "unmapped");

    // WRITE AND READ EVERY RW REGISTER
    axi_write(ADDRESS_CONTROL, 32'hFFFF_FFFA, 4'hF, 0, 0);
    axi_write(ADDRESS_RADIUS, 32'h0000_0405, 4'hF, 0, 0);
    axi_write(ADDRESS_ISLAND_AREA, 32'hFFFF_F5A3, 4'hF, 0, 0);
    axi_write(ADDRESS_PINHOLE_AREA, 32'h0000_0ABC, 4'hF, 0, 0);
    axi_write(ADDRESS_SPUR_TERMINALS, 32'hFFFF_FFF9, 4'hF, 0, 0);
    axi_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FEA5, 4'hF, 0, 0);
    check_all_registers("write and read");
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 4'hF, 0, 0);

    // Read-only and unmapped addresses ignore writes
    axi_write(ADDRESS_ID, 32'h0, 4'hF, 0, 0);
    axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(ADDRESS_FRAME_COUNT, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(ADDRESS_MAX_RUNS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(ADDRESS_LAG_FRAME, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(ADDRESS_LAG_ROWS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(12'h404, 32'h0, 4'hF, 0, 0);
    axi_write(12'h028, 32'hFFFF_FFFF, 4'hF, 0, 0);
    axi_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 0, 0);
    check_all_registers("read-only writes");

    // BYTE STROBES
    axi_write(ADDRESS_ISLAND_AREA, 32'h0000_0F11, 4'b0001, 0, 0);
    read_check(ADDRESS_ISLAND_AREA, 12'h511, "strobe byte 0");
    axi_write(ADDRESS_ISLAND_AREA, 32'h0000_0E22, 4'b0010, 0, 0);
    read_check(ADDRESS_ISLAND_AREA, 12'hE11, "strobe byte 1");
    axi_write(ADDRESS_PINHOLE_AREA, 32'hFFFF_FFFF, 4'b1100, 0, 0);
    read_check(ADDRESS_PINHOLE_AREA, 12'hABC, "strobe upper bytes");
    axi_write(ADDRESS_RADIUS, 32'h0000_0606, 4'b0010, 0, 0);
    read_check(ADDRESS_RADIUS, 32'h0000_0605, "strobe radius byte 1");
    axi_write(ADDRESS_RADIUS, 32'h0000_0303, 4'b0001, 0, 0);
    read_check(ADDRESS_RADIUS, 32'h0000_0603, "strobe radius byte 0");
    axi_write(ADDRESS_CONTROL, 32'h0000_0005, 4'b0000, 0, 0);
    read_check(ADDRESS_CONTROL, 32'h2, "no strobe");
    axi_write(ADDRESS_SPUR_TERMINALS, 32'h0000_0004, 4'b1110, 0, 0);
    read_check(ADDRESS_SPUR_TERMINALS, 32'h9, "spur strobe");
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_01FF, 4'b0010, 0, 0);
    read_check(ADDRESS_IRQ_ENABLE, 32'h100, "irq enable byte 1");
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000, 4'hF, 0, 0);
    check_all_registers("strobes");

    // RADIUS CLAMPING
    for (int width = 0; width < 8; width++) begin
      for (int spacing = 0; spacing < 8; spacing++) begin
        axi_write(ADDRESS_RADIUS, {21'd0, 3'(spacing), 5'b11111, 3'(width)}, 4'hF, 0, 0);
        read_check(ADDRESS_RADIUS, {21'd0, clamp(3'(spacing)), 5'd0, clamp(3'(width))}, "radius clamp");
      end
    end

    // CHANNEL ORDER
    axi_write(ADDRESS_PINHOLE_AREA, 32'h0000_0123, 4'hF, 0, 3);
    read_check(ADDRESS_PINHOLE_AREA, 32'h123, "AW before W");
    axi_write(ADDRESS_PINHOLE_AREA, 32'h0000_0456, 4'hF, 4, 0);
    read_check(ADDRESS_PINHOLE_AREA, 32'h456, "W before AW");
    axi_write(ADDRESS_PINHOLE_AREA, 32'h0000_0789, 4'hF, 1, 0);
    read_check(ADDRESS_PINHOLE_AREA, 32'h789, "W one cycle before AW");
    axi_write(ADDRESS_PINHOLE_AREA, 32'h0000_0ABC, 4'hF, 0, 1);
    read_check(ADDRESS_PINHOLE_AREA, 32'hABC, "AW one cycle before W");

    // Read data held while rready is low
    axi_read(ADDRESS_PINHOLE_AREA, value, 5);
    check("read with late rready", value, 32'hABC);

    // SIMULTANEOUS READ AND WRITE OF ONE REGISTER
    // Write handshakes in the same cycle as the read: the read returns the old value.
    fork
      axi_write(ADDRESS_ISLAND_AREA, 32'h0000_0777, 4'hF, 0, 0);
      axi_read(ADDRESS_ISLAND_AREA, first_value);
    join
    check("read with write in the same cycle", first_value, 32'hE11);
    read_check(ADDRESS_ISLAND_AREA, 32'h777, "after simultaneous write");

    // W last in the read's cycle, then a read one cycle later gets the new value
    fork
      axi_write(ADDRESS_ISLAND_AREA, 32'h0000_0888, 4'hF, 0, 2);
      begin
        next_axi_cycle();
        next_axi_cycle();
        axi_read(ADDRESS_ISLAND_AREA, first_value);
      end
    join
    check("read in the cycle of the last write handshake", first_value, 32'h777);
    fork
      axi_write(ADDRESS_ISLAND_AREA, 32'h0000_0999, 4'hF, 2, 0);
      begin
        next_axi_cycle();
        next_axi_cycle();
        next_axi_cycle();
        axi_read(ADDRESS_ISLAND_AREA, second_value);
      end
    join
    check("read one cycle after the last write handshake", second_value, 32'h999);

    // SETTINGS COPIES AT THE FRAME MARK
    // Eight frames in flight take eight copies, the ninth keeps the classifier settings
    // of the eighth but loads its own radii, and that copy is freed by the later of its
    // two frames.
    check("no copy in use before a frame mark", dut.copies_used, 0);
    check("reset radii before a frame mark", line_radii, RADII_RESET);
    for (int frame = 0; frame < 9; frame++) begin
      axi_write(ADDRESS_CONTROL, 32'(frame % 8), 4'hF, 0, 0);
      axi_write(ADDRESS_RADIUS, {21'd0, 3'(3 + frame % 4), 5'd0, 3'(6 - frame % 4)}, 4'hF, 0, 0);
      axi_write(ADDRESS_ISLAND_AREA, 32'(12'h100 + frame), 4'hF, 0, 0);
      axi_write(ADDRESS_PINHOLE_AREA, 32'(12'h200 + frame), 4'hF, 0, 0);
      axi_write(ADDRESS_SPUR_TERMINALS, 32'(frame), 4'hF, 0, 0);
      clk_cycles(1);
      events = 1 << EV_FRAME_START;
      #0.5;
      if (frame < 8) begin
        check("radii to the line sequencer at the frame mark", line_radii, image_radii());
      end else begin
        check("radii loaded at a held frame mark", line_radii, {3'(3 + 8 % 4), 3'(6 - 8 % 4)});
      end
      clk_cycles(1);
      events = '0;
      check_all_registers($sformatf("frame %0d in flight", frame));
      check("oldest settings packing", closure_settings, {3'd0, 4'd0, 12'h200, 12'h100});
    end
    check("copies in use with nine frames", dut.copies_used, 8);
    check("settings held", model_status[9], 1);
    check("one hold", model_holds, 1);
    for (int frame = 0; frame < 9; frame++) begin
      check($sformatf("closure settings of frame %0d", frame), closure_settings[23:0],
            {12'h200 + 12'(frame < 8 ? frame : 7), 12'h100 + 12'(frame < 8 ? frame : 7)});
      tracker_done = 1'b1;
      clk_cycles(1);
      tracker_done = 1'b0;
      check_settings($sformatf("after frame done %0d", frame));
    end
    check("no copy in use after nine frames done", dut.copies_used, 0);

    // With all eight copies in use, a frame mark and a frame done in one clk cycle: the
    // mark is held, and the done frees the oldest copy.
    for (int frame = 0; frame < 8; frame++) begin
      pulse(1 << EV_FRAME_START);
    end
    axi_write(ADDRESS_ISLAND_AREA, 32'h0555, 4'hF, 0, 0);
    events = 1 << EV_FRAME_START;
    tracker_done = 1'b1;
    clk_cycles(1);
    events = '0;
    tracker_done = 1'b0;
    check("copies in use after a held mark and a done together", dut.copies_used, 7);
    check_all_registers("held mark and done together");
    drain_frames();
    axi_write(ADDRESS_CLEAR, 32'h0000_0200, 4'b0010, 0, 0);
    check_all_registers("settings held cleared");

    // Radius registers outside 3 to 6, as an AXI reset near a frame mark can leave them
    // for a cycle, load clamped: 7 as 6 and 2 as 3.
    force dut.width_radius = 3'd7;
    force dut.spacing_radius = 3'd2;
    events = 1 << EV_FRAME_START;
    #0.5;
    check("out-of-range radii clamped at the frame mark", line_radii, {3'd3, 3'd6});
    clk_cycles(1);
    events = '0;
    check("out-of-range radii clamped after the frame mark", line_radii, {3'd3, 3'd6});
    force dut.width_radius = 3'd0;
    force dut.spacing_radius = 3'd7;
    pulse(1 << EV_FRAME_START);
    check("radii 0 and 7 clamped", line_radii, {3'd6, 3'd3});
    release dut.width_radius;
    release dut.spacing_radius;
    model_frame_radii = line_radii;
    axi_write(ADDRESS_RADIUS, {21'd0, image_spacing_radius, 5'd0, image_width_radius}, 4'hF, 0, 0);
    drain_frames();
    check_all_registers("after the clamped radii");

    // A frame mark on the edge that writes the register takes the old value, one clk
    // cycle later the new one.
    axi_write(ADDRESS_SPUR_TERMINALS, 32'hC, 4'hF, 0, 0);
    align_axi();
    awvalid = 1'b1;
    awaddr = ADDRESS_SPUR_TERMINALS;
    wvalid = 1'b1;
    wdata = 32'h7;
    wstrb = 4'hF;
    bready = 1'b1;
    check("handshake for the frame mark test", awready && wready, 1);
    next_axi_cycle();
    awvalid = 1'b0;
    wvalid = 1'b0;
    #8.5;
    events = 1 << EV_FRAME_START;
    #8.5;
    check("bvalid at the frame mark", bvalid, 1);
    apply_write_to_images(ADDRESS_SPUR_TERMINALS, 32'h7, 4'hF);
    #8.5;
    events = '0;
    check("frame mark on the writing edge", closure_settings[27:24], 4'hC);
    tracker_done = 1'b1;
    clk_cycles(1);
    tracker_done = 1'b0;
    check("frame mark one clk cycle later", closure_settings[27:24], 4'h7);
    align_axi();
    bready = 1'b0;
    drain_frames();
    check_all_registers("after frame mark test");

    // EVENTS ON CONSECUTIVE CLK CYCLES
    pulse(12'hFFF);
    pulse(12'hFFF);
    pulse(12'hFFF);
    clk_cycles(2);
    pulse(12'hFFE);
    pulse(12'hFFE);
    clk_cycles(3);
    check_all_registers("four back-to-back events");
    random_events(2000, 50, 1);
    clk_cycles(3);
    check_all_registers("random events, dense");
    random_events(2000, 5, 1);
    clk_cycles(3);
    check_all_registers("random events, sparse");

    // CLEAR
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'hF, 0, 0);
    clk_cycles(2);
    check_all_registers("clear all");
    random_events(50, 50, 1);
    clk_cycles(2);
    axi_write(ADDRESS_CLEAR, 32'h0000_0055, 4'hF, 0, 0);
    check_all_registers("clear some status bits");
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'b0110, 0, 0);
    check_all_registers("clear bit 8 only by strobe");
    random_events(50, 50, 0);
    clk_cycles(2);
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'b0001, 0, 0);
    check_all_registers("clear bits 7:0 only by strobe");
    check("status bit 8 kept by strobe", model_status[8], 1);
    random_events(50, 50, 0);
    clk_cycles(2);
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'b1000, 0, 0);
    check_all_registers("clear counters only by strobe");
    check("status kept when clearing counters", model_status[8:0], 9'h1FF);

    // Clear with events in the same clk cycle, and one cycle before and after
    random_events(50, 50, 0);
    clk_cycles(2);
    align_axi();
    fork
      axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'hF, 0, 0);
      begin
        // Handshake at the first edge, write edge one axi cycle later, clear one clk cycle after that
        clk_cycles(3);
        events = 12'hFFF;
        run_count_valid = 1'b1;
        run_count = 9'd17;
        clk_cycles(1);
        events = 12'b1111_1111_1110;
        run_count = 9'd5;
        lag_taken = 1'b1;
        lag_first_row = 12'd33;
        lag_last_row = 12'd34;
        clk_cycles(1);
        lag_taken = 1'b0;
        events = 12'b0100_0000_0110;
        run_count = 9'd3;
        clk_cycles(1);
        events = '0;
        run_count_valid = 1'b0;
      end
    join
    clk_cycles(2);
    check_all_registers("clear with events around it");
    check("island count after clear with events", model_counter[1], 2);
    check("frame count after clear with events", model_counter[0], 0);
    check("max runs after clear with events", model_max_runs, 5);
    check("status after clear with events", model_status[8:0], 9'h1FF);
    check("lag cut kept over a clear in its cycle", model_lag_held, 1);
    check("lag cut numbered before the clear in its cycle", model_lag_frame != 0, 1);

    // LAG CUT
    // Three frames in flight: a cut in the oldest is frame 1 of FRAME_COUNT, and a cut
    // with the frame done of that frame belongs to frame 2.
    drain_frames();
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'hF, 0, 0);
    check_all_registers("no lag cut after a counter clear");
    read_check(ADDRESS_LAG_ROWS, 32'd0, "cut rows cleared");
    pulse(1 << EV_FRAME_START);
    pulse(1 << EV_FRAME_START);
    pulse(1 << EV_FRAME_START);
    lag_cut(12'd5, 12'd7, 1'b0);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'd1, "cut in the oldest of three frames");
    read_check(ADDRESS_LAG_ROWS, 32'h8007_0005, "rows of a cut at rows 5 to 7");
    lag_cut(12'd0, 12'd4095, 1'b1);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'd2, "cut in the cycle of a frame done");
    read_check(ADDRESS_LAG_ROWS, 32'h8FFF_0000, "rows of a cut at rows 0 to 4095");
    pulse(1 << EV_FRAME_START);
    lag_cut(12'd9, 12'd9, 1'b0);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'd2, "cut with a later frame marked");
    check_all_registers("lag cuts in three frames");

    // Frames marked before a counter clear count back from it, so the frame marked
    // last before the clear is frame 0 and LAG_ROWS bit 31 tells that a cut is held.
    axi_write(ADDRESS_CLEAR, 32'h8000_0000, 4'hF, 0, 0);
    read_check(ADDRESS_LAG_FRAME, 32'd0, "lag frame cleared");
    read_check(ADDRESS_LAG_ROWS, 32'd0, "lag rows cleared");
    lag_cut(12'd2, 12'd3, 1'b0);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'hFFFF_FFFE, "cut in the third frame marked before a clear");
    read_check(ADDRESS_LAG_ROWS, 32'h8003_0002, "rows of a cut after a clear");
    lag_cut(12'd4, 12'd4, 1'b1);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'hFFFF_FFFF, "cut in the second frame marked before a clear");
    lag_cut(12'd1, 12'd1, 1'b1);
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'd0, "cut in the frame marked last before a clear");
    read_check(ADDRESS_LAG_ROWS, 32'h8001_0001, "cut held in frame 0");
    events = 1 << EV_FRAME_START;
    lag_cut(12'd6, 12'd8, 1'b0);
    events = '0;
    clk_cycles(2);
    read_check(ADDRESS_LAG_FRAME, 32'd0, "cut with a frame mark in its cycle");
    check_all_registers("lag cuts after a clear");
    drain_frames();
    check_all_registers("lag cut kept when its frame is done");

    // INTERRUPT
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'hF, 0, 0);
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0000_0104, 4'hF, 0, 0);
    check_all_registers("irq enabled, no cause");
    pulse(1 << EV_LINE_GAP);
    clk_cycles(4);
    check_all_registers("irq not enabled cause");
    pulse(1 << EV_TRACK_LAG);
    check("irq follows status within one axi cycle", irq, 0);
    clk_cycles(3);
    check("irq on enabled cause", irq, 1);
    check_all_registers("irq enabled cause");
    axi_write(ADDRESS_CLEAR, 32'h0000_0100, 4'hF, 0, 0);
    clk_cycles(3);
    check_all_registers("irq after clear");
    check("irq low after clear", irq, 0);
    axi_write(ADDRESS_IRQ_ENABLE, 32'h0, 4'hF, 0, 0);

    // AXI RESET ALONE IN MID-TRAFFIC
    axi_write(ADDRESS_CONTROL, 32'h3, 4'hF, 0, 0);
    axi_write(ADDRESS_ISLAND_AREA, 32'h0321, 4'hF, 0, 0);
    pulse(1 << EV_FRAME_START);
    random_events(100, 40, 0);
    clk_cycles(2);
    check_all_registers("before AXI reset");

    // Reset while AW of a CLEAR is held and W is still missing
    fork
      begin
        pending_clear = '1;
        align_axi();
        awvalid = 1'b1;
        awaddr = ADDRESS_CLEAR;
        next_axi_cycle();
        awvalid = 1'b0;
        #3.3;
        axi_reset_port_n = 1'b0;
        wvalid = 1'b1;
        wdata = 32'h8000_03FF;
        wstrb = 4'hF;
        bready = 1'b1;
        arvalid = 1'b1;
        araddr = ADDRESS_STATUS;
        #40;
        wvalid = 1'b0;
        arvalid = 1'b0;
        bready = 1'b0;
        check("bvalid low in AXI reset", bvalid, 0);
        check("rvalid low in AXI reset", rvalid, 0);
        axi_reset_port_n = 1'b1;
      end
      random_events(30, 40, 0);
    join
    pending_clear = '0;
    reset_images();
    wait (axi_rst_n);
    clk_cycles(4);
    check_all_registers("AXI reset with AW held");

    // Reset in the cycle where both channels are held, off the clk edges
    axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, 0, 0);
    fork
      begin
        pending_clear = '1;
        align_axi();
        awvalid = 1'b1;
        awaddr = ADDRESS_CLEAR;
        wvalid = 1'b1;
        wdata = 32'h8000_03FF;
        wstrb = 4'hF;
        bready = 1'b1;
        next_axi_cycle();
        awvalid = 1'b0;
        wvalid = 1'b0;
        #6.1;
        axi_reset_port_n = 1'b0;
        #30;
        axi_reset_port_n = 1'b1;
        bready = 1'b0;
      end
      random_events(30, 40, 0);
    join
    pending_clear = '0;
    reset_images();
    wait (axi_rst_n);
    clk_cycles(4);
    check_all_registers("AXI reset with the write held");

    // Access in the first axi cycle after the AXI reset ends
    axi_reset_port_n = 1'b0;
    #20;
    axi_reset_port_n = 1'b1;
    @(posedge axi_rst_n);
    #1;
    fork
      axi_write(ADDRESS_PINHOLE_AREA, 32'h0246, 4'hF, 0, 0);
      axi_read(ADDRESS_PINHOLE_AREA, first_value);
    join
    check("read in the first cycle after AXI reset", first_value, 16);
    read_check(ADDRESS_PINHOLE_AREA, 32'h246, "write in the first cycle after AXI reset");
    check_all_registers("after first-cycle access");

    // CORE RESET ALONE IN MID-TRAFFIC
    axi_write(ADDRESS_IRQ_ENABLE, 32'h3FF, 4'hF, 0, 0);
    pulse(1 << EV_FRAME_START);
    random_events(100, 40, 0);
    clk_cycles(2);
    check_all_registers("before core reset");
    check("irq before core reset", irq, 1);
    fork
      begin
        clk_cycles(3);
        #2.2;
        core_reset_port_n = 1'b0;
      end
      random_events(10, 60, 1);
    join
    random_events(10, 60, 1);
    check_all_registers("in core reset");
    check("irq in core reset", irq, 0);
    axi_write(ADDRESS_RADIUS, 32'h0505, 4'hF, 0, 0);
    read_check(ADDRESS_RADIUS, 32'h0505, "AXI write in core reset");
    axi_write(ADDRESS_CLEAR, 32'h8000_03FF, 4'hF, 0, 0);
    core_reset_port_n = 1'b1;

    // Events and an access in the first clk cycle after the core reset ends
    @(posedge rst_n);
    #1;
    events = 12'hFFF;
    run_count_valid = 1'b1;
    run_count = 9'd280;
    clk_cycles(1);
    events = 12'hFFE;
    run_count = 9'd7;
    clk_cycles(1);
    events = '0;
    run_count_valid = 1'b0;
    clk_cycles(2);
    check("radii load in the first cycle after core reset", line_radii, 6'o55);
    check("one copy in use after core reset", dut.copies_used, 1);
    check_all_registers("first cycles after core reset");
    check("frame count after core reset", model_counter[0], 1);
    check("island count after core reset", model_counter[1], 2);

    // Read in the first clk cycle after core reset, in either phase of the axi clock
    for (int phase = 0; phase < 2; phase++) begin
      random_events(20, 50, 1);
      core_reset_port_n = 1'b0;
      #(20 + 8.5 * phase);
      core_reset_port_n = 1'b1;
      @(posedge rst_n);
      #1;
      events = 12'h004;
      fork
        begin
          clk_cycles(1);
          events = '0;
        end
        if (aclk == 1'b1) begin
          axi_read(ADDRESS_ISLAND_COUNT, first_value);
        end else begin
          align_axi();
          axi_read(ADDRESS_ISLAND_COUNT, first_value);
        end
      join
      check($sformatf("island count read after core reset, phase %0d", phase), first_value, 1);
      check_all_registers("after core reset phase test");
    end

    // SUMMARY
    $display("register_file_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // Time limit
  initial begin
    #5ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
