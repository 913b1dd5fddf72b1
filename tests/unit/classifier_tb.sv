`timescale 1ns / 1ps

module classifier_tb;

  logic clk = 1'b1;

  initial begin
    forever begin
      #4.25 clk = 1'b0;
      #4.25 clk = 1'b1;
    end
  end

  logic reset_port_n = 1'b0;
  wire  rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk          (clk),
    .reset_n      (reset_port_n),
    .test_mode    (1'b0),
    .sync_reset_n (rst_n)
  );

  // DUT
  // The register file gives the settings of the oldest frame in flight. The bench
  // keeps two such words and selects one per closure with comp_parity.

  logic [46:0] cfg0 = '0;
  logic [46:0] cfg1 = '0;
  logic        run_taken = 1'b0;
  logic        run_row_first = 1'b0;
  logic        run_frame_first = 1'b0;
  logic        run_lag = 1'b0;
  logic        comp_valid = 1'b0;
  logic        comp_copper = 1'b0;
  logic        comp_border = 1'b0;
  logic [15:0] comp_area = '0;
  logic [12:0] comp_xmin = '0;
  logic [12:0] comp_xmax = '0;
  logic [11:0] comp_ymin = '0;
  logic [11:0] comp_ymax = '0;
  logic [3:0]  comp_terminals = '0;
  logic        comp_parity = 1'b0;
  logic        frame_done = 1'b0;
  wire         lag_taken;
  wire  [11:0] lag_first_row;
  wire  [11:0] lag_last_row;
  wire  [63:0] defect_data;
  wire         defect_valid;
  logic        defect_ready = 1'b0;
  wire         ev_island;
  wire         ev_pinhole;
  wire         ev_spur;
  wire         ev_defect_dropped;
  wire         ev_frame_done;

  defect_classifier dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .settings          (comp_parity ? cfg1[36:6] : cfg0[36:6]),
    .run_taken         (run_taken),
    .run_row_first     (run_row_first),
    .run_frame_first   (run_frame_first),
    .run_lag           (run_lag),
    .comp_valid        (comp_valid),
    .comp_copper       (comp_copper),
    .comp_border       (comp_border),
    .comp_area         (comp_area),
    .comp_xmin         (comp_xmin),
    .comp_xmax         (comp_xmax),
    .comp_ymin         (comp_ymin),
    .comp_ymax         (comp_ymax),
    .comp_terminals    (comp_terminals),
    .frame_done        (frame_done),
    .lag_taken         (lag_taken),
    .lag_first_row     (lag_first_row),
    .lag_last_row      (lag_last_row),
    .defect_data       (defect_data),
    .defect_valid      (defect_valid),
    .defect_ready      (defect_ready),
    .ev_island         (ev_island),
    .ev_pinhole        (ev_pinhole),
    .ev_spur           (ev_spur),
    .ev_defect_dropped (ev_defect_dropped),
    .ev_frame_done     (ev_frame_done)
  );

  // CHECKING

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    checks++;
    if (got !== expected) begin
      errors++;
      if (errors < 40) begin
        $display("FAIL %0t %s: got %h expected %h", $time, what, got, expected);
      end
    end
  endtask

  // Configuration word, packed like the register file's copies
  function automatic logic [46:0] configuration(input logic [2:0] enables, input logic [3:0] spur_terminals,
                                                input logic [11:0] pinhole_area, input logic [11:0] island_area);
    return {10'd0, enables, spur_terminals, pinhole_area, island_area, 3'd4, 3'd5};
  endfunction

  // Record type: 0 none, 1 island, 2 pinhole, 3 spur
  function automatic logic [1:0] classify(input logic copper, input logic border, input logic [15:0] area,
                                          input logic [3:0] terminals, input logic [46:0] config_word);
    logic [11:0] island_area;
    logic [11:0] pinhole_area;
    logic [3:0] spur_terminals;
    island_area = config_word[17:6];
    pinhole_area = config_word[29:18];
    spur_terminals = config_word[33:30];
    if (copper && !border && area <= island_area && config_word[34]) begin
      return 2'd1;
    end
    if (copper && terminals >= spur_terminals && config_word[36]) begin
      return 2'd3;
    end
    if (!copper && !border && area <= pinhole_area && config_word[35]) begin
      return 2'd2;
    end
    return 2'd0;
  endfunction

  // REFERENCE MODEL
  // Stepped on every clk edge with the values before the edge.

  logic [63:0] queue [$];
  logic        stage_valid = 1'b0;
  logic [63:0] stage_record;
  logic        drop_pending = 1'b0;
  logic [1:0]  frame_done_pending = 2'b00;
  int          found_count [1:3];
  int          dropped_count = 0;
  int          delivered_count = 0;
  int          event_count [1:3];
  int          dropped_event_count = 0;
  int          frame_done_count = 0;
  int          lag_drop_count = 0;
  bit          check_stable = 0;

  // Tracker rows and lag cuts, as the tracker takes the runs
  logic [11:0] model_row = '0;
  logic        model_lag_cut = 1'b0;
  logic [11:0] model_lag_first = '0;  // first row cut for lag in the frame
  logic [11:0] model_lag_last = '0;   // last row cut for lag in the frame
  logic [63:0] held_data;

  initial begin
    for (int index = 1; index <= 3; index++) begin
      found_count[index] = 0;
      event_count[index] = 0;
    end
  end

  always @(posedge clk) begin
    logic [1:0] kind;
    int held;

    if (!rst_n) begin
      check("defect_valid in reset", defect_valid, 0);
      check("events in reset", {ev_island, ev_pinhole, ev_spur, ev_defect_dropped, ev_frame_done}, 0);
      // Events still in flight are lost with the reset
      if (stage_valid) begin
        found_count[stage_record[63:62]]--;
      end
      if (drop_pending) begin
        dropped_count--;
      end
      queue.delete();
      model_row = '0;
      model_lag_cut = 1'b0;
      model_lag_first = '0;
      model_lag_last = '0;
      stage_valid = 1'b0;
      drop_pending = 1'b0;
      frame_done_pending = 2'b00;
      check_stable = 0;
    end else begin
      // Events of the previous cycles
      check("ev_island", ev_island, stage_valid && stage_record[63:62] == 2'd1);
      check("ev_pinhole", ev_pinhole, stage_valid && stage_record[63:62] == 2'd2);
      check("ev_spur", ev_spur, stage_valid && stage_record[63:62] == 2'd3);
      check("ev_defect_dropped", ev_defect_dropped, drop_pending);
      check("ev_frame_done", ev_frame_done, frame_done_pending[1]);
      if (ev_island) event_count[1]++;
      if (ev_pinhole) event_count[2]++;
      if (ev_spur) event_count[3]++;
      if (ev_defect_dropped) dropped_event_count++;
      if (ev_frame_done) frame_done_count++;

      // Cut rows read as LAG_ROWS, kept until the next cut
      check("lag_taken", lag_taken, run_taken && run_lag);
      check("lag_first_row", lag_first_row, model_lag_first);
      check("lag_last_row", lag_last_row, model_lag_last);

      // Output port
      check("defect_valid", defect_valid, queue.size() > 0);
      if (check_stable) begin
        check("defect_data stable while not ready", defect_data, held_data);
      end
      check_stable = 0;
      held = queue.size();
      if (defect_valid && queue.size() > 0) begin
        check("defect_data", defect_data, queue[0]);
        if (defect_ready) begin
          void'(queue.pop_front());
          delivered_count++;
        end else begin
          check_stable = 1;
          held_data = defect_data;
        end
      end

      // Arrival in the FIFO
      drop_pending = 1'b0;
      if (stage_valid) begin
        if (held == 16) begin
          drop_pending = 1'b1;
          dropped_count++;
        end else begin
          queue.push_back(stage_record);
        end
      end

      // Classification, with the closures near a lag cut dropped
      kind = classify(comp_copper, comp_border, comp_area, comp_terminals, comp_parity ? cfg1 : cfg0);
      if (comp_valid && kind != 0 && model_lag_cut && {1'b0, comp_ymax} + 13'd1 >= {1'b0, model_lag_first} &&
          {1'b0, comp_ymin} <= {1'b0, model_lag_last} + 13'd1) begin
        kind = 0;
        lag_drop_count++;
      end
      stage_valid = comp_valid && kind != 0;
      stage_record = {kind, comp_ymin, comp_ymax, comp_xmin, comp_xmax,
                      comp_area > 4095 ? 12'd4095 : comp_area[11:0]};
      if (stage_valid) begin
        found_count[kind]++;
      end
      frame_done_pending = {frame_done_pending[0], frame_done};

      // Rows and lag cuts taken at this edge
      if (run_taken && run_row_first) begin
        model_row = run_frame_first ? 12'd0 : (model_row == 12'd4095 ? model_row : model_row + 12'd1);
      end
      if (frame_done) begin
        model_lag_cut = 1'b0;
      end
      if (run_taken && run_lag) begin
        if (!model_lag_cut) begin
          model_lag_first = model_row;
        end
        model_lag_cut = 1'b1;
        model_lag_last = model_row;
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ns after a clk edge.

  task automatic cycles(input int count);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic closure(input logic copper, input logic border, input logic [15:0] area,
                         input logic [3:0] terminals, input logic parity);
    comp_valid = 1'b1;
    comp_copper = copper;
    comp_border = border;
    comp_area = area;
    comp_terminals = terminals;
    comp_parity = parity;
    comp_xmin = $urandom_range(8191);
    comp_xmax = $urandom_range(8191);
    comp_ymin = $urandom_range(4095);
    comp_ymax = $urandom_range(4095);
    cycles(1);
    comp_valid = 1'b0;
  endtask

  task automatic random_closure(input int defect_percent);
    logic copper;
    logic border;
    logic [15:0] area;
    logic [3:0] terminals;
    copper = $urandom_range(1);
    border = ($urandom_range(99) < 20);
    if ($urandom_range(99) < defect_percent) begin
      area = $urandom_range(40);
    end else begin
      area = $urandom_range(65535);
    end
    terminals = $urandom_range(15);
    closure(copper, border, area, terminals, $urandom_range(1));
  endtask

  task automatic drain();
    defect_ready = 1'b1;
    cycles(40);
  endtask

  // A run taken by the tracker
  task automatic take_run(input logic row_first, input logic frame_first, input logic lag);
    run_taken = 1'b1;
    run_row_first = row_first;
    run_frame_first = frame_first;
    run_lag = lag;
    cycles(1);
    run_taken = 1'b0;
    run_row_first = 1'b0;
    run_frame_first = 1'b0;
    run_lag = 1'b0;
  endtask

  // A closure with the given last row, an island under cfg0
  task automatic island_rows(input logic [11:0] ymin, input logic [11:0] ymax);
    comp_valid = 1'b1;
    comp_copper = 1'b1;
    comp_border = 1'b0;
    comp_area = 16'd2;
    comp_terminals = 4'd2;
    comp_parity = 1'b0;
    comp_ymin = ymin;
    comp_ymax = ymax;
    cycles(1);
    comp_valid = 1'b0;
  endtask

  task automatic island_ending(input logic [11:0] ymax);
    comp_valid = 1'b1;
    comp_copper = 1'b1;
    comp_border = 1'b0;
    comp_area = 16'd2;
    comp_terminals = 4'd2;
    comp_parity = 1'b0;
    comp_ymin = 12'd0;
    comp_ymax = ymax;
    cycles(1);
    comp_valid = 1'b0;
  endtask

  int expected_kind;

  initial begin
    cfg0 = configuration(3'b111, 4'd3, 12'd16, 12'd16);
    cfg1 = configuration(3'b111, 4'd5, 12'd8, 12'd30);
    reset_port_n = 1'b0;
    cycles(5);

    // Closures and ready while in reset are ignored
    comp_valid = 1'b1;
    comp_copper = 1'b1;
    comp_area = 16'd1;
    defect_ready = 1'b1;
    cycles(3);
    reset_port_n = 1'b1;
    comp_valid = 1'b0;
    wait (rst_n);
    #1;

    // Closure in the first cycle after reset
    closure(1, 0, 16'd5, 4'd2, 0);
    defect_ready = 1'b0;
    cycles(4);
    check("record after the first cycle", queue.size(), 1);
    drain();

    // CLASSIFICATION RULES
    // Island threshold and border, parity 0 (island 16, pinhole 16, spur 3)
    closure(1, 0, 16'd16, 4'd2, 0);      // island
    closure(1, 0, 16'd17, 4'd2, 0);      // none
    closure(1, 0, 16'd17, 4'd3, 0);      // spur
    closure(1, 1, 16'd1, 4'd2, 0);       // none, border
    closure(1, 1, 16'd1, 4'd3, 0);       // spur, border allowed
    closure(1, 0, 16'd0, 4'd15, 0);      // island before spur
    closure(1, 0, 16'd65535, 4'd15, 0);  // spur, area saturates
    closure(1, 0, 16'd4096, 4'd3, 0);    // spur, area saturates
    closure(1, 0, 16'd4095, 4'd3, 0);    // spur, area 4095
    closure(0, 0, 16'd16, 4'd15, 0);     // pinhole
    closure(0, 0, 16'd17, 4'd15, 0);     // none
    closure(0, 1, 16'd1, 4'd15, 0);      // none, border
    drain();
    check("island rule count", found_count[1], 3);
    check("spur rule count", found_count[3], 5);
    check("pinhole rule count", found_count[2], 1);

    // Parity 1 thresholds (island 30, pinhole 8, spur 5)
    closure(1, 0, 16'd30, 4'd0, 1);      // island
    closure(1, 0, 16'd31, 4'd4, 1);      // none
    closure(1, 0, 16'd31, 4'd5, 1);      // spur
    closure(0, 0, 16'd8, 4'd0, 1);       // pinhole
    closure(0, 0, 16'd9, 4'd0, 1);       // none
    drain();
    check("island rule count, parity 1", found_count[1], 4);
    check("spur rule count, parity 1", found_count[3], 6);
    check("pinhole rule count, parity 1", found_count[2], 2);

    // Enables
    cfg0 = configuration(3'b000, 4'd3, 12'd16, 12'd16);
    closure(1, 0, 16'd1, 4'd15, 0);
    closure(0, 0, 16'd1, 4'd15, 0);
    cfg0 = configuration(3'b100, 4'd3, 12'd16, 12'd16);
    closure(1, 0, 16'd1, 4'd15, 0);      // spur with island off
    closure(1, 0, 16'd1, 4'd2, 0);       // none
    cfg0 = configuration(3'b010, 4'd3, 12'd16, 12'd16);
    closure(0, 0, 16'd1, 4'd0, 0);       // pinhole
    closure(1, 0, 16'd1, 4'd15, 0);      // none
    cfg0 = configuration(3'b001, 4'd0, 12'd4095, 12'd4095);
    closure(1, 0, 16'd4095, 4'd0, 0);    // island at the largest threshold
    closure(1, 0, 16'd4096, 4'd0, 0);    // none
    closure(0, 0, 16'd1, 4'd0, 0);       // none
    drain();
    check("island count after enables", found_count[1], 5);
    check("spur count after enables", found_count[3], 7);
    check("pinhole count after enables", found_count[2], 3);
    cfg0 = configuration(3'b111, 4'd3, 12'd16, 12'd16);

    // FIFO FULL WITH DEFECT_READY LOW
    defect_ready = 1'b0;
    repeat (20) begin
      closure(0, 0, 16'd3, 4'd0, 0);
    end
    cycles(4);
    check("records held when full", queue.size(), 16);
    check("records dropped when full", dropped_count, 4);
    check("dropped events when full", dropped_event_count, 4);

    // A record that arrives while 16 are held is dropped even if one leaves in that cycle
    comp_valid = 1'b1;
    comp_copper = 1'b0;
    comp_area = 16'd2;
    cycles(1);
    comp_valid = 1'b0;
    defect_ready = 1'b1;
    cycles(1);
    defect_ready = 1'b0;
    cycles(3);
    check("drop while one leaves", dropped_count, 5);
    check("records held after one left", queue.size(), 15);

    // One arrives as the 16th while one leaves
    closure(0, 0, 16'd1, 4'd0, 1);
    cycles(2);
    check("sixteenth record accepted", queue.size(), 16);
    drain();
    check("queue empty after drain", queue.size(), 0);

    // FRAME DONE
    frame_done = 1'b1;
    cycles(1);
    frame_done = 1'b0;
    cycles(3);
    check("frame done count", frame_done_count, 1);

    // LAG CUTS
    // Row 6 of a frame is cut: closures that reach row 5 or below are dropped until the
    // frame is done, those that end in row 4 or above stay.
    defect_ready = 1'b1;
    take_run(1, 1, 0);
    for (int row = 1; row <= 6; row++) begin
      take_run(1, 0, 0);
      take_run(0, 0, 0);
    end
    island_ending(12'd5);
    take_run(0, 0, 1);
    island_ending(12'd3);
    island_ending(12'd4);
    island_ending(12'd5);
    island_ending(12'd6);
    island_ending(12'd4095);
    take_run(1, 0, 0);
    take_run(1, 0, 1);
    island_ending(12'd4);
    island_ending(12'd7);
    drain();
    check("records kept around a cut at row 6", found_count[1], 9);
    check("closures dropped after a cut at row 6", lag_drop_count, 4);
    check("cut rows after cuts at rows 6 and 8", {lag_first_row, lag_last_row}, {12'd6, 12'd8});
    frame_done = 1'b1;
    cycles(1);
    frame_done = 1'b0;
    island_ending(12'd5);
    drain();
    check("next frame starts clean", found_count[1], 10);

    // Cuts at rows 4 and 9 of one frame: a closure is dropped only when it starts no
    // lower than the row below the last cut and ends no higher than the row above the
    // first cut, so a component that starts two rows below the cuts stays.
    take_run(1, 1, 0);
    for (int row = 1; row <= 4; row++) begin
      take_run(1, 0, 0);
    end
    take_run(0, 0, 1);
    island_rows(12'd6, 12'd900);
    island_rows(12'd5, 12'd900);
    island_rows(12'd0, 12'd2);
    island_rows(12'd0, 12'd3);
    for (int row = 5; row <= 9; row++) begin
      take_run(1, 0, 0);
    end
    take_run(0, 0, 1);
    island_rows(12'd6, 12'd900);
    island_rows(12'd10, 12'd12);
    island_rows(12'd11, 12'd4095);
    island_rows(12'd0, 12'd2);
    drain();
    check("records kept around cuts at rows 4 and 9", found_count[1], 14);
    check("closures dropped by cuts at rows 4 and 9", lag_drop_count, 8);
    frame_done = 1'b1;
    cycles(1);
    frame_done = 1'b0;
    cycles(3);
    check("cut rows kept after the frame is done", {lag_first_row, lag_last_row}, {12'd4, 12'd9});

    // A one-run row 0 cut for lag drops every closure of its frame, and a cut taken in
    // the cycle of the frame done belongs to the next frame
    take_run(1, 1, 1);
    island_ending(12'd0);
    frame_done = 1'b1;
    run_taken = 1'b1;
    run_row_first = 1'b1;
    run_frame_first = 1'b1;
    run_lag = 1'b1;
    cycles(1);
    frame_done = 1'b0;
    run_taken = 1'b0;
    run_row_first = 1'b0;
    run_frame_first = 1'b0;
    run_lag = 1'b0;
    island_ending(12'd0);
    frame_done = 1'b1;
    cycles(1);
    frame_done = 1'b0;
    island_ending(12'd0);
    drain();
    check("records of cut one-row frames", found_count[1], 15);
    check("closures dropped by cut one-row frames", lag_drop_count, 10);
    check("cut rows of the frame cut in the frame done cycle", {lag_first_row, lag_last_row}, 24'd0);

    // RANDOM TRAFFIC
    // Closures on every cycle or sparse, with ready random, held high or held low.
    for (int phase = 0; phase < 6; phase++) begin
      repeat (3000) begin
        case (phase)
          0: defect_ready = $urandom_range(1);
          1: defect_ready = ($urandom_range(9) == 0);
          2: defect_ready = 1'b1;
          3: defect_ready = ($urandom_range(9) != 0);
          4: defect_ready = ($urandom_range(99) < 50);
          default: defect_ready = ($urandom_range(99) < 5);
        endcase
        frame_done = ($urandom_range(99) < 3);
        run_taken = $urandom_range(1);
        run_row_first = ($urandom_range(99) < 20);
        run_frame_first = ($urandom_range(99) < 2);
        run_lag = ($urandom_range(99) < 2);
        if ($urandom_range(99) < (phase == 5 ? 20 : 70)) begin
          random_closure(60);
        end else begin
          cycles(1);
        end
      end
      frame_done = 1'b0;
      run_taken = 1'b0;
    end
    drain();
    check("queue empty after random traffic", queue.size(), 0);
    check("closures dropped in random traffic", lag_drop_count > 6, 1);

    // RESET IN MID-TRAFFIC
    defect_ready = 1'b0;
    repeat (10) begin
      random_closure(100);
    end
    check("records held before reset", queue.size() > 0, 1);
    fork
      begin
        #3.1;
        reset_port_n = 1'b0;
        #0.1;
        check("defect_valid falls with reset", defect_valid, 0);
      end
      repeat (4) begin
        random_closure(100);
      end
    join
    defect_ready = 1'b1;
    cycles(3);
    reset_port_n = 1'b1;
    @(posedge rst_n);
    #1;
    closure(0, 0, 16'd4, 4'd0, 1);
    defect_ready = 1'b0;
    cycles(3);
    check("one record after reset", queue.size(), 1);
    check("defect_valid after reset", defect_valid, 1);
    drain();

    // Event totals
    for (int index = 1; index <= 3; index++) begin
      check($sformatf("event total %0d", index), event_count[index], found_count[index]);
    end
    check("dropped total", dropped_event_count, dropped_count);
    $display("classifier_tb: %0d records found, %0d delivered, %0d dropped",
             found_count[1] + found_count[2] + found_count[3], delivered_count, dropped_count);

    $display("classifier_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL time limit");
    $finish;
  end

endmodule
