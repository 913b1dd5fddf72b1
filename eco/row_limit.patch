diff --git a/rtl/connectivity_tracker.v b/rtl/connectivity_tracker.v
index 6453286..e2aef71 100644
--- a/rtl/connectivity_tracker.v
+++ b/rtl/connectivity_tracker.v
@@ -47,6 +47,8 @@ module connectivity_tracker (
   reg        frame_open;
   reg        frame_last_row;
   reg [11:0] row_number;
+  reg        row_at_limit;      // row number reads 4095, a cycle late
+  reg        row_past_limit;    // row number held at 4095 since the last row
   reg [4:0]  epoch;
   reg        closing;
   reg        parity;
@@ -137,6 +139,8 @@ module connectivity_tracker (
       frame_open <= 1'b0;
       frame_last_row <= 1'b0;
       row_number <= 12'd0;
+      row_at_limit <= 1'b0;
+      row_past_limit <= 1'b0;
       epoch <= 5'd0;
       closing <= 1'b0;
       parity <= 1'b0;
@@ -157,6 +161,12 @@ module connectivity_tracker (
     end else begin
       row_start <= 1'b0;
       settle <= row_start;
+
+      // The compare with 4095 ends the incrementer's carry chain, so it is
+      // taken a cycle ahead. The row number never changes in the cycle
+      // before a row starts.
+      row_at_limit <= (row_number == 12'd4095);
+
       frame_done <= 1'b0;
       run_count_valid <= 1'b0;
       case (state)
@@ -186,6 +196,7 @@ module connectivity_tracker (
             row_has_current <= 1'b1;
             closing <= 1'b0;
             row_number <= next_row;
+            row_past_limit <= !first_of_frame && row_at_limit;
             parity <= run_parity;
             frame_last_row <= run_frame_last;
             frame_open <= 1'b1;
@@ -329,6 +340,7 @@ module connectivity_tracker (
     .rst_n               (rst_n),
     .scan_en             (scan_en),
     .row_number          (row_number),
+    .row_past_limit      (row_past_limit),
     .epoch               (epoch),
     .epoch_ready         (epoch_ready),
     .closing             (closing),
diff --git a/rtl/tracker_resolver.v b/rtl/tracker_resolver.v
index e7dec09..8c12ec3 100644
--- a/rtl/tracker_resolver.v
+++ b/rtl/tracker_resolver.v
@@ -5,6 +5,7 @@ module tracker_resolver (
   input  wire        scan_en,
 
   input  wire [11:0] row_number,
+  input  wire        row_past_limit,
   input  wire [4:0]  epoch,
   output wire        epoch_ready,
   input  wire        closing,
@@ -456,7 +457,9 @@ module tracker_resolver (
     request_retire = 81'd0;
     found_count = stage2_word[8:0];
     found_terms = stage2_word[13:10];
-    close_row = closing ? row_number : row_number - 12'd1;
+    // A closure ends in the row before this one, unless the count has
+    // saturated, when its last row is 4095 as well.
+    close_row = (closing || row_past_limit) ? row_number : row_number - 12'd1;
 
     own_length = stage2_run_end - stage2_run_start + 13'd1;
     own_delta = {2'b00, own_length, stage2_run_start, stage2_run_end};
diff --git a/tests/unit/tracker_ref.py b/tests/unit/tracker_ref.py
index bc9b21b..f96d84d 100644
--- a/tests/unit/tracker_ref.py
+++ b/tests/unit/tracker_ref.py
@@ -7,6 +7,7 @@ import random
 WIDTH = 8192
 RUN_LIMIT = 280
 AREA_LIMIT = 65535
+ROW_LIMIT = 4095
 TERMINAL_LIMIT = 15
 
 
@@ -65,6 +66,8 @@ def components(rows):
     for y, runs in enumerate(rows):
         for j, run in enumerate(runs):
             groups.setdefault(find((y, j)), []).append((y, j, run))
+    # Rows past ROW_LIMIT saturate in the record, while the deadline and the
+    # frame-end flags keep the true last row.
     records = []
     for members in groups.values():
         area = sum(run[1] - run[0] + 1 for _, _, run in members)
@@ -81,8 +84,9 @@ def components(rows):
             "area": min(area, AREA_LIMIT),
             "xmin": xmin,
             "xmax": xmax,
-            "ymin": ymin,
-            "ymax": ymax,
+            "ymin": min(ymin, ROW_LIMIT),
+            "ymax": min(ymax, ROW_LIMIT),
+            "last_row": ymax,
             "terminals": min(starts + ends, TERMINAL_LIMIT),
             "at_end": ymax == last,
         })
@@ -419,6 +423,31 @@ def held_islands(rows=8, islands=139):
     return ["islands with ST held"] * len(image), image, holds
 
 
+def past_row_limit(rows=4100):
+    """Components that end in row 4,094 and in the rows past the saturation.
+
+    Two-pixel islands end in rows 4,094 to 4,097, two pinholes in one copper
+    block end in rows 4,095 and 4,096, and a trace runs from row 4,090 to row
+    4,096. Each closes in the row after its last row, as does the block,
+    which ends in row 4,098, the row above the frame's last.
+    """
+    width = 40
+    image = [[False] * width for _ in range(rows)]
+
+    def fill(columns, first, last, copper=True):
+        for y in range(first, last + 1):
+            for column in columns:
+                image[y][column] = copper
+
+    for index, column in enumerate((2, 4, 6, 8)):
+        fill([column], 4093 + index, 4094 + index)
+    fill(range(12, 19), 4093, 4098)
+    fill([14], 4094, 4095, copper=False)
+    fill([16], 4095, 4096, copper=False)
+    fill([22], 4090, 4096)
+    return ["rows past 4,095"] * len(image), image
+
+
 def relabel_flush(groups=20):
     """A merge that relabels the held copper word, then a flush of its winner.
 
@@ -784,6 +813,7 @@ def frames_of(set_name, generator, part=None, stretch_rows=STRETCH_ROWS):
             add(*named(blobs(rows, width, density, generator), "random frames"), gap=gap, timed=False)
         cases, image, holds = held_islands()
         add(cases, image, timed=False, holds=holds)
+        add(*past_row_limit(), timed=False)
     elif set_name == "long":
         for name in [part] if part else LONG_PARTS:
             if name == "zigzag":
@@ -836,7 +866,7 @@ def write_vectors(folder, frames, generator):
                                       | (int(last) << 28) | (int(stretch_start and y == 0) << 29)
                                       | (int(holds[y]) << 30)))
         for record in components(rows):
-            deadline = global_row + record["ymax"] + 1
+            deadline = global_row + record["last_row"] + 1
             word = (record["xmax"] | (record["xmin"] << 13) | (record["area"] << 26)
                     | (record["ymax"] << 42) | (record["ymin"] << 54) | (record["terminals"] << 66)
                     | (int(record["copper"]) << 70) | (int(record["border"]) << 71) | (parity << 72)
