// Newest value of a parent-table word among the pending and recent writes.
module tracker_forward (
  input  wire [8:0]   address,
  input  wire [15:0]  memory_word,
  input  wire [1:0]   active_valid,
  input  wire [17:0]  active_label,
  input  wire [31:0]  active_word,
  input  wire [2:0]   pending_valid,
  input  wire [26:0]  pending_address,
  input  wire [47:0]  pending_data,
  input  wire [3:0]   queue_count,
  input  wire [71:0]  queue_address,
  input  wire [127:0] queue_data,
  input  wire         recent1_valid,
  input  wire [8:0]   recent1_address,
  input  wire [15:0]  recent1_data,
  input  wire         recent2_valid,
  input  wire [8:0]   recent2_address,
  input  wire [15:0]  recent2_data,
  output reg  [15:0]  word
);

  integer k;

  // QUEUE HITS, NEWEST WINS
  // The select is one-hot, so the data is an AND-OR tree and not a chain
  // of priority multiplexers.
  reg [7:0]  queue_hit;
  reg [7:0]  newer_hit;
  reg [7:0]  queue_select;
  reg [15:0] queue_word;

  always @(*) begin
    for (k = 0; k < 8; k = k + 1) begin
      queue_hit[k] = (k < queue_count) && (queue_address[9 * k +: 9] == address);
    end
    newer_hit[7] = 1'b0;
    for (k = 6; k >= 0; k = k - 1) begin
      newer_hit[k] = newer_hit[k + 1] || queue_hit[k + 1];
    end
    queue_select = queue_hit & ~newer_hit;
    queue_word = 16'd0;
    for (k = 0; k < 8; k = k + 1) begin
      queue_word = queue_word | ({16{queue_select[k]}} & queue_data[16 * k +: 16]);
    end
  end

  // DECIDED WRITES
  // The writes decided in the last cycle never share an address.
  reg [2:0]  pending_hit;
  reg [15:0] pending_word;

  always @(*) begin
    pending_word = 16'd0;
    for (k = 0; k < 3; k = k + 1) begin
      pending_hit[k] = pending_valid[k] && (pending_address[9 * k +: 9] == address);
      pending_word = pending_word | ({16{pending_hit[k]}} & pending_data[16 * k +: 16]);
    end
  end

  // SOURCE ORDER
  wire active0_hit = active_valid[0] && (active_label[8:0] == address);
  wire active1_hit = active_valid[1] && (active_label[17:9] == address);
  wire recent1_hit = recent1_valid && (recent1_address == address);
  wire recent2_hit = recent2_valid && (recent2_address == address);
  wire queue_any = |queue_hit;

  always @(*) begin
    if (active0_hit) begin
      word = active_word[15:0];
    end else if (active1_hit) begin
      word = active_word[31:16];
    end else if (|pending_hit) begin
      word = pending_word;
    end else if (queue_any) begin
      word = queue_word;
    end else if (recent1_hit) begin
      word = recent1_data;
    end else if (recent2_hit) begin
      word = recent2_data;
    end else begin
      word = memory_word;
    end
  end

endmodule
