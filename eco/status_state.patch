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
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -1284,6 +1284,325 @@
     return finish(stim)
 
 
+# sweep state bits 3:1 of status word 0
+IN_SWEEP, SETTLING, PENDING = 4, 2, 1
+
+
+class Handshake(Stimulus):
+    """A loop controller that takes a command only in chosen cycles."""
+
+    def __init__(self, *args, **kwargs):
+        super().__init__(*args, **kwargs)
+        self.ready_cycles = set()
+
+    def tick(self, rst_n=1, tvalid=0, tuser=0, tdata=0, ready=None):
+        if ready is None:
+            ready = int(self.cycle in self.ready_cycles)
+        return super().tick(rst_n, tvalid, tuser, tdata, ready)
+
+
+def state(lanes):
+    stim = Handshake("state", lanes, seed=131, modulation="qpsk", carrier=2 * 4096 + 900, noise=0.06)
+    setup(stim, exponent=8, shift=0, offsets=grid(4096), table=k8_templates(), settle=5, sof=24000)
+    dwells = stim.model.dwells_per_sweep
+    probes = []
+
+    def free(cycle):
+        # a header needs a cycle without a configuration word before it
+        if stim.cycle > cycle:
+            raise RuntimeError("state: cycle %d is already past at cycle %d" % (cycle, stim.cycle))
+        stim.until(cycle)
+        _, valid, user, _, _ = stim.inputs[-1]
+        if valid and user:
+            raise RuntimeError("state: a packet runs into cycle %d" % cycle)
+
+    def probe(cycle, bits, label):
+        # one-word status read, header in the given cycle
+        free(cycle)
+        probes.append((cycle, bits, label))
+        stim.status(1)
+        stim.data(1)
+
+    def write(cycle, opcode, index, word):
+        # one payload word, written in the given cycle
+        free(cycle - 1)
+        stim.send(opcode, index, [word])
+        stim.data(1)
+
+    def poke(cycle):
+        # Rewrite a threshold with its own value: a configuration write that cancels and
+        # restarts, and changes nothing else.
+        write(cycle, 3, 14, RING_THRESHOLDS[14])
+
+    def settle_write(cycle, value):
+        write(cycle, 1, 1, value)
+
+    def run_write(cycle, run):
+        write(cycle, 1, 0, run | (8 << 4))
+
+    def transfer_at(cycle):
+        stim.ready_cycles.add(cycle)
+        return cycle
+
+    def start_at(cycle):
+        # check the start that the last write or transfer set
+        if stim.model.next_start != (cycle, 0):
+            raise RuntimeError("state: start %s, expected %d" % (stim.model.next_start, cycle))
+        return cycle
+
+    def publication(index):
+        # count the dwell's symbols, after which its publication cycle is known
+        stop = stim.cycle + 8000
+        while stim.cycle < stop:
+            dwell = stim.model.dwell
+            if stim.model.publish_at is not None and dwell is not None and dwell.index == index:
+                return stim.model.publish_at
+            stim.data(1)
+        raise RuntimeError("state: dwell %d is not published" % index)
+
+    def early(shift):
+        # bit 3 holds over the publications inside the sweep
+        for d in range(dwells - 1):
+            probe(publication(d) + shift, IN_SWEEP, "publication of dwell %d" % d)
+        return publication(dwells - 1)
+
+    def clean(odd, settle, hold=6):
+        # one sweep and its transfer without writes, probes shifted by one cycle when odd;
+        # returns the next start
+        last = early(int(odd))
+        c = transfer_at(last + hold)
+        if odd:
+            probe(last, PENDING, "issue")
+            probe(c + 1, SETTLING, "first settle cycle")
+            start_at(c + 1 + settle)
+            probe(c + settle + 1, IN_SWEEP, "start after the settle time")
+        else:
+            probe(last - 1, IN_SWEEP, "cycle before the issue")
+            probe(last + 1, PENDING, "cycle after the issue")
+            probe(c, PENDING, "transfer")
+            start_at(c + 1 + settle)
+            probe(c + settle, SETTLING, "last settle cycle")
+        return c + 1 + settle
+
+    # first sweep after the register write, settle 5 acting as 16
+    probe(stim.model.next_start[0] - 1, 0, "wait before the first start")
+    clean(False, 16)
+    s = clean(True, 16)
+
+    # cancel in the middle of dwell 0, then move the start with a settle write
+    w = s + 100
+    probe(w - 3, IN_SWEEP, "cycle before a cancel")
+    poke(w)
+    probe(w + 2, 0, "after a cancel")
+    settle_write(w + 10, 16)
+    s = start_at(w + 10 + 1024)
+    probe(s - 1, 0, "cycle before a moved start")
+
+    # settle 16
+    clean(False, 16)
+    clean(True, 16)
+
+    # write three cycles before the publication of dwell 0: published, but the sweep ends
+    if dwells > 1:
+        p = publication(0)
+        w = p - 3
+        probe(w - 4, IN_SWEEP, "before a write three cycles ahead of dwell 0")
+        poke(w)
+        s = start_at(w + 1024)
+        probe(p - 1, 0, "after a write three cycles ahead of dwell 0")
+        probe(p + 1, 0, "after the publication of a cancelled sweep")
+        probe(s, IN_SWEEP, "start after a cancel")
+
+    # write four cycles before the publication of dwell 0
+    if dwells > 1:
+        p = publication(0)
+        w = p - 4
+        probe(w - 3, IN_SWEEP, "before a write four cycles ahead of dwell 0")
+        poke(w)
+        probe(p - 2, 0, "after a write four cycles ahead of dwell 0")
+        probe(p, 0, "publication stopped")
+        s = start_at(w + 1024)
+        probe(s - 1, 0, "cycle before a start after a cancel")
+
+    # write four cycles before the last publication: no command, then settle 17
+    p = early(0)
+    w = p - 4
+    probe(w - 3, IN_SWEEP, "before a write four cycles ahead of the issue")
+    poke(w)
+    probe(p - 2, 0, "after a write four cycles ahead of the issue")
+    probe(p, 0, "issue stopped")
+    probe(p + 2, 0, "no command pending")
+    settle_write(p + 10, 17)
+    s = start_at(p + 10 + 1024)
+    probe(s, IN_SWEEP, "moved start")
+
+    # settle 17
+    clean(False, 17)
+    clean(True, 17)
+
+    # the controller takes the command in the issue cycle
+    p = early(1)
+    transfer_at(p)
+    probe(p - 2, IN_SWEEP, "sweep before the issue")
+    probe(p, PENDING, "issue and transfer")
+    probe(p + 2, SETTLING, "settle after a transfer in the issue cycle")
+    s = start_at(p + 1 + 17)
+    probe(p + 17, SETTLING, "last settle cycle")
+    probe(s + 1, IN_SWEEP, "after the start")
+
+    # write three cycles before the last publication: the command is still issued
+    p = early(0)
+    w = p - 3
+    probe(w - 3, IN_SWEEP, "before a write three cycles ahead of the issue")
+    poke(w)
+    probe(p - 1, IN_SWEEP, "sweep state kept up to the issue")
+    probe(p + 1, PENDING, "command issued after a late write")
+    c = transfer_at(p + 6)
+    probe(c, PENDING, "transfer")
+    s = start_at(w + 1024)
+    probe(c + 18, 0, "gap after the settle time")
+    probe(s - 1, 0, "cycle before a moved start")
+
+    # write two cycles before the last publication
+    p = early(1)
+    w = p - 2
+    probe(w - 3, IN_SWEEP, "before a write two cycles ahead of the issue")
+    poke(w)
+    probe(p, PENDING, "issue after a late write")
+    c = transfer_at(p + 6)
+    probe(c + 1, SETTLING, "first settle cycle")
+    s = start_at(w + 1024)
+    probe(c + 17, SETTLING, "last settle cycle")
+    probe(s, IN_SWEEP, "moved start")
+
+    # write one cycle before the last publication, then again while the command is pending
+    p = early(0)
+    w = p - 1
+    probe(w - 3, IN_SWEEP, "before a write one cycle ahead of the issue")
+    poke(w)
+    probe(p + 1, PENDING, "command issued after a late write")
+    w = p + 100
+    probe(w - 3, PENDING, "before a write while pending")
+    poke(w)
+    probe(w + 2, PENDING, "after a write while pending")
+    c = transfer_at(p + 300)
+    probe(c, PENDING, "transfer")
+    s = start_at(w + 1024)
+    probe(c + 18, 0, "gap after the settle time")
+    probe(s - 2, 0, "gap before a moved start")
+    probe(s, IN_SWEEP, "moved start")
+
+    # settle written two cycles before the transfer counts
+    p = early(1)
+    c = transfer_at(p + 30)
+    w = c - 2
+    probe(w - 3, PENDING, "before a settle write")
+    settle_write(w, 40)
+    probe(c, PENDING, "transfer")
+    start_at(w + 1024)
+    probe(c + 40, SETTLING, "last cycle of the new settle time")
+    probe(c + 42, 0, "after the new settle time")
+
+    # settle written one cycle before the transfer counts at the next one only
+    p = early(0)
+    c = transfer_at(p + 30)
+    w = c - 1
+    probe(w - 3, PENDING, "before a settle write")
+    settle_write(w, 24)
+    probe(c + 1, SETTLING, "settle time kept after a write before the transfer")
+    start_at(w + 1024)
+    probe(c + 39, SETTLING, "settle time of the old value")
+    probe(c + 41, 0, "after the old settle time")
+    clean(True, 24)
+
+    # write in the transfer cycle ends the settle time
+    p = early(0)
+    c = transfer_at(p + 20)
+    probe(c - 3, PENDING, "before a write in the transfer cycle")
+    poke(c)
+    s = start_at(c + 1024)
+    probe(c + 2, 0, "settle time ended by a write")
+    probe(c + 24, 0, "settle time ended by a write")
+    probe(s - 2, 0, "gap before a moved start")
+    probe(s, IN_SWEEP, "start without the settle time")
+
+    # run = 0 written while the command is pending: the settle time still runs
+    p = early(1)
+    w = p + 10
+    run_write(w, 0)
+    probe(w + 2, PENDING, "after run = 0")
+    c = transfer_at(p + 40)
+    probe(c, PENDING, "transfer")
+    probe(c + 2, SETTLING, "settle time with run = 0")
+    probe(c + 24, SETTLING, "last settle cycle with run = 0")
+    probe(c + 26, 0, "after the settle time with run = 0")
+    if stim.model.next_start is not None:
+        raise RuntimeError("state: a start is set with run = 0")
+    probe(w + 1030, 0, "no sweep with run = 0")
+
+    # run again, with a long settle time
+    w = w + 1100
+    run_write(w, 1)
+    probe(w + 2, 0, "wait after run = 1")
+    settle_write(w + 10, 2100)
+    s = start_at(w + 10 + 1024)
+    probe(s - 1, 0, "cycle before a moved start")
+
+    # write in the middle of a long settle time: the sweep starts before it would have ended
+    p = early(0)
+    c = transfer_at(p + 6)
+    probe(c + 1, SETTLING, "first cycle of a long settle time")
+    probe(c + 1030, SETTLING, "long settle time past 1024 cycles")
+    w = c + 1050
+    probe(w - 3, SETTLING, "before a write in the settle time")
+    poke(w)
+    s = start_at(w + 1024)
+    probe(w + 2, 0, "settle time ended by a write")
+    probe(s, IN_SWEEP, "start inside the old settle time")
+    probe(c + 2100, IN_SWEEP, "last cycle of the old settle time")
+    probe(c + 2102, IN_SWEEP, "after the old settle time")
+
+    # reset while a command is pending
+    p = early(1)
+    probe(p + 10, PENDING, "pending before a reset")
+    stim.until(p + 30)
+    stim.reset(2, "data")
+    stim.data(3)
+    probe(stim.cycle, 0, "first beat after a reset with a command pending")
+    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=40)
+
+    # reset while the settle time runs
+    p = early(0)
+    c = transfer_at(p + 6)
+    probe(c + 1, SETTLING, "settle before a reset")
+    stim.until(c + 12)
+    stim.reset(2, "data")
+    stim.data(3)
+    probe(stim.cycle, 0, "first beat after a reset in the settle time")
+    program(stim, offsets=grid(4096), thresholds=RING_THRESHOLDS, settle=20)
+
+    # reset during a sweep
+    s = stim.model.next_start[0]
+    probe(s, IN_SWEEP, "start before a reset")
+    probe(s + 50, IN_SWEEP, "sweep before a reset")
+    stim.until(s + 100)
+    stim.reset(2, "data")
+    stim.data(3)
+    probe(stim.cycle, 0, "first beat after a reset in a sweep")
+    finish(stim)
+
+    # every probe reads what the interface document gives
+    for cycle, bits, label in probes:
+        valid, word, user = stim.outputs[cycle + LATENCY][:3]
+        got = (word >> 1) & 7
+        if not (valid and user & 1) or got != bits:
+            raise RuntimeError("state: %s, header in cycle %d reads %s, expected %s"
+                               % (label, cycle, format(got, "03b"), format(bits, "03b")))
+    print("%-10s %d probes of the sweep state agree with the interface document"
+          % (stim.name, len(probes)), flush=True)
+    return stim
+
+
 def exact_power_points(target):
     points = []
     for i in range(0, 2048):
