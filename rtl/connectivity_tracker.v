// Connected components of the run stream, one closure record per component.
module connectivity_tracker (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        run_valid,
  output wire        run_ready,
  input  wire [12:0] run_start,
  input  wire [12:0] run_end,
  input  wire        run_copper,
  input  wire        run_row_last,
  input  wire        run_row_first,
  input  wire        run_frame_first,
  input  wire        run_frame_last,
  input  wire        run_parity,
  input  wire        run_cut,
  input  wire        run_next_valid,
  output wire        run_next_ready,
  input  wire [12:0] run_next_end,

  output wire        comp_valid,
  output wire        comp_copper,
  output wire        comp_border,
  output wire [15:0] comp_area,
  output wire [12:0] comp_xmin,
  output wire [12:0] comp_xmax,
  output wire [11:0] comp_ymin,
  output wire [11:0] comp_ymax,
  output wire [3:0]  comp_terminals,
  output wire        comp_parity,
  output reg         frame_done,
  output reg         frame_done_parity,
  output wire        ev_frame_done,
  output reg  [8:0]  run_count,
  output reg         run_count_valid
);

  localparam [1:0] STATE_INIT  = 2'd0;
  localparam [1:0] STATE_IDLE  = 2'd1;
  localparam [1:0] STATE_ROW   = 2'd2;
  localparam [1:0] STATE_CLOSE = 2'd3;

  // ROW CONTROL
  reg [1:0]  state;
  reg        settle;
  reg        frame_open;
  reg        frame_last_row;
  reg [11:0] row_number;
  reg [4:0]  epoch;
  reg        closing;
  reg        parity;
  reg        read_bank;
  reg        write_bank;
  reg [8:0]  bank0_words;
  reg [8:0]  bank1_words;
  reg        bank0_first_copper;
  reg        bank1_first_copper;

  reg        row_start;
  reg        row_has_current;
  reg [8:0]  prev_count;
  reg        prev_first_copper;

  wire        sequencer_busy;
  wire [8:0]  current_count;
  wire [8:0]  current_words;
  wire        current_first_copper;
  wire        init_done;
  wire        epoch_ready;
  wire        pipeline_empty;
  wire        statistics_idle;
  wire        closures_pending;

  wire        list_read_enable;
  wire [8:0]  list_read_address;
  wire [63:0] list_read_data;
  wire        list_write_enable;
  wire [8:0]  list_write_address;
  wire [63:0] list_write_data;

  // OPS BETWEEN SWEEP AND UNION-FIND
  wire        sweep_valid;
  wire        sweep_ready;
  wire        sweep_find;
  wire        sweep_find_connect;
  wire [8:0]  sweep_label;
  wire [41:0] sweep_delta;
  wire        sweep_entry_copper;
  wire        sweep_run_valid;
  wire        sweep_run_first;
  wire        sweep_run_last;
  wire        sweep_run_new;
  wire        sweep_touched_connect;
  wire [12:0] sweep_run_start;
  wire [12:0] sweep_run_end;
  wire        sweep_run_copper;
  wire [8:0]  sweep_run_index;
  wire        sweep_pair;
  wire [12:0] sweep_second_end;
  wire [108:0] sweep_op;
  wire [108:0] buffered_op;

  wire        sequencer_run_ready;
  wire        sequencer_run_next_ready;
  wire        op_valid;
  wire        op_ready;
  wire        op_find;
  wire        op_find_connect;
  wire [8:0]  op_label;
  wire [41:0] op_delta;
  wire        op_entry_copper;
  wire        op_run_valid;
  wire        op_run_first;
  wire        op_run_last;
  wire        op_run_new;
  wire        op_touched_connect;
  wire [12:0] op_run_start;
  wire [12:0] op_run_end;
  wire        op_run_copper;
  wire [8:0]  op_run_index;
  wire        op_pair;
  wire [12:0] op_second_end;

  wire row_finished = !settle && !sequencer_busy && !op_valid && pipeline_empty && !closures_pending;
  wire first_of_frame = run_frame_first || !frame_open;
  wire [11:0] next_row = first_of_frame ? 12'd0 : ((row_number == 12'd4095) ? row_number : row_number + 12'd1);
  wire [8:0]  bank_words = write_bank ? bank1_words : bank0_words;
  wire        bank_first_copper = write_bank ? bank1_first_copper : bank0_first_copper;

  assign ev_frame_done = frame_done;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_INIT;
      settle <= 1'b0;
      frame_open <= 1'b0;
      frame_last_row <= 1'b0;
      row_number <= 12'd0;
      epoch <= 5'd0;
      closing <= 1'b0;
      parity <= 1'b0;
      read_bank <= 1'b1;
      write_bank <= 1'b0;
      bank0_words <= 9'd0;
      bank1_words <= 9'd0;
      bank0_first_copper <= 1'b0;
      bank1_first_copper <= 1'b0;
      row_start <= 1'b0;
      row_has_current <= 1'b0;
      prev_count <= 9'd0;
      prev_first_copper <= 1'b0;
      frame_done <= 1'b0;
      frame_done_parity <= 1'b0;
      run_count <= 9'd0;
      run_count_valid <= 1'b0;
    end else begin
      row_start <= 1'b0;
      settle <= row_start;
      frame_done <= 1'b0;
      run_count_valid <= 1'b0;
      case (state)
        STATE_INIT: begin
          if (init_done) begin
            state <= STATE_IDLE;
          end
        end
        STATE_IDLE: begin
          // Each branch here advances the row epoch, which waits while the
          // label sweep lags too far behind it.
          if (run_valid && epoch_ready && frame_open && run_frame_first) begin
            // a frame left open is closed first
            state <= STATE_CLOSE;
            row_start <= 1'b1;
            settle <= 1'b1;
            row_has_current <= 1'b0;
            closing <= 1'b1;
            read_bank <= write_bank;
            prev_count <= bank_words;
            prev_first_copper <= bank_first_copper;
            epoch <= epoch + 5'd1;
          end else if (run_valid && epoch_ready) begin
            state <= STATE_ROW;
            row_start <= 1'b1;
            settle <= 1'b1;
            row_has_current <= 1'b1;
            closing <= 1'b0;
            row_number <= next_row;
            parity <= run_parity;
            frame_last_row <= run_frame_last;
            frame_open <= 1'b1;
            read_bank <= write_bank;
            write_bank <= !write_bank;
            prev_count <= first_of_frame ? 9'd0 : bank_words;
            prev_first_copper <= bank_first_copper;
            epoch <= epoch + 5'd1;
          end
        end
        STATE_ROW: begin
          if (row_finished && (epoch_ready || !frame_last_row)) begin
            if (write_bank) begin
              bank1_words <= current_words;
              bank1_first_copper <= current_first_copper;
            end else begin
              bank0_words <= current_words;
              bank0_first_copper <= current_first_copper;
            end
            run_count <= current_count;
            run_count_valid <= 1'b1;
            if (frame_last_row) begin
              state <= STATE_CLOSE;
              row_start <= 1'b1;
              settle <= 1'b1;
              row_has_current <= 1'b0;
              closing <= 1'b1;
              read_bank <= write_bank;
              prev_count <= current_words;
              prev_first_copper <= current_first_copper;
              epoch <= epoch + 5'd1;
            end else begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          if (row_finished && statistics_idle) begin
            state <= STATE_IDLE;
            frame_done <= 1'b1;
            frame_done_parity <= parity;
            frame_open <= 1'b0;
            closing <= 1'b0;
          end
        end
      endcase
    end
  end

  // SWEEP

  tracker_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .row_start            (row_start),
    .row_has_current      (row_has_current),
    .prev_count           (prev_count),
    .prev_first_copper    (prev_first_copper),
    .busy                 (sequencer_busy),
    .current_count        (current_count),
    .current_words        (current_words),
    .current_first_copper (current_first_copper),
    .list_read_enable     (list_read_enable),
    .list_read_address    (list_read_address),
    .list_read_data       (list_read_data),
    .run_valid            (run_valid && (state == STATE_ROW)),
    .run_ready            (sequencer_run_ready),
    .run_start            (run_start),
    .run_end              (run_end),
    .run_copper           (run_copper),
    .run_row_last         (run_row_last),
    .run_next_valid       (run_next_valid),
    .run_next_ready       (sequencer_run_next_ready),
    .run_next_end         (run_next_end),
    .op_valid             (sweep_valid),
    .op_ready             (sweep_ready),
    .op_find              (sweep_find),
    .op_find_connect      (sweep_find_connect),
    .op_label             (sweep_label),
    .op_delta             (sweep_delta),
    .op_entry_copper      (sweep_entry_copper),
    .op_run_valid         (sweep_run_valid),
    .op_run_first         (sweep_run_first),
    .op_run_last          (sweep_run_last),
    .op_run_new           (sweep_run_new),
    .op_touched_connect   (sweep_touched_connect),
    .op_run_start         (sweep_run_start),
    .op_run_end           (sweep_run_end),
    .op_run_copper        (sweep_run_copper),
    .op_run_index         (sweep_run_index),
    .op_pair              (sweep_pair),
    .op_second_end        (sweep_second_end)
  );

  // OP BUFFER
  assign sweep_op = {sweep_find, sweep_find_connect, sweep_label, sweep_delta, sweep_entry_copper,
                     sweep_run_valid, sweep_run_first, sweep_run_last, sweep_run_new, sweep_touched_connect,
                     sweep_run_start, sweep_run_end, sweep_run_copper, sweep_run_index,
                     sweep_pair, sweep_second_end};

  tracker_op_buffer #(
    .WIDTH (109)
  ) u_op_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (sweep_valid),
    .in_ready  (sweep_ready),
    .in_data   (sweep_op),
    .out_valid (op_valid),
    .out_ready (op_ready),
    .out_data  (buffered_op)
  );

  assign {op_find, op_find_connect, op_label, op_delta, op_entry_copper,
          op_run_valid, op_run_first, op_run_last, op_run_new, op_touched_connect,
          op_run_start, op_run_end, op_run_copper, op_run_index,
          op_pair, op_second_end} = buffered_op;

  assign run_ready = sequencer_run_ready && (state == STATE_ROW);
  assign run_next_ready = sequencer_run_next_ready && (state == STATE_ROW);

  // UNION-FIND
  wire        parent_a_enable;
  wire [8:0]  parent_a_address;
  wire [15:0] parent_a_read_data;
  wire        parent_b_enable;
  wire        parent_b_write;
  wire [8:0]  parent_b_address;
  wire [15:0] parent_b_write_data;
  wire [15:0] parent_b_read_data;
  wire [3:0]  request_space;
  wire        request0_valid;
  wire        request1_valid;
  wire [80:0] request0;
  wire [80:0] request1;

  tracker_resolver u_resolver (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .row_number          (row_number),
    .epoch               (epoch),
    .epoch_ready         (epoch_ready),
    .closing             (closing),
    .parity              (parity),
    .init_done           (init_done),
    .pipeline_empty      (pipeline_empty),
    .op_valid            (op_valid),
    .op_ready            (op_ready),
    .op_find             (op_find),
    .op_find_connect     (op_find_connect),
    .op_label            (op_label),
    .op_delta            (op_delta),
    .op_entry_copper     (op_entry_copper),
    .op_run_valid        (op_run_valid),
    .op_run_first        (op_run_first),
    .op_run_last         (op_run_last),
    .op_run_new          (op_run_new),
    .op_touched_connect  (op_touched_connect),
    .op_run_start        (op_run_start),
    .op_run_end          (op_run_end),
    .op_run_copper       (op_run_copper),
    .op_run_index        (op_run_index),
    .op_pair             (op_pair),
    .op_second_end       (op_second_end),
    .parent_a_enable     (parent_a_enable),
    .parent_a_address    (parent_a_address),
    .parent_a_read_data  (parent_a_read_data),
    .parent_b_enable     (parent_b_enable),
    .parent_b_write      (parent_b_write),
    .parent_b_address    (parent_b_address),
    .parent_b_write_data (parent_b_write_data),
    .parent_b_read_data  (parent_b_read_data),
    .list_write_enable   (list_write_enable),
    .list_write_address  (list_write_address),
    .list_write_data     (list_write_data),
    .request_space       (request_space),
    .request0_valid      (request0_valid),
    .request1_valid      (request1_valid),
    .request0            (request0),
    .request1            (request1)
  );

  // STATISTICS
  wire        statistics_enable;
  wire        statistics_write;
  wire [8:0]  statistics_address;
  wire [63:0] statistics_write_data;
  wire [63:0] statistics_read_data;

  tracker_statistics u_statistics (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .request0_valid        (request0_valid),
    .request1_valid        (request1_valid),
    .request0              (request0),
    .request1              (request1),
    .request_space         (request_space),
    .idle                  (statistics_idle),
    .closures_pending      (closures_pending),
    .statistics_enable     (statistics_enable),
    .statistics_write      (statistics_write),
    .statistics_address    (statistics_address),
    .statistics_write_data (statistics_write_data),
    .statistics_read_data  (statistics_read_data),
    .comp_valid            (comp_valid),
    .comp_copper           (comp_copper),
    .comp_border           (comp_border),
    .comp_area             (comp_area),
    .comp_xmin             (comp_xmin),
    .comp_xmax             (comp_xmax),
    .comp_ymin             (comp_ymin),
    .comp_ymax             (comp_ymax),
    .comp_terminals        (comp_terminals),
    .comp_parity           (comp_parity)
  );

  // MEMORIES
  // Row m's runs are written to one run list while row m - 1 is read from
  // the other.
  wire [63:0] list0_read_data;
  wire [63:0] list1_read_data;
  wire list0_write = list_write_enable && !write_bank;
  wire list1_write = list_write_enable && write_bank;
  wire list0_read = list_read_enable && !read_bank;
  wire list1_read = list_read_enable && read_bank;

  assign list_read_data = read_bank ? list1_read_data : list0_read_data;

  sram_1p_512x64 u_rl0 (
    .clk        (clk),
    .enable     (list0_write || list0_read),
    .write      (list0_write),
    .address    (list0_write ? list_write_address : list_read_address),
    .write_data (list_write_data),
    .read_data  (list0_read_data)
  );

  sram_1p_512x64 u_rl1 (
    .clk        (clk),
    .enable     (list1_write || list1_read),
    .write      (list1_write),
    .address    (list1_write ? list_write_address : list_read_address),
    .write_data (list_write_data),
    .read_data  (list1_read_data)
  );

  sram_2p_512x16 u_pt (
    .clk          (clk),
    .a_enable     (parent_a_enable),
    .a_write      (1'b0),
    .a_address    (parent_a_address),
    .a_write_data (16'd0),
    .a_read_data  (parent_a_read_data),
    .b_enable     (parent_b_enable),
    .b_write      (parent_b_write),
    .b_address    (parent_b_address),
    .b_write_data (parent_b_write_data),
    .b_read_data  (parent_b_read_data)
  );

  sram_1p_512x64 u_st (
    .clk        (clk),
    .enable     (statistics_enable),
    .write      (statistics_write),
    .address    (statistics_address),
    .write_data (statistics_write_data),
    .read_data  (statistics_read_data)
  );

  always @(posedge clk) begin
    assert (!rst_n || (!(list0_write && list0_read) && !(list1_write && list1_read)))
      else $error("connectivity_tracker: run list read and write in one cycle");
  end

endmodule
