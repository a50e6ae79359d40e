--- a/rtl/grader.sv
+++ b/rtl/grader.sv
@@ -3,6 +3,7 @@
 // at seg_start, and each stream then fetches its reference chunks ahead into two buffers, taken
 // in decoding order. Runs are joined across block edges through a carry that D passes from block
 // 0 up to block 6, and T's block 7 is joined to it when the verdict is formed at seg_done.
+// From release 1.1 each lane also keeps the lowest index among its segment's errors.
 module grader #(
   parameter int LANES = 4,
   parameter int CHUNK_BITS = 32
@@ -32,6 +33,7 @@
   input  logic [63:0]          fetch_data,
   output logic [LANES-1:0]     verdict_valid,
   output logic [43*LANES-1:0]  verdict_data,
+  output logic [10*LANES-1:0]  verdict_first,
   input  logic [LANES-1:0]     verdict_taken
 );
 
@@ -430,6 +432,63 @@
     end
   end
 
+  // First error (from release 1.1): the lowest bit index whose decision differs from the
+  // reference. The streams grade in decoding order, so the index is a minimum, not the first
+  // error graded. D grades blocks 0 to 6 and T block 7, so an error of D lies below one of T
+  // in the same cycle, and T's index needs only its low seven bits. The lane's candidate is
+  // registered ahead of the comparison with the minimum so far. Its last update lands a cycle
+  // after the counts' last one, when the verdict is formed, as the longest run's does.
+  logic [9:0]       first_pos_d [LANES];
+  logic [6:0]       first_pos_t [LANES];
+  logic [LANES-1:0] first_hit;
+  logic [9:0]       first_candidate [LANES];
+  logic [9:0]       first_error [LANES];
+  logic [LANES-1:0] first_found;
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      first_pos_d[lane] <= in_pos[2*lane];
+      first_pos_t[lane] <= in_pos[2*lane+1][6:0];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_hit <= '0;
+    end else begin
+      for (int lane = 0; lane < LANES; lane++) begin
+        first_hit[lane] <= (compare_valid[2*lane] & compare_error[2*lane])
+                         | (compare_valid[2*lane+1] & compare_error[2*lane+1]);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      first_candidate[lane] <= (compare_valid[2*lane] & compare_error[2*lane])
+                             ? first_pos_d[lane] : {3'b111, first_pos_t[lane]};
+    end
+  end
+
+  // cleared where the counts are, and held with them until the verdict is taken
+  always_ff @(posedge clk) begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      if (begin_segment[lane]) begin
+        first_found[lane] <= 1'b0;
+        first_error[lane] <= '0;
+      end else if (first_hit[lane] & (~first_found[lane] | (first_candidate[lane] < first_error[lane]))) begin
+        first_found[lane] <= 1'b1;
+        first_error[lane] <= first_candidate[lane];
+      end
+    end
+  end
+
+  always_comb begin
+    for (int lane = 0; lane < LANES; lane++) begin
+      verdict_first[10*lane +: 10] = first_error[lane];
+    end
+  end
+
   // verdicts
   always_comb begin
     for (int lane = 0; lane < LANES; lane++) begin
--- a/rtl/grading_unit.sv
+++ b/rtl/grading_unit.sv
@@ -45,6 +45,7 @@
   logic [63:0]         fetch_data;
   logic [LANES-1:0]    verdict_valid;
   logic [43*LANES-1:0] verdict_data;
+  logic [10*LANES-1:0] verdict_first;
   logic [LANES-1:0]    verdict_taken;
 
   ref_buffer #(
@@ -104,6 +105,7 @@
     .fetch_data      (fetch_data),
     .verdict_valid   (verdict_valid),
     .verdict_data    (verdict_data),
+    .verdict_first   (verdict_first),
     .verdict_taken   (verdict_taken)
   );
 
@@ -114,6 +116,7 @@
     .rst_n         (rst_n),
     .verdict_valid (verdict_valid),
     .verdict_data  (verdict_data),
+    .verdict_first (verdict_first),
     .verdict_taken (verdict_taken),
     .reserve       (reserve),
     .can_reserve   (can_reserve),
--- a/rtl/verdict_queue.sv
+++ b/rtl/verdict_queue.sv
@@ -1,6 +1,7 @@
 // Verdict queue: 2*LANES verdicts in flight, counted from the reservation when a segment opens
 // to the cycle the verdict leaves the port. Lanes hold a formed verdict until it is taken, and
 // they are taken one per cycle in the order they were formed, the lower lane first on a tie.
+// From release 1.1 the verdict carries the first error's index in bits 52:43.
 module verdict_queue #(
   parameter int LANES = 4
 ) (
@@ -8,6 +9,7 @@
   input  logic                rst_n,
   input  logic [LANES-1:0]    verdict_valid,
   input  logic [43*LANES-1:0] verdict_data,
+  input  logic [10*LANES-1:0] verdict_first,
   output logic [LANES-1:0]    verdict_taken,
   input  logic                reserve,
   output logic                can_reserve,
@@ -145,7 +147,42 @@
     end
   end
 
-  assign vrd_data = {21'd0, out_data};
+  // First-error field (from release 1.1), kept apart from the entries above. Its entries are
+  // written at the tail on every push, a bypassed verdict's too, so that their write enables
+  // do not wait for vrd_ready. A bypass leaves the tail where it is, and the next stored
+  // verdict writes that entry again before the head can reach it.
+  logic [9:0] push_first;
+  logic [9:0] first_entry [DEPTH];
+  logic [9:0] head_first;
+  logic [9:0] out_first;
+
+  always_comb begin
+    push_first = verdict_first[9:0];
+    for (int lane = LANES - 1; lane >= 0; lane--) begin
+      if (eligible[lane]) begin
+        push_first = verdict_first[10*lane +: 10];
+      end
+    end
+    head_first = first_entry[0];
+    for (int index = 1; index < DEPTH; index++) begin
+      if (head == POINTER_BITS'(index)) begin
+        head_first = first_entry[index];
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (push) begin
+      first_entry[tail] <= push_first;
+    end
+    if (from_store) begin
+      out_first <= head_first;
+    end else if (bypass) begin
+      out_first <= push_first;
+    end
+  end
+
+  assign vrd_data = {11'd0, out_first, out_data};
 
   // reservations
   logic [COUNT_BITS-1:0] reserved;
