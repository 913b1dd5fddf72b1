// Row buffer of twelve rows in six two-port SRAMs with window read-ahead.
module row_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [15:0]  in_data,
  input  wire         in_valid,
  input  wire [8:0]   in_beat,
  input  wire [3:0]   next_slot,
  input  wire         out_start,
  input  wire [3:0]   out_base,
  input  wire [11:0]  out_slot_mask,
  input  wire         out_live,
  output wire [207:0] window_data,    // row c - 6 + i in bits 16 * i + 15 .. 16 * i
  output reg          window_valid,   // beats 0 to 512, beat 512 is the bare pad beat
  output reg          window_first,
  output reg          window_pad,
  input  wire         run_read_enable,
  input  wire [3:0]   run_read_slot,
  input  wire [7:0]   run_read_word,
  output reg  [31:0]  run_read_data
);

  // WRITE WORD
  // Word w of the line (beats 2w and 2w + 1) goes to port B in the cycle after
  // beat 2w + 1. Port A has read the old word two or three cycles earlier.
  reg [3:0]  line_slot;
  reg [15:0] write_low;
  reg [31:0] write_data;
  reg [8:0]  write_address;
  reg [2:0]  write_macro;
  reg        write_enable;
  wire [5:0] run_conflict;  // run read and write on one macro

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_slot <= 4'd0;
      write_enable <= 1'b0;
      write_macro <= 3'd0;
      write_address <= 9'd0;
    end else begin
      if (in_valid && in_beat == 9'd0) begin
        line_slot <= next_slot;
      end
      write_enable <= in_valid & in_beat[0];
      if (in_valid && in_beat[0]) begin
        write_macro <= (line_slot < 4'd6) ? line_slot[2:0] : line_slot[2:0] - 3'd6;
        write_address <= {line_slot >= 4'd6, in_beat[8:1]};
      end

      // The run extractor never reads the macro that the current line writes
      assert (!rst_n || (run_conflict == 6'd0))
        else $error("row_buffer: run read on the macro being written");
    end
  end

  always @(posedge clk) begin
    if (in_valid && !in_beat[0]) begin
      write_low <= in_data;
    end
    if (in_valid && in_beat[0]) begin
      write_data <= {in_data, write_low};
    end
  end

  // READ SCHEDULE
  // Request t of a line: slot 0 word t / 2 for even t, slot 1 word t / 2 for odd t.
  reg        read_active;
  reg [8:0]  read_phase;
  reg [11:0] slot_mask;
  reg [3:0]  base_slot;
  reg        live_row;

  wire       request = out_start | read_active;
  wire [8:0] phase = out_start ? 9'd0 : read_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_phase <= 9'd0;
      slot_mask <= 12'd0;
      base_slot <= 4'd0;
      live_row <= 1'b0;
    end else begin
      read_active <= request & (phase != 9'd511);
      read_phase <= phase + 9'd1;
      if (out_start) begin
        slot_mask <= out_slot_mask;
        base_slot <= out_base;
        live_row <= out_live;
      end

      assert (!rst_n || (base_slot < 4'd12))
        else $error("row_buffer: window base slot %0d", base_slot);
    end
  end

  // Read data leaves the wrapper two cycles after its request
  reg       data_valid_1;
  reg       data_odd_1;
  reg       data_valid_2;
  reg       data_odd_2;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid_1 <= 1'b0;
      data_odd_1 <= 1'b0;
      data_valid_2 <= 1'b0;
      data_odd_2 <= 1'b0;
    end else begin
      data_valid_1 <= request;
      data_odd_1 <= phase[0];
      data_valid_2 <= data_valid_1;
      data_odd_2 <= data_odd_1;
    end
  end

  // ALIGNED BEAT COUNT
  // Beat j of every window row is presented three cycles after request 0, plus j.
  reg [1:0] start_delay;
  reg [9:0] window_beat;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delay <= 2'd0;
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_pad <= 1'b0;
      window_beat <= 10'd0;
    end else begin
      start_delay <= {start_delay[0], out_start};
      window_first <= start_delay[1];
      if (start_delay[1]) begin
        window_valid <= 1'b1;
        window_beat <= 10'd0;
      end else if (window_valid) begin
        window_valid <= window_beat != 10'd512;
        window_beat <= window_beat + 10'd1;
      end
      window_pad <= ~start_delay[1] & window_valid & (window_beat == 10'd511);
    end
  end

  // LIVE ROW DELAY
  reg [15:0] live_delay_1;
  reg [15:0] live_delay_2;
  reg [15:0] live_delay_3;

  always @(posedge clk) begin
    live_delay_1 <= in_data;
    live_delay_2 <= live_delay_1;
    live_delay_3 <= live_delay_2;
  end

  // MACROS
  wire hold_even_enable = data_valid_2 & ~data_odd_2;
  wire hold_odd_enable = data_valid_2 & data_odd_2;
  wire hold_even_clk;
  wire hold_odd_clk;

  clock_gate u_hold_even_gate (
    .clk         (clk),
    .enable      (hold_even_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_even_clk)
  );

  clock_gate u_hold_odd_gate (
    .clk         (clk),
    .enable      (hold_odd_enable),
    .test_enable (scan_en),
    .gated_clk   (hold_odd_clk)
  );

  wire        run_bank = run_read_slot >= 4'd6;
  wire [2:0]  run_macro = run_bank ? run_read_slot[2:0] - 3'd6 : run_read_slot[2:0];
  wire [31:0] a_read_data [0:5];
  wire [31:0] b_read_data [0:5];
  wire [15:0] slot_beat [0:11];
  wire        odd_beat = window_beat[0];

  wire [5:0]  a_enable;
  wire [5:0]  b_enable;
  wire [5:0]  b_write;
  wire [8:0]  b_address [0:5];

  genvar m;
  generate
    for (m = 0; m < 6; m = m + 1) begin : g_macro
      localparam [2:0] MACRO = m;

      reg [31:0] hold_even;  // slot 0 word, two beats
      reg [15:0] hold_odd;   // slot 1 upper beat

      always @(posedge hold_even_clk) begin
        hold_even <= a_read_data[m];
      end

      always @(posedge hold_odd_clk) begin
        hold_odd <= a_read_data[m][31:16];
      end

      wire write_here = write_enable & (write_macro == MACRO);
      wire run_here = run_read_enable & (run_macro == MACRO);

      // The first request reads slot 0 word 0 of every macro, unless port B
      // writes that word now, so the slot mask stays off the enable path.
      wire first_collision = write_here & (write_address == 9'd0);

      assign a_enable[m] = out_start ? ~first_collision : read_active & (phase[0] ? slot_mask[m + 6] : slot_mask[m]);
      assign b_enable[m] = write_here | run_here;
      assign b_write[m] = write_here;
      assign b_address[m] = write_here ? write_address : {run_bank, run_read_word};

      assign slot_beat[m] = odd_beat ? hold_even[31:16] : hold_even[15:0];
      assign slot_beat[m + 6] = odd_beat ? hold_odd : a_read_data[m][15:0];

      assign run_conflict[m] = write_here & run_here;
    end
  endgenerate

  wire [8:0] a_address = {phase[0], phase[8:1]};

  sram_2p_512x32 u_rb0 (
    .clk          (clk),
    .a_enable     (a_enable[0]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[0]),
    .b_enable     (b_enable[0]),
    .b_write      (b_write[0]),
    .b_address    (b_address[0]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[0])
  );

  sram_2p_512x32 u_rb1 (
    .clk          (clk),
    .a_enable     (a_enable[1]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[1]),
    .b_enable     (b_enable[1]),
    .b_write      (b_write[1]),
    .b_address    (b_address[1]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[1])
  );

  sram_2p_512x32 u_rb2 (
    .clk          (clk),
    .a_enable     (a_enable[2]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[2]),
    .b_enable     (b_enable[2]),
    .b_write      (b_write[2]),
    .b_address    (b_address[2]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[2])
  );

  sram_2p_512x32 u_rb3 (
    .clk          (clk),
    .a_enable     (a_enable[3]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[3]),
    .b_enable     (b_enable[3]),
    .b_write      (b_write[3]),
    .b_address    (b_address[3]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[3])
  );

  sram_2p_512x32 u_rb4 (
    .clk          (clk),
    .a_enable     (a_enable[4]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[4]),
    .b_enable     (b_enable[4]),
    .b_write      (b_write[4]),
    .b_address    (b_address[4]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[4])
  );

  sram_2p_512x32 u_rb5 (
    .clk          (clk),
    .a_enable     (a_enable[5]),
    .a_write      (1'b0),
    .a_address    (a_address),
    .a_write_data (32'd0),
    .a_read_data  (a_read_data[5]),
    .b_enable     (b_enable[5]),
    .b_write      (b_write[5]),
    .b_address    (b_address[5]),
    .b_write_data (write_data),
    .b_read_data  (b_read_data[5])
  );

  // WINDOW ROWS
  // Slots outside the centre row's frame read as bare, so do beats outside the line.
  // Slots run from 0 to 11, and a base slot past them selects no row.
  wire        beat_live = window_valid & ~window_pad & (base_slot < 4'd12);
  wire [383:0] slot_rows;

  genvar p;
  generate
    for (p = 0; p < 12; p = p + 1) begin : g_slot
      assign slot_rows[16 * p +: 16] = slot_beat[p] & {16{beat_live & slot_mask[p]}};
      assign slot_rows[16 * p + 192 +: 16] = slot_beat[p] & {16{beat_live & slot_mask[p]}};
    end
  endgenerate

  wire [383:0] slot_rows_from_base = slot_rows >> {base_slot, 4'd0};

  assign window_data[191:0] = slot_rows_from_base[191:0];
  assign window_data[207:192] = live_delay_3 & {16{beat_live & live_row}};

  // RUN READ DATA
  reg [2:0] run_macro_1;
  reg [2:0] run_macro_2;

  always @(posedge clk) begin
    run_macro_1 <= run_macro;
    run_macro_2 <= run_macro_1;
  end

  always @(*) begin
    case (run_macro_2)
      3'd0: run_read_data = b_read_data[0];
      3'd1: run_read_data = b_read_data[1];
      3'd2: run_read_data = b_read_data[2];
      3'd3: run_read_data = b_read_data[3];
      3'd4: run_read_data = b_read_data[4];
      default: run_read_data = b_read_data[5];
    endcase
  end

endmodule
