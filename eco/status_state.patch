--- a/rtl/amc_sequencer.sv
+++ b/rtl/amc_sequencer.sv
@@ -26,6 +26,7 @@
   // Retune command and tag
   output logic                         retune_load,
   output logic [47:0]                  retune_command,
+  input  logic                         retune_valid,
   input  logic                         retune_accept,
   output logic [7:0]                   best_tag,
   output logic [17:0]                  sof_threshold,
@@ -225,6 +226,14 @@
   logic [4:0]  position_q;
   logic [31:0] report_word;
 
+  logic        valid_q;
+  logic [15:0] settle_length;
+  logic [15:0] settle_left;
+  logic        settle_open;
+  logic        state_command;
+  logic        state_settle;
+  logic        state_sweep;
+
   always_ff @(posedge clk) begin
     reset_local_n <= reset_fanout_n;
   end
@@ -685,10 +694,40 @@
     end
   end
 
+  // Sweep state for status word 0, bits 3:1
+  // Each state register holds, after edge n + 1, the state of port cycle n, so the snapshot,
+  // taken two edges after a header's port cycle, shows the header's cycle like every other
+  // field. valid_q is retune_valid in the present port cycle. A transfer reaches this module
+  // one edge after its cycle and a write two edges after its port cycle, so a write made in
+  // the transfer cycle ends the settle time, as it restarts the sweep without it. The settle
+  // time is the one that the start count takes at the same edge.
+  assign settle_length = (settle < 16'd16) ? 16'd16 : settle;
+
+  always_ff @(posedge clk) begin
+    valid_q <= retune_valid;
+    state_command <= valid_q;
+    // It reads 1 in the last cycle of the settle time
+    settle_left <= retune_accept ? settle_length : settle_left - 16'd1;
+    state_settle <= settle_open && !cfg_write;
+  end
+
+  always_ff @(posedge clk) begin
+    if (!reset_local_n) begin
+      settle_open <= 1'b0;
+      state_sweep <= 1'b0;
+    end else begin
+      settle_open <= retune_accept || (settle_open && settle_left != 16'd1 && !cfg_write);
+      // A sweep runs from the opening of its first dwell until its command is valid, or until
+      // a write cancels it; once its command is decided (pending), a write no longer can.
+      state_sweep <= (state_sweep || (dwell_open && dwell == 3'd0)) && !valid_q && !(cfg_write && !pending);
+    end
+  end
+
   // Snapshot the report at each packet start
   always_ff @(posedge clk) begin
     if (packet_start) begin
-      snap_word0 <= {published_count, retune_count, 1'b0, published_dwell, 3'b000, run};
+      snap_word0 <= {published_count, retune_count, 1'b0, published_dwell, state_sweep, state_settle,
+                     state_command, run};
       snap_symbols <= symbol_count;
       snap_power <= power_mean;
       snap_c40_re <= c40_re;
--- a/rtl/goppingen_amc.sv
+++ b/rtl/goppingen_amc.sv
@@ -214,6 +214,7 @@
     .status_word         (status_word),
     .retune_load         (retune_load),
     .retune_command      (retune_command),
+    .retune_valid        (retune_valid),
     .retune_accept       (retune_accept),
     .best_tag            (best_tag),
     .sof_threshold       (sof_threshold),
--- a/model/amc_model.py
+++ b/model/amc_model.py
@@ -356,6 +356,13 @@
         self.restart_floor = None
         self.even_half = None
         self.transfer = None
+        # sweep state of status word 0: retune_valid of the present cycle, the cycles of the
+        # settle time (first, last) and whether a sweep is in progress
+        self.valid_now = 0
+        self.settle_time = None
+        self.in_sweep = False
+        # settle as written up to the cycle before last, which a transfer takes
+        self.settle_lag = [self.registers.settle, self.registers.settle]
 
     def template_table(self):
         if self.templates is None:
@@ -383,14 +390,19 @@
         return out
 
     def edge(self, n, tvalid, tuser, tdata, ready):
+        self.valid_now = self.retune_valid
+        self.settle_lag = [self.settle_lag[1], self.registers.settle]
+        settle = max(self.settle_lag[0], 16)
+
         # retune transfer
         if self.retune_valid and ready:
             self.retune_valid = 0
             self.pending = False
             self.transfer = n
+            self.settle_time = (n + 1, n + settle)
             self.log.append(("transfer", n))
             if self.registers.run:
-                start = n + 1 + max(self.registers.settle, 16)
+                start = n + 1 + settle
                 if self.restart_floor is not None:
                     start = max(start, self.restart_floor)
                 self.next_start = (start, 0)
@@ -438,6 +450,8 @@
             m = index * self.lanes + lane
             offsets.append(self.candidates[m] & MASK24 if m < CANDIDATES else None)
         self.dwell = Dwell(index, n, exponent, self.registers.score_shift, scaled, offsets)
+        if index == 0:
+            self.in_sweep = True
         self.log.append(("start", n, index))
 
     def complete_dwell(self, n):
@@ -495,6 +509,7 @@
         # retune command
         score, lane, m, template, _, _ = min(self.sweep, key=lambda r: r[:4])
         self.sweep = []
+        self.in_sweep = False
         state.commands += 1
         self.sequence = (self.sequence + 1) % 128
         entry = self.candidates[m]
@@ -510,6 +525,9 @@
         # a publication within three cycles of the write still happens
         issue_coming = False
         dwell = self.dwell
+        if self.settle_time is not None and w + 1 >= self.settle_time[0]:
+            # a write from the transfer cycle on restarts the sweep without the settle time
+            self.settle_time = None
         if self.publish_at is not None and self.publish_at <= w + 3:
             dwell.end_sweep = True
             issue_coming = dwell.index + 1 == self.dwells_per_sweep
@@ -522,6 +540,8 @@
                 dwell.cancelled = True
             else:
                 self.dwell = None
+        if not issue_coming:
+            self.in_sweep = False
         self.next_start = None
         if not self.registers.run:
             self.restart_floor = None
@@ -534,8 +554,10 @@
     # packets
     def report(self, n):
         state = self.previous if self.published.cycle == n else self.published
+        settling = self.settle_time is not None and self.settle_time[0] <= n <= self.settle_time[1]
+        sweep_state = (int(self.in_sweep) << 3) | (int(settling) << 2) | (self.valid_now << 1)
         words = [((state.dwells & 0xFFFF) << 16) | ((state.commands & 0xFF) << 8)
-                 | (state.dwell_index << 4) | self.registers.run]
+                 | (state.dwell_index << 4) | sweep_state | self.registers.run]
         words += state.words
         words.append(((self.long & 0xFF) << 16) | ((self.short & 0xFF) << 8)
                      | (self.malformed & 0xFF))
