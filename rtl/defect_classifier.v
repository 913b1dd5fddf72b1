// Classifies closed components and queues their defect records.
module defect_classifier (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // Settings of the oldest frame in flight, whose components are closing
  input  wire [30:0] settings,

  // Runs as the tracker takes them
  input  wire        run_taken,
  input  wire        run_row_first,
  input  wire        run_frame_first,
  input  wire        run_lag,          // last run of a row cut for tracker lag

  // Closures
  input  wire        comp_valid,
  input  wire        comp_copper,
  input  wire        comp_border,
  input  wire [15:0] comp_area,
  input  wire [12:0] comp_xmin,
  input  wire [12:0] comp_xmax,
  input  wire [11:0] comp_ymin,
  input  wire [11:0] comp_ymax,
  input  wire [3:0]  comp_terminals,
  input  wire        frame_done,

  // Lag cut of the latest cut frame, read by the register file
  output wire        lag_taken,
  output reg  [11:0] lag_first_row,    // first cut row of the frame
  output reg  [11:0] lag_last_row,     // last cut row of the frame

  // Defect records
  output reg  [63:0] defect_data,
  output reg         defect_valid,
  input  wire        defect_ready,

  // Events
  output wire        ev_island,
  output wire        ev_pinhole,
  output wire        ev_spur,
  output reg         ev_defect_dropped,
  output reg         ev_frame_done
);

  localparam [1:0] TYPE_ISLAND  = 2'd1;
  localparam [1:0] TYPE_PINHOLE = 2'd2;
  localparam [1:0] TYPE_SPUR    = 2'd3;

  localparam STORED_ENTRIES = 15;

  // LAG DROPS
  // Rows are numbered as the tracker takes them. Once the tracker has taken
  // the last run of a row cut for lag, the closures of that frame that start
  // no lower than the row below the last cut and end no higher than the row
  // above the first cut are dropped until the frame is done. The compares
  // carry a 13th bit, so a cut in row 0 or 4095 does not wrap.
  reg  [11:0] tracker_row;
  reg         lag_cut;

  wire [11:0] next_row = run_frame_first ? 12'd0 : ((tracker_row == 12'd4095) ? tracker_row : tracker_row + 12'd1);
  wire [11:0] taken_row = run_row_first ? next_row : tracker_row;

  assign lag_taken = run_taken & run_lag;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracker_row <= 12'd0;
      lag_cut <= 1'b0;
    end else begin
      if (run_taken && run_row_first) begin
        tracker_row <= next_row;
      end
      if (frame_done) begin
        lag_cut <= 1'b0;
      end
      if (lag_taken) begin
        lag_cut <= 1'b1;
      end
    end
  end

  // The cut rows are read from the AXI domain as LAG_ROWS, so they take the core
  // reset synchronously and change only on a clk edge. Their gates therefore
  // open during reset as well.
  wire lag_first_clk;
  wire lag_last_clk;

  clock_gate u_lag_first_gate (
    .clk         (clk),
    .enable      (!rst_n || (lag_taken && (!lag_cut || frame_done))),
    .test_enable (scan_en),
    .gated_clk   (lag_first_clk)
  );

  clock_gate u_lag_last_gate (
    .clk         (clk),
    .enable      (!rst_n || lag_taken),
    .test_enable (scan_en),
    .gated_clk   (lag_last_clk)
  );

  always @(posedge lag_first_clk) begin
    if (!rst_n) begin
      lag_first_row <= 12'd0;
    end else begin
      lag_first_row <= taken_row;
    end
  end

  always @(posedge lag_last_clk) begin
    if (!rst_n) begin
      lag_last_row <= 12'd0;
    end else begin
      lag_last_row <= taken_row;
    end
  end

  wire lag_drop = lag_cut & ({1'b0, comp_ymax} + 13'd1 >= {1'b0, lag_first_row})
                          & ({1'b0, comp_ymin} <= {1'b0, lag_last_row} + 13'd1);

  // CLASSIFICATION

  wire [11:0] island_area    = settings[11:0];
  wire [11:0] pinhole_area   = settings[23:12];
  wire [3:0]  spur_terminals = settings[27:24];
  wire        island_enable  = settings[28];
  wire        pinhole_enable = settings[29];
  wire        spur_enable    = settings[30];

  wire island = comp_copper & ~comp_border & (comp_area <= {4'd0, island_area}) & island_enable;
  wire spur = comp_copper & ~island & (comp_terminals >= spur_terminals) & spur_enable;
  wire pinhole = ~comp_copper & ~comp_border & (comp_area <= {4'd0, pinhole_area}) & pinhole_enable;

  wire [1:0] defect_type = island ? TYPE_ISLAND : (spur ? TYPE_SPUR : TYPE_PINHOLE);

  wire [11:0] area_saturated = (comp_area > 16'd4095) ? 12'd4095 : comp_area[11:0];

  wire [63:0] record = {defect_type, comp_ymin, comp_ymax, comp_xmin, comp_xmax, area_saturated};

  // Record register
  reg        found_valid;
  reg [63:0] found_record;

  wire found_clock;

  clock_gate u_found_gate (
    .clk         (clk),
    .enable      (comp_valid),
    .test_enable (scan_en),
    .gated_clk   (found_clock)
  );

  always @(posedge found_clock) begin
    found_record <= record;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
    end else begin
      found_valid <= comp_valid & ~lag_drop & (island | spur | pinhole);
    end
  end

  assign ev_island  = found_valid & (found_record[63:62] == TYPE_ISLAND);
  assign ev_pinhole = found_valid & (found_record[63:62] == TYPE_PINHOLE);
  assign ev_spur    = found_valid & (found_record[63:62] == TYPE_SPUR);

  // DEFECT FIFO
  // The output register holds the oldest record and the store holds up to 15 more,
  // which makes 16 records. The store fills only while the output register is full.

  // One-hot pointers keep the read mux and the entry enables free of decoders
  reg [STORED_ENTRIES - 1:0] read_select;
  reg [STORED_ENTRIES - 1:0] write_select;
  reg [3:0]                  stored_count;

  wire store_empty = stored_count == 4'd0;
  wire full = defect_valid & (stored_count == STORED_ENTRIES);
  wire accept = found_valid & ~full;
  wire output_free = ~defect_valid | defect_ready;
  wire load_from_store = output_free & ~store_empty;
  wire load_direct = output_free & store_empty & accept;
  wire store_write = accept & ~load_direct;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select  <= {{(STORED_ENTRIES - 1){1'b0}}, 1'b1};
      write_select <= {{(STORED_ENTRIES - 1){1'b0}}, 1'b1};
      stored_count <= 4'd0;
    end else begin
      if (load_from_store) begin
        read_select <= {read_select[STORED_ENTRIES - 2:0], read_select[STORED_ENTRIES - 1]};
      end

      if (store_write) begin
        write_select <= {write_select[STORED_ENTRIES - 2:0], write_select[STORED_ENTRIES - 1]};
      end

      if (store_write && !load_from_store) begin
        stored_count <= stored_count + 4'd1;
      end else if (load_from_store && !store_write) begin
        stored_count <= stored_count - 4'd1;
      end
    end
  end

  // Store entries
  wire [64 * STORED_ENTRIES - 1:0] stored_records;

  genvar entry;
  generate
    for (entry = 0; entry < STORED_ENTRIES; entry = entry + 1) begin : store
      reg [63:0] data;

      wire entry_clock;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (store_write & write_select[entry]),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        data <= found_record;
      end

      assign stored_records[64 * entry +: 64] = data;
    end
  endgenerate

  // Oldest stored record
  wire [64 * (STORED_ENTRIES + 1) - 1:0] head_terms;

  assign head_terms[63:0] = 64'd0;

  generate
    for (entry = 0; entry < STORED_ENTRIES; entry = entry + 1) begin : head
      assign head_terms[64 * (entry + 1) +: 64] = head_terms[64 * entry +: 64] | (stored_records[64 * entry +: 64] & {64{read_select[entry]}});
    end
  endgenerate

  wire [63:0] store_head = head_terms[64 * STORED_ENTRIES +: 64];

  // Output register
  wire output_clock;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_from_store | load_direct),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      defect_data <= 64'd0;
    end else if (!store_empty) begin
      defect_data <= store_head;
    end else begin
      defect_data <= found_record;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      defect_valid <= 1'b0;
    end else if (output_free) begin
      defect_valid <= load_from_store | load_direct;
    end
  end

  // EVENTS

  reg frame_done_delayed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_defect_dropped  <= 1'b0;
      frame_done_delayed <= 1'b0;
      ev_frame_done      <= 1'b0;
    end else begin
      ev_defect_dropped  <= found_valid & full;
      frame_done_delayed <= frame_done;
      ev_frame_done      <= frame_done_delayed;
    end
  end

endmodule
