// Rule-check engine: width, spacing and connectivity checks of a binarized line-scan image.
module rule_check_engine #(
  parameter RING_POINTS = 20
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [15:0] pix_in_data,
  input  wire        pix_in_valid,
  input  wire        pix_in_line,
  input  wire        pix_in_frame,

  output wire [15:0] pix_out_data,
  output wire        pix_out_valid,
  output wire        pix_out_line,
  output wire        pix_out_frame,
  output wire [15:0] pix_out_width,
  output wire [15:0] pix_out_spacing,

  output wire [63:0] defect_data,
  output wire        defect_valid,
  input  wire        defect_ready,

  input  wire        s_axi_aclk,
  input  wire        s_axi_aresetn,
  input  wire [11:0] s_axi_awaddr,
  input  wire [2:0]  s_axi_awprot,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [11:0] s_axi_araddr,
  input  wire [2:0]  s_axi_arprot,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        irq,

  input  wire        test_mode,
  input  wire        scan_en,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // RESETS
  wire core_rst_n;
  wire axi_rst_n;

  reset_synchronizer u_core_reset_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .sync_reset_n (core_rst_n)
  );

  reset_synchronizer u_axi_reset_sync (
    .clk          (s_axi_aclk),
    .reset_n      (s_axi_aresetn),
    .test_mode    (test_mode),
    .sync_reset_n (axi_rst_n)
  );

  // Chains are stitched after placement and drive these ports then
  assign scan_out = 8'd0;

  // PIXEL INPUT
  wire [15:0] in_data;
  wire        in_valid;
  wire [8:0]  in_beat;
  wire        in_line_start;
  wire        in_frame_start;
  wire        seq_end;
  wire        frame_parity;
  wire        err_line_early;
  wire        err_line_gap;
  wire        err_line_long;
  wire        err_line_orphan;
  wire        ev_frame_start;

  pixel_input u_pixel_input (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pix_in_data     (pix_in_data),
    .pix_in_valid    (pix_in_valid),
    .pix_in_line     (pix_in_line),
    .pix_in_frame    (pix_in_frame),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .seq_end         (seq_end),
    .frame_parity    (frame_parity),
    .err_line_early  (err_line_early),
    .err_line_gap    (err_line_gap),
    .err_line_long   (err_line_long),
    .err_line_orphan (err_line_orphan),
    .ev_frame_start  (ev_frame_start)
  );

  // OUTPUT SLOTS
  wire [3:0]  next_slot;
  wire        out_start;
  wire [3:0]  out_base;
  wire [11:0] out_slot_mask;
  wire        out_live;
  wire        out_frame_first;
  wire [5:0]  out_radii;
  wire [5:0]  line_radii;

  line_sequencer u_line_sequencer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .line_radii      (line_radii),
    .seq_end         (seq_end),
    .next_slot       (next_slot),
    .out_start       (out_start),
    .out_base        (out_base),
    .out_slot_mask   (out_slot_mask),
    .out_live        (out_live),
    .out_frame_first (out_frame_first),
    .out_radii       (out_radii)
  );

  // ROW BUFFER
  wire [207:0] window_data;
  wire         window_valid;
  wire         window_first;
  wire         window_pad;
  wire         run_read_enable;
  wire [3:0]   run_read_slot;
  wire [7:0]   run_read_word;
  wire [31:0]  run_read_data;

  row_buffer u_row_buffer (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .next_slot       (next_slot),
    .out_start       (out_start),
    .out_base        (out_base),
    .out_slot_mask   (out_slot_mask),
    .out_live        (out_live),
    .window_data     (window_data),
    .window_valid    (window_valid),
    .window_first    (window_first),
    .window_pad      (window_pad),
    .run_read_enable (run_read_enable),
    .run_read_slot   (run_read_slot),
    .run_read_word   (run_read_word),
    .run_read_data   (run_read_data)
  );

  // PROBE PATH
  wire [363:0] window;
  wire         window_ready;
  wire         window_start;
  wire [15:0]  probe_centre;
  wire [15:0]  probe_width;
  wire [15:0]  probe_spacing;
  wire         probe_valid;
  wire         probe_first;

  probe_window u_probe_window (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .window_data  (window_data),
    .window_valid (window_valid),
    .window_first (window_first),
    .window_pad   (window_pad),
    .window       (window),
    .window_ready (window_ready),
    .window_start (window_start)
  );

  probe_array #(
    .RING_POINTS (RING_POINTS)
  ) u_probe_array (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .window        (window),
    .window_ready  (window_ready),
    .window_start  (window_start),
    .radius_load   (window_first),
    .centre_radii  (out_radii),
    .probe_centre  (probe_centre),
    .probe_width   (probe_width),
    .probe_spacing (probe_spacing),
    .probe_valid   (probe_valid),
    .probe_first   (probe_first)
  );

  flag_output u_flag_output (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .probe_centre       (probe_centre),
    .probe_width        (probe_width),
    .probe_spacing      (probe_spacing),
    .probe_valid        (probe_valid),
    .probe_first        (probe_first),
    .centre_frame_first (out_frame_first),
    .pix_out_data       (pix_out_data),
    .pix_out_width      (pix_out_width),
    .pix_out_spacing    (pix_out_spacing),
    .pix_out_valid      (pix_out_valid),
    .pix_out_line       (pix_out_line),
    .pix_out_frame      (pix_out_frame)
  );

  // CONNECTIVITY PATH
  wire        run_valid;
  wire        run_ready;
  wire [12:0] run_start;
  wire [12:0] run_end;
  wire        run_copper;
  wire        run_row_first;
  wire        run_row_last;
  wire        run_frame_first;
  wire        run_frame_last;
  wire        run_parity;
  wire        run_cut;
  wire        run_lag;
  wire        run_next_valid;
  wire [12:0] run_next_end;
  wire        run_next_ready;
  wire        ev_row_cut;
  wire        ev_track_lag;
  wire [8:0]  run_count;
  wire        run_count_valid;

  run_extractor u_run_extractor (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .in_data         (in_data),
    .in_valid        (in_valid),
    .in_beat         (in_beat),
    .in_line_start   (in_line_start),
    .in_frame_start  (in_frame_start),
    .frame_parity    (frame_parity),
    .seq_end         (seq_end),
    .run_read_enable (run_read_enable),
    .run_read_slot   (run_read_slot),
    .run_read_word   (run_read_word),
    .run_read_data   (run_read_data),
    .run_valid       (run_valid),
    .run_ready       (run_ready),
    .run_start       (run_start),
    .run_end         (run_end),
    .run_copper      (run_copper),
    .run_row_first   (run_row_first),
    .run_row_last    (run_row_last),
    .run_frame_first (run_frame_first),
    .run_frame_last  (run_frame_last),
    .run_parity      (run_parity),
    .run_cut         (run_cut),
    .run_lag         (run_lag),
    .run_next_valid  (run_next_valid),
    .run_next_end    (run_next_end),
    .run_next_ready  (run_next_ready),
    .ev_row_cut      (ev_row_cut),
    .ev_track_lag    (ev_track_lag),
    .run_count       (run_count),
    .run_count_valid (run_count_valid)
  );

  wire        comp_valid;
  wire        comp_copper;
  wire        comp_border;
  wire [15:0] comp_area;
  wire [12:0] comp_xmin;
  wire [12:0] comp_xmax;
  wire [11:0] comp_ymin;
  wire [11:0] comp_ymax;
  wire [3:0]  comp_terminals;
  wire        frame_done;

  connectivity_tracker u_connectivity_tracker (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .run_valid         (run_valid),
    .run_ready         (run_ready),
    .run_start         (run_start),
    .run_end           (run_end),
    .run_copper        (run_copper),
    .run_row_last      (run_row_last),
    .run_row_first     (run_row_first),
    .run_frame_first   (run_frame_first),
    .run_frame_last    (run_frame_last),
    .run_parity        (run_parity),
    .run_cut           (run_cut),
    .run_next_valid    (run_next_valid),
    .run_next_ready    (run_next_ready),
    .run_next_end      (run_next_end),
    .comp_valid        (comp_valid),
    .comp_copper       (comp_copper),
    .comp_border       (comp_border),
    .comp_area         (comp_area),
    .comp_xmin         (comp_xmin),
    .comp_xmax         (comp_xmax),
    .comp_ymin         (comp_ymin),
    .comp_ymax         (comp_ymax),
    .comp_terminals    (comp_terminals),
    .comp_parity       (),
    .frame_done        (frame_done)
  );

  // DEFECT RECORDS
  wire [30:0] closure_settings;
  wire        ev_frame_done;
  wire ev_island;
  wire ev_pinhole;
  wire ev_spur;
  wire ev_defect_dropped;
  wire        lag_taken;
  wire [11:0] lag_first_row;
  wire [11:0] lag_last_row;

  defect_classifier u_defect_classifier (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .settings          (closure_settings),
    .run_taken         (run_valid & run_ready),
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

  // REGISTERS
  register_file u_register_file (
    .s_axi_aclk        (s_axi_aclk),
    .axi_rst_n         (axi_rst_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .irq               (irq),
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .ev_frame_start    (ev_frame_start),
    .frame_done        (frame_done),
    .ev_frame_done     (ev_frame_done),
    .ev_island         (ev_island),
    .ev_pinhole        (ev_pinhole),
    .ev_spur           (ev_spur),
    .ev_defect_dropped (ev_defect_dropped),
    .ev_row_cut        (ev_row_cut),
    .ev_track_lag      (ev_track_lag),
    .err_line_early    (err_line_early),
    .err_line_gap      (err_line_gap),
    .err_line_long     (err_line_long),
    .err_line_orphan   (err_line_orphan),
    .run_count         (run_count),
    .run_count_valid   (run_count_valid),
    .lag_taken         (lag_taken),
    .lag_first_row     (lag_first_row),
    .lag_last_row      (lag_last_row),
    .line_radii        (line_radii),
    .closure_settings  (closure_settings)
  );

endmodule