@@ -1481,6 +1800,7 @@
     "ties": ties,
     "header": header,
     "counters": counters,
+    "state": state,
 }
 
 
--- a/tb/goppingen_amc_tb.sv
+++ b/tb/goppingen_amc_tb.sv
@@ -103,6 +103,9 @@
   int window_closes [16];
   int windows;
 
+  // sweep state check
+  logic status_before;
+
   // one cycle of inputs: {rst_n, tvalid, tuser, ready, tdata}
   task automatic next_input(output logic [35:0] beat);
     logic [71:0] record;
@@ -306,6 +309,7 @@
     window_cycles = 0;
     window_beats = 0;
     windows = 0;
+    status_before = 1'b0;
     for (int k = 0; k < 16; k++) history[k] = '0;
 
     clk = 1'b0;
@@ -321,6 +325,18 @@
         compare("retune_valid", 64'(ex_retune_valid), 64'(retune_valid));
         compare("retune_data", 64'(ex_retune_data), 64'(retune_data));
       end
+
+      // at most one sweep state bit in the first word of a report, once outputs are judged
+      if (check && m_axis_tvalid === 1'b1 && m_axis_tuser[0] === 1'b1) begin
+        if (!status_before && $countones(m_axis_tdata[3:1]) > 1) begin
+          errors = errors + 1;
+          $display("ERROR cycle %0d status word 0 has sweep state %b, more than one bit set",
+                   cycle, m_axis_tdata[3:1]);
+        end
+        status_before = 1'b1;
+      end else begin
+        status_before = 1'b0;
+      end
       if (errors >= REPORT_LIMIT) finish_run();
 
       // latency of the marked beat
