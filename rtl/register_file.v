// AXI4-Lite registers, core counters and status, and the core's settings for each frame in flight.
module register_file #(
  parameter HOLD_ALLOWED = 0            // 1 in the unit bench, which drives a ninth frame in flight
) (
  // AXI4-Lite slave
  input  wire        s_axi_aclk,
  input  wire        axi_rst_n,
  input  wire [11:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output reg         s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output reg  [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output reg         s_axi_rvalid,
  input  wire        s_axi_rready,
  output reg         irq,

  // Core side
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        ev_frame_start,
  input  wire        frame_done,       // the tracker has closed the oldest frame in flight
  input  wire        ev_frame_done,
  input  wire        ev_island,
  input  wire        ev_pinhole,
  input  wire        ev_spur,
  input  wire        ev_defect_dropped,
  input  wire        ev_row_cut,
  input  wire        ev_track_lag,
  input  wire        err_line_early,
  input  wire        err_line_gap,
  input  wire        err_line_long,
  input  wire        err_line_orphan,
  input  wire [8:0]  run_count,
  input  wire        run_count_valid,
  input  wire        lag_taken,        // the tracker takes the last run of a row cut for lag
  input  wire [11:0] lag_first_row,    // first and last cut row of the latest cut frame
  input  wire [11:0] lag_last_row,
  output wire [5:0]  line_radii,       // [2:0] width, [5:3] spacing radius of the line starting
  output wire [30:0] closure_settings  // classifier settings of the oldest frame in flight
);

  // Word addresses
  localparam [9:0] WORD_ID             = 10'h000;
  localparam [9:0] WORD_CONTROL        = 10'h001;
  localparam [9:0] WORD_RADIUS         = 10'h002;
  localparam [9:0] WORD_ISLAND_AREA    = 10'h003;
  localparam [9:0] WORD_PINHOLE_AREA   = 10'h004;
  localparam [9:0] WORD_SPUR_TERMINALS = 10'h005;
  localparam [9:0] WORD_IRQ_ENABLE     = 10'h006;
  localparam [9:0] WORD_STATUS         = 10'h007;
  localparam [9:0] WORD_CLEAR          = 10'h008;
  localparam [9:0] WORD_IRQ_STATUS     = 10'h009;
  localparam [9:0] WORD_FRAME_COUNT    = 10'h00C;
  localparam [9:0] WORD_ISLAND_COUNT   = 10'h00D;
  localparam [9:0] WORD_PINHOLE_COUNT  = 10'h00E;
  localparam [9:0] WORD_SPUR_COUNT     = 10'h00F;
  localparam [9:0] WORD_DROPPED_COUNT  = 10'h010;
  localparam [9:0] WORD_OVERFLOW_COUNT = 10'h011;
  localparam [9:0] WORD_MAX_RUNS       = 10'h012;
  localparam [9:0] WORD_LAG_FRAME      = 10'h013;
  localparam [9:0] WORD_LAG_ROWS       = 10'h014;

  localparam [31:0] IDENTITY = 32'h52434531;

  // Radius limits
  function [2:0] clamp_radius;
    input [2:0] value;
    begin
      if (value < 3'd3) begin
        clamp_radius = 3'd3;
      end else if (value > 3'd6) begin
        clamp_radius = 3'd6;
      end else begin
        clamp_radius = value;
      end
    end
  endfunction

  // AXI WRITE CHANNELS

  reg        bus_open;
  reg        write_address_held;
  reg        write_data_held;
  reg [9:0]  write_word;
  reg [31:0] write_data;
  reg [3:0]  write_strobe;

  wire write_fire = write_address_held & write_data_held;

  assign s_axi_awready = bus_open & ~write_address_held & ~s_axi_bvalid;
  assign s_axi_wready  = bus_open & ~write_data_held & ~s_axi_bvalid;
  assign s_axi_bresp   = 2'b00;

  always @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      bus_open           <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      write_word         <= 10'd0;
      write_data         <= 32'd0;
      write_strobe       <= 4'd0;
      s_axi_bvalid       <= 1'b0;
    end else begin
      bus_open <= 1'b1;

      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
        write_word         <= s_axi_awaddr[11:2];
      end else if (write_fire) begin
        write_address_held <= 1'b0;
      end

      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
        write_data      <= s_axi_wdata;
        write_strobe    <= s_axi_wstrb;
      end else if (write_fire) begin
        write_data_held <= 1'b0;
      end

      if (write_fire) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // CONFIGURATION REGISTERS
  // These feed the core, so they take the AXI reset synchronously: a reset of the
  // AXI domain alone then changes them only on an s_axi_aclk edge.

  wire [3:0] byte_write = {4{write_fire}} & write_strobe;

  reg [2:0]  control;          // spur, pinhole, island enables
  reg [2:0]  width_radius;
  reg [2:0]  spacing_radius;
  reg [11:0] island_area;
  reg [11:0] pinhole_area;
  reg [3:0]  spur_terminals;

  always @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      control        <= 3'b111;
      width_radius   <= 3'd3;
      spacing_radius <= 3'd3;
      island_area    <= 12'd16;
      pinhole_area   <= 12'd16;
      spur_terminals <= 4'd3;
    end else begin
      if (write_word == WORD_CONTROL && byte_write[0]) begin
        control <= write_data[2:0];
      end

      if (write_word == WORD_RADIUS && byte_write[0]) begin
        width_radius <= clamp_radius(write_data[2:0]);
      end
      if (write_word == WORD_RADIUS && byte_write[1]) begin
        spacing_radius <= clamp_radius(write_data[10:8]);
      end

      if (write_word == WORD_ISLAND_AREA && byte_write[0]) begin
        island_area[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_ISLAND_AREA && byte_write[1]) begin
        island_area[11:8] <= write_data[11:8];
      end

      if (write_word == WORD_PINHOLE_AREA && byte_write[0]) begin
        pinhole_area[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_PINHOLE_AREA && byte_write[1]) begin
        pinhole_area[11:8] <= write_data[11:8];
      end

      if (write_word == WORD_SPUR_TERMINALS && byte_write[0]) begin
        spur_terminals <= write_data[3:0];
      end
    end
  end

  // CLEAR REQUESTS
  // Each clear is a level for exactly one s_axi_aclk cycle. It takes the AXI reset
  // synchronously, so a reset of the AXI domain can neither start nor cut one short.

  reg [9:0] clear_status_level;
  reg       clear_counters_level;

  wire clear_write = write_word == WORD_CLEAR;

  always @(posedge s_axi_aclk) begin
    if (!axi_rst_n) begin
      clear_status_level   <= 10'd0;
      clear_counters_level <= 1'b0;
    end else begin
      clear_status_level[7:0] <= {8{clear_write & byte_write[0]}} & write_data[7:0];
      clear_status_level[9:8] <= {2{clear_write & byte_write[1]}} & write_data[9:8];
      clear_counters_level    <= clear_write & byte_write[3] & write_data[31];
    end
  end

  // Interrupt enables stay inside the AXI domain
  reg [9:0] irq_enable;

  always @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq_enable <= 10'd0;
    end else begin
      if (write_word == WORD_IRQ_ENABLE && byte_write[0]) begin
        irq_enable[7:0] <= write_data[7:0];
      end
      if (write_word == WORD_IRQ_ENABLE && byte_write[1]) begin
        irq_enable[9:8] <= write_data[9:8];
      end
    end
  end

  // CORE CLEAR EDGE
  // The level is seen on two clk edges, so only its rising edge acts.

  reg clear_previous;

  wire clear_any = |clear_status_level | clear_counters_level;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_previous <= 1'b0;
    end else begin
      clear_previous <= clear_any;
    end
  end

  wire [9:0] clear_status   = clear_status_level & {10{~clear_previous}};
  wire       clear_counters = clear_counters_level & ~clear_previous;

  // STICKY STATUS
  // Status, counters and MAX_RUNS are read from the AXI domain, so they take the core
  // reset synchronously and change only on a clk edge.

  reg [9:0] status;

  wire defect_found = ev_island | ev_pinhole | ev_spur;
  wire settings_held;

  wire [9:0] status_set = {
    settings_held,
    ev_track_lag,
    err_line_orphan,
    err_line_long,
    err_line_gap,
    err_line_early,
    ev_defect_dropped,
    ev_row_cut,
    defect_found,
    ev_frame_done
  };

  always @(posedge clk) begin
    if (!rst_n) begin
      status <= 10'd0;
    end else begin
      status <= (status & ~clear_status) | status_set;
    end
  end

  // EVENT COUNTERS

  wire [5:0] count_event = {
    ev_row_cut | ev_track_lag,
    ev_defect_dropped,
    ev_spur,
    ev_pinhole,
    ev_island,
    ev_frame_start
  };

  wire [191:0] counter_values;

  genvar index;
  generate
    for (index = 0; index < 6; index = index + 1) begin : counter
      reg [31:0] value;

      always @(posedge clk) begin
        if (!rst_n) begin
          value <= 32'd0;
        end else if (clear_counters) begin
          value <= {31'd0, count_event[index]};
        end else begin
          value <= value + {31'd0, count_event[index]};
        end
      end

      assign counter_values[32 * index +: 32] = value;
    end
  endgenerate

  // Longest row
  reg [8:0] max_runs;

  always @(posedge clk) begin
    if (!rst_n) begin
      max_runs <= 9'd0;
    end else if (clear_counters) begin
      max_runs <= run_count_valid ? run_count : 9'd0;
    end else if (run_count_valid && run_count > max_runs) begin
      max_runs <= run_count;
    end
  end

  // CORE SETTINGS
  // A frame mark loads the settings for the new frame. The radii go with the
  // frame's rows to the line sequencer at every mark, clamped to 3..6 again
  // since an AXI reset near the mark can leave a mix of old and reset bits.
  // The classifier settings take the next of eight copies, which frames use in
  // turn and free when the tracker has closed them. Frames are numbered modulo
  // 64, more than can be in flight, and each copy keeps the number of the last
  // frame that uses it.

  localparam [5:0] RADII_RESET = {3'd3, 3'd3};
  localparam       COPIES = 8;

  wire [5:0]  radii = {clamp_radius(spacing_radius), clamp_radius(width_radius)};
  wire [30:0] classifier_settings = {control, spur_terminals, pinhole_area, island_area};

  reg [5:0]  frame_radii;               // radii of the newest frame
  reg [5:0]  frames_started;            // number of the next frame
  reg [5:0]  frames_done;               // number of the oldest frame in flight
  wire [30:0] copy_settings [0:COPIES-1];
  reg [5:0]  copy_last [0:COPIES-1];    // last frame that uses the copy
  reg [2:0]  oldest_copy;
  reg [2:0]  newest_copy;
  reg [3:0]  copies_used;

  // Every copy in use: the new frame keeps the classifier settings of the frame
  // before it. Unreachable within the specification's bound on frames in flight.
  assign settings_held = ev_frame_start & (copies_used == COPIES);

  wire       settings_load = ev_frame_start & ~settings_held;
  wire [2:0] load_copy = (copies_used == 4'd0) ? oldest_copy : newest_copy + 3'd1;
  wire       oldest_done = frame_done & (copies_used != 4'd0);
  wire       oldest_free = oldest_done & (copy_last[oldest_copy] == frames_done);

  assign line_radii = ev_frame_start ? radii : frame_radii;
  assign closure_settings = copy_settings[oldest_copy];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_radii <= RADII_RESET;
      frames_started <= 6'd0;
      frames_done <= 6'd0;
      oldest_copy <= 3'd0;
      newest_copy <= 3'd0;
      copies_used <= 4'd0;
    end else begin
      if (ev_frame_start) begin
        frames_started <= frames_started + 6'd1;
      end
      if (ev_frame_start) begin
        frame_radii <= radii;
      end
      if (settings_load) begin
        newest_copy <= load_copy;
      end
      if (oldest_done) begin
        frames_done <= frames_done + 6'd1;
      end
      if (oldest_free) begin
        oldest_copy <= oldest_copy + 3'd1;
      end
      copies_used <= copies_used + {3'd0, settings_load} - {3'd0, oldest_free};
    end
  end

  genvar copy;
  generate
    for (copy = 0; copy < COPIES; copy = copy + 1) begin : g_copy
      localparam [2:0] INDEX = copy;

      wire loaded = settings_load & (load_copy == INDEX);
      wire extended = settings_held & (newest_copy == INDEX);
      wire copy_clk;

      clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (loaded),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
      );

      reg [30:0] settings;

      always @(posedge copy_clk) begin
        settings <= classifier_settings;
      end

      assign copy_settings[copy] = settings;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          copy_last[copy] <= 6'd0;
        end else if (loaded || extended) begin
          copy_last[copy] <= frames_started;
        end
      end
    end
  endgenerate

  // LAG CUT
  // The cut frame is numbered as FRAME_COUNT counted its mark. The tracker takes runs
  // only of the oldest frame in flight, so the frames marked after the cut frame are
  // those in flight less one, and less the frame that a frame done in the same cycle
  // retires. A counter clear in the cut's cycle loses to the cut, which keeps the
  // number counted before the clear. These registers are read from the AXI domain,
  // so they take the core reset synchronously.

  reg [31:0] lag_frame;
  reg        lag_held;                  // a cut since the last reset or counter clear

  wire [5:0]  frames_after_cut = frames_started - frames_done - 6'd1 - {5'd0, oldest_done};

  always @(posedge clk) begin
    if (!rst_n) begin
      lag_frame <= 32'd0;
      lag_held <= 1'b0;
    end else if (lag_taken) begin
      lag_frame <= counter_values[31:0] - {26'd0, frames_after_cut};
      lag_held <= 1'b1;
    end else if (clear_counters) begin
      lag_frame <= 32'd0;
      lag_held <= 1'b0;
    end
  end

  wire [11:0] lag_first_shown = lag_first_row & {12{lag_held}};
  wire [11:0] lag_last_shown = lag_last_row & {12{lag_held}};

  always @(posedge clk) begin
    assert (!rst_n || !(lag_taken && frames_after_cut == 6'd63))
      else $error("register_file: lag cut with no frame in flight");
    assert (!rst_n || !(ev_frame_start && frames_started - frames_done == 6'd63))
      else $error("register_file: 64 frames in flight");
    assert (!rst_n || !(frame_done && copies_used == 4'd0))
      else $error("register_file: frame done with no frame in flight");
    assert (!rst_n || HOLD_ALLOWED || !settings_held)
      else $error("register_file: frame mark with every settings copy in use");
  end

  // AXI READ CHANNEL

  reg       read_address_held;
  reg [9:0] read_word;
  reg [31:0] read_value;

  assign s_axi_arready = bus_open & ~read_address_held & ~s_axi_rvalid;
  assign s_axi_rresp   = 2'b00;

  always @(*) begin
    case (read_word)
      WORD_ID:             read_value = IDENTITY;
      WORD_CONTROL:        read_value = {29'd0, control};
      WORD_RADIUS:         read_value = {21'd0, spacing_radius, 5'd0, width_radius};
      WORD_ISLAND_AREA:    read_value = {20'd0, island_area};
      WORD_PINHOLE_AREA:   read_value = {20'd0, pinhole_area};
      WORD_SPUR_TERMINALS: read_value = {28'd0, spur_terminals};
      WORD_IRQ_ENABLE:     read_value = {22'd0, irq_enable};
      WORD_STATUS:         read_value = {22'd0, status};
      WORD_IRQ_STATUS:     read_value = {22'd0, status & irq_enable};
      WORD_FRAME_COUNT:    read_value = counter_values[31:0];
      WORD_ISLAND_COUNT:   read_value = counter_values[63:32];
      WORD_PINHOLE_COUNT:  read_value = counter_values[95:64];
      WORD_SPUR_COUNT:     read_value = counter_values[127:96];
      WORD_DROPPED_COUNT:  read_value = counter_values[159:128];
      WORD_OVERFLOW_COUNT: read_value = counter_values[191:160];
      WORD_MAX_RUNS:       read_value = {23'd0, max_runs};
      WORD_LAG_FRAME:      read_value = lag_frame;
      WORD_LAG_ROWS:       read_value = {lag_held, 3'd0, lag_last_shown, 4'd0, lag_first_shown};
      default:             read_value = 32'd0;
    endcase
  end

  always @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      read_address_held <= 1'b0;
      read_word         <= 10'd0;
      s_axi_rvalid      <= 1'b0;
      s_axi_rdata       <= 32'd0;
    end else begin
      read_address_held <= s_axi_arvalid & s_axi_arready;

      if (s_axi_arvalid && s_axi_arready) begin
        read_word <= s_axi_araddr[11:2];
      end

      if (read_address_held) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rdata  <= read_value;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // INTERRUPT

  always @(posedge s_axi_aclk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(status & irq_enable);
    end
  end

endmodule
