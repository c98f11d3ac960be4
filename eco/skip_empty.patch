--- a/design.json
+++ b/design.json
@@ -73,7 +73,8 @@
       "+test=spi",
       "+test=resets",
       "+test=bist",
-      "+test=bist_faults +faults=tests/cases/bist_march_faults.hex"
+      "+test=bist_faults +faults=tests/cases/bist_march_faults.hex",
+      "+test=skip_empty"
     ]
   },
   "spec": "doc/specification.rst",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -34,6 +34,7 @@
 CFG_DESCRIPTORS = 7
 CFG_MARK = 8
 CFG_LEAD = 9
+CFG_SKIPPED = 10
 CFG_FRAMES = 16
 CFG_END = 0xFFFFFFFF
 
@@ -48,6 +49,16 @@
 STALL_BLOCK = 23
 STALL_AFTER = 14
 
+# CTRL writes of a case's control file: at a stimulus word, or timed to a slot's close
+CONTROL_WORD = 1
+CONTROL_CLOSE = 2
+
+# a frame started at a word takes effect before this many words have passed
+WRITE_WORDS = 300
+
+# invalid words ahead of a timed close, in which the bench shifts in its frame
+CLOSE_PAUSE = 150
+
 
 # signals
 
@@ -112,6 +123,8 @@
         self.edge_peak = False
         # leading words of silence that the bench drives itself
         self.lead = 0
+        self.skip_writes = []
+        self.controls = []
 
     def kept(self, first=0):
         keep = self.valid == 1
@@ -132,7 +145,7 @@
 
     def evaluate(self, first=0):
         i, q = self.accepted(first)
-        result = model.run(i, q, self.settings)
+        result = model.run(i, q, self.settings, skip_writes=self.skip_writes)
         if self.mode == MODE_EXACT:
             margin = model.queue_margin(result.peaks, self.sample_times(first), service_cycles=20)
             if margin > 3:
@@ -176,6 +189,8 @@
             words.append((KIND_DESCRIPTOR, word))
     else:
         for slot in result.slots:
+            if slot.skipped:
+                continue
             header = ((slot.slot % 4096) << 52) | (len(slot.released) << 36) | (slot.collided << 2)
             words.append((KIND_SLOT, header))
             for peak in slot.released:
@@ -202,6 +217,7 @@
     config[CFG_DESCRIPTORS] = len(first.descriptors())
     config[CFG_MARK] = segment.mark
     config[CFG_LEAD] = segment.lead
+    config[CFG_SKIPPED] = sum(slot.skipped for slot in first.slots)
     config.extend(segment.frames)
     config.append(CFG_END)
     base = os.path.join(folder, segment.name)
@@ -210,6 +226,9 @@
     write_lines(base + "_stim.hex", [f"{v:01X}{i & 0xFF:02X}{q & 0xFF:02X}"
                                      for v, i, q in zip(segment.valid[tail], segment.i[tail], segment.q[tail])])
     write_lines(base + "_exp.hex", [f"{kind:02X}{word:016X}" for kind, word in expected])
+    if segment.controls:
+        write_lines(base + "_ctrl.hex", [f"{kind:02X}{word:06X}{data:04X}{offset & 0xFF:02X}{pause:04X}"
+                                         for kind, word, data, offset, pause in segment.controls])
 
 
 def write_bad_copy(folder, segment, results):
@@ -708,11 +727,105 @@
     return segment, [result]
 
 
+def skip_slots():
+    """CTRL.skip_empty switched over twelve slots of 1,024 at alpha 43.
+
+    Slots 0, 3 and 10 hold bursts in noise, the others silence. The bit is
+    set by a write in mid-stream, and the closes of slots 5 to 9 each meet a
+    write whose request the bench times from -2 to +2 core cycles against the
+    close. Ahead of each of those closing samples the stream pauses for
+    CLOSE_PAUSE words.
+    """
+    settings = model.Settings(alpha=43, gap=8, guard=64, slot_len=1024)
+    L = settings.slot_len
+    rng = np.random.default_rng(2121)
+    length = stream_length(settings, 12)
+    signal = np.zeros(length, dtype=complex)
+    busy = (0, 3, 10)
+    bursts = []
+    for slot in busy:
+        signal[slot * L + 100:(slot + 1) * L - 100] = gaussian(rng, L - 200, 4.0)
+        bursts.append((slot * L + 150, 70.0, float(rng.uniform(-3, 3))))
+        bursts.append((slot * L + 620.5, 50.0, float(rng.uniform(-3, 3))))
+    add_bursts(signal, rng, bursts)
+    i, q = quantize(signal)
+
+    # timed closes: (slot, request cycle minus close cycle, new bit)
+    trials = [(5, -2, 0), (6, -1, 1), (7, 0, 0), (8, 1, 1), (9, 2, 0)]
+    closes = {model.closing_sample(slot, L, settings.span): (offset, bit) for slot, offset, bit in trials}
+    valid = []
+    words_i = []
+    words_q = []
+    word_of = {}
+    for n in range(length):
+        if n in closes:
+            valid.extend([0] * CLOSE_PAUSE)
+            words_i.extend(rng.integers(-128, 128, size=CLOSE_PAUSE))
+            words_q.extend(rng.integers(-128, 128, size=CLOSE_PAUSE))
+        word_of[n] = len(valid)
+        valid.append(1)
+        words_i.append(i[n])
+        words_q.append(q[n])
+    segment = Segment("skip_slots", settings, words_i, words_q, valid=valid)
+
+    # set in mid-stream, between the closes of slots 1 and 2
+    start = model.closing_sample(1, L, settings.span) + 200
+    assert start + WRITE_WORDS < model.closing_sample(2, L, settings.span)
+    segment.skip_writes.append((start + WRITE_WORDS, 1))
+    segment.controls.append((CONTROL_WORD, word_of[start], model.CTRL_SKIP_EMPTY, 0, 0))
+
+    # a request in the cycle of the close or later leaves that slot at the old bit
+    for close, (offset, bit) in sorted(closes.items()):
+        segment.skip_writes.append((close - 1 if offset < 0 else close, bit))
+        segment.controls.append((CONTROL_CLOSE, word_of[close] - CLOSE_PAUSE, bit * model.CTRL_SKIP_EMPTY,
+                                 offset, CLOSE_PAUSE))
+
+    result = segment.evaluate()
+    assert len(result.slots) == 12
+    for slot in result.slots:
+        assert bool(slot.records) == (slot.slot in busy), f"skip_slots: slot {slot.slot}"
+    skipped = [slot.slot for slot in result.slots if slot.skipped]
+    assert skipped == [2, 4, 6, 7, 9], skipped
+    return segment, [result]
+
+
+def skip_drops():
+    """Full-scale samples at alpha 4, GAP 1 and GUARD 0 over the last 200
+    samples of slots 1, 3 and 5 and the first few of the next, with
+    CTRL.skip_empty set from the start.
+
+    Each of slots 2, 4 and 6 has one peak, released one sample after the
+    last peak of the slot before, when the queue is full. A slot that loses
+    that peak must still give a descriptor with count 0 and dropped set. The
+    silent slots give none.
+    """
+    settings = model.Settings(alpha=4, gap=1, guard=0, slot_len=1024)
+    L = settings.slot_len
+    length = stream_length(settings, 8)
+    signal = np.zeros(length, dtype=complex)
+    loaded = {2: (2224, 2), 4: (2225, 3), 6: (2232, 2)}
+    for slot, (seed, end) in loaded.items():
+        signal[slot * L - 200:slot * L + end] = full_scale(np.random.default_rng(seed), 200 + end)
+    i, q = quantize(signal)
+    segment = Segment("skip_drops", settings, i, q, mode=MODE_SUBSET)
+    segment.frames = [CLEAR_COUNTERS | model.CTRL_SKIP_EMPTY] + settings.frames()
+    segment.skip_writes = [(-1, 1)]
+    result = segment.evaluate()
+    for slot in result.slots:
+        if slot.slot in loaded:
+            before = result.slots[slot.slot - 1].released
+            assert len(slot.released) == 1, f"skip_drops: slot {slot.slot}"
+            assert slot.released[0].released_at == before[-1].released_at + 1
+        else:
+            assert bool(slot.released) == (slot.slot + 1 in loaded), f"skip_drops: slot {slot.slot}"
+    return segment, [result]
+
+
 CASES = [single, slots, late, drops, workload, lambda: alpha_segment("alpha0", 0, 1111),
          lambda: alpha_segment("alpha12", 12, 1212),
          # alpha 19 sets the lower threshold rows, and E near 2^12 makes their low bits count
          lambda: alpha_segment("alpha19", 19, 1616, sigma=25.0), faint, loud, bank, window, bist_pre, bist_post,
-         reset_mid, reset_cut, bist_cut, bist_edge, stall, long_stream]
+         reset_mid, reset_cut, bist_cut, bist_edge, stall, long_stream, skip_slots, skip_drops]
 
 
 def main():
--- a/model/meilen_bd.py
+++ b/model/meilen_bd.py
@@ -19,6 +19,9 @@
 REG_GUARD = 0x04
 REG_SLOT_LEN = 0x05
 
+# CTRL bits
+CTRL_SKIP_EMPTY = 0x0004
+
 # writable bits of the settings
 WRITE_MASKS = {
     REG_ALPHA: 0x00FF,
@@ -239,6 +242,7 @@
         self.records = []
         self.dropped_queue = 0
         self.dropped_bank = 0
+        self.skip_empty = 0
 
     @property
     def collided(self):
@@ -248,9 +252,15 @@
     def dropped(self):
         return int(self.dropped_queue + self.dropped_bank > 0)
 
+    @property
+    def skipped(self):
+        return int(self.skip_empty and not self.records and not self.dropped)
+
     def descriptors(self):
         count = len(self.records)
         flags = (self.collided << 2) | (self.dropped << 1)
+        if self.skipped:
+            return []
         if count == 0:
             return [pack_descriptor(self.slot, 0, 0, 0, 0, 0, flags)]
         out = []
@@ -304,12 +314,28 @@
     return (slot + 1) * slot_len + CLOSE_OFFSET + 2 * (span - 1)
 
 
-def run(samples_i, samples_q, settings, queue_drops=None):
+def skip_at_close(skip_writes, close):
+    """CTRL.skip_empty as the close at sample index close samples it.
+
+    skip_writes holds (sample, bit) pairs in order. A write at sample n is
+    taken in the core cycle in which sample n reaches the slot counter, or
+    after it and before the next sample, so a close at sample n still sees
+    the value from before the write.
+    """
+    bit = 0
+    for sample, value in skip_writes:
+        if sample < close:
+            bit = value
+    return bit
+
+
+def run(samples_i, samples_q, settings, queue_drops=None, skip_writes=()):
     """Run one stream from a restart.
 
     samples_i, samples_q hold the accepted samples in order.  queue_drops is
     an optional set of peak positions (in release order) that a timing model
     says were dropped at the full queue; by default no peak is dropped.
+    skip_writes are the writes of CTRL.skip_empty, see skip_at_close().
     """
     span = settings.span
     raw_i = np.asarray(samples_i, dtype=np.int64)
@@ -337,6 +363,8 @@
     while closing_sample(closed, settings.slot_len, span) < len(raw_i):
         closed += 1
     slots = [SlotResult(s) for s in range(closed)]
+    for slot in slots:
+        slot.skip_empty = skip_at_close(skip_writes, closing_sample(slot.slot, settings.slot_len, span))
     drops = queue_drops or set()
     for position, peak in enumerate(peaks):
         if peak.slot >= closed:
--- a/rtl/drain.sv
+++ b/rtl/drain.sv
@@ -8,6 +8,7 @@
   input  logic [8:0]  close_count,
   input  logic        close_collided,
   input  logic        close_dropped,
+  input  logic        skip_empty,
   output logic        busy,
   output logic        bank,
 
@@ -125,7 +126,8 @@
       count_q <= close_count;
       collided_q <= close_collided;
       dropped_q <= close_dropped;
-      empty_q <= close_count == 9'd0;
+      // with skip_empty set, an empty slot gives a descriptor only if a record was dropped
+      empty_q <= close_count == 9'd0 && (!skip_empty || close_dropped);
       read_addr_q <= '0;
       index_q <= '0;
     end else begin
--- a/rtl/meilen_core.sv
+++ b/rtl/meilen_core.sv
@@ -109,6 +109,7 @@
   logic [7:0]  guard;
   logic [11:0] slot_len;
   logic        bist_start;
+  logic        skip_empty;
   logic        ev_drop_queue;
   logic        ev_drop_bank_full;
   logic        ev_drop_bank_busy;
@@ -357,6 +358,7 @@
     .close_count(close_count),
     .close_collided(close_collided),
     .close_dropped(close_dropped),
+    .skip_empty(skip_empty),
     .busy(drain_busy),
     .bank(drain_bank),
     .list_write(list_write),
@@ -444,6 +446,7 @@
     .guard(guard),
     .slot_len(slot_len),
     .bist_start(bist_start),
+    .skip_empty(skip_empty),
     .bist_busy(bist_busy),
     .bist_done(bist_done),
     .bist_fail(bist_fail),
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -12,6 +12,7 @@
   output logic [7:0]  guard,
   output logic [11:0] slot_len,
   output logic        bist_start,
+  output logic        skip_empty,
   input  logic        bist_busy,
   input  logic        bist_done,
   input  logic [6:0]  bist_fail,
@@ -51,6 +52,7 @@
   logic [7:0]  guard_q;
   logic [11:0] slot_len_q;
   logic        bist_start_q;
+  logic        skip_empty_q;
   logic        bist_done_q;
   logic [3:0]  irq_status_q;
   logic [3:0]  irq_enable_q;
@@ -127,6 +129,17 @@
 
   assign bist_start = bist_start_q;
 
+  // CTRL.skip_empty, read-write; the drain samples it when a slot closes
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      skip_empty_q <= 1'b0;
+    end else if (write_request && req_addr == ADDR_CTRL) begin
+      skip_empty_q <= req_data[2];
+    end
+  end
+
+  assign skip_empty = skip_empty_q;
+
   // event counters, saturating
   assign events = {ev_slot, ev_desc, ev_stale, ev_drop_report, ev_drop_late,
                    ev_drop_bank_busy, ev_drop_bank_full, ev_drop_queue, ev_overrun};
@@ -177,6 +190,7 @@
     read_value = 16'h0000;
     case (req_addr)
       ADDR_ID: read_value = 16'h4d42;
+      ADDR_CTRL: read_value = {13'h0000, skip_empty_q, 2'b00};
       ADDR_ALPHA: read_value = {8'h00, alpha_q};
       ADDR_GAP: read_value = {10'h000, gap_q};
       ADDR_GUARD: read_value = {8'h00, guard_q};
--- a/tb/meilen_bd_tb.sv
+++ b/tb/meilen_bd_tb.sv
@@ -43,6 +43,7 @@
   localparam int CFG_DESCRIPTORS = 7;
   localparam int CFG_MARK = 8;
   localparam int CFG_LEAD = 9;
+  localparam int CFG_SKIPPED = 10;
   localparam int CFG_FRAMES = 16;
   localparam logic [31:0] CFG_END = 32'hFFFF_FFFF;
   localparam logic [31:0] CFG_UNREAD = 32'hDEAD_BEEF;
@@ -301,6 +302,11 @@
   logic [31:0] cfg[0:CFG_MAX-1];
   string case_name;
 
+  // The release 1.2 cases are generated into the ECO's copy of the sources,
+  // while the bench runs from the project root. The folder is fixed here
+  // because a plusarg would rename every run of release 1.1.
+  localparam string CASE_DIR = "build/eco/skip_empty/src/tests/cases/";
+
   string load_name;
   bit load_pending = 1'b0;
 
@@ -319,7 +325,7 @@
   task automatic read_case(string name);
     for (int k = 0; k < CFG_MAX; k++)
       cfg[k] = CFG_UNREAD;
-    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg);
+    $readmemh({CASE_DIR, name, "_cfg.hex"}, cfg);
     if (cfg[CFG_STIM_COUNT] == CFG_UNREAD)
       fail($sformatf("case %s could not be read", name));
     if (cfg[CFG_STIM_COUNT] > STIM_MAX || cfg[CFG_EXPECT_COUNT] > EXPECT_MAX)
@@ -328,8 +334,8 @@
       stim[k] = '0;
     for (int k = 0; k < EXPECT_MAX; k++)
       expect_word[k] = '0;
-    $readmemh({"tests/cases/", name, "_stim.hex"}, stim, 0, int'(cfg[CFG_STIM_COUNT]) - 1);
-    $readmemh({"tests/cases/", name, "_exp.hex"}, expect_word, 0, int'(cfg[CFG_EXPECT_COUNT]) - 1);
+    $readmemh({CASE_DIR, name, "_stim.hex"}, stim, 0, int'(cfg[CFG_STIM_COUNT]) - 1);
+    $readmemh({CASE_DIR, name, "_exp.hex"}, expect_word, 0, int'(cfg[CFG_EXPECT_COUNT]) - 1);
     case_name = name;
   endtask
 
@@ -587,7 +593,7 @@
       @(posedge clk);
       if (cfg[CFG_MODE] == MODE_EXACT && rx_desc.size() >= target)
         break;
-      if (cfg[CFG_MODE] == MODE_SUBSET && rx_slots_done >= int'(cfg[CFG_SLOTS]))
+      if (cfg[CFG_MODE] == MODE_SUBSET && rx_slots_done >= int'(cfg[CFG_SLOTS]) - int'(cfg[CFG_SKIPPED]))
         break;
       if (cycle - start > budget_cycles) begin
         error($sformatf("%s: time-out with %0d descriptors received", case_name, rx_desc.size()));
@@ -957,7 +963,7 @@
     reg_write(SLOT_LEN, 16'h1FFF);
     expect_reg(SLOT_LEN, 16'h0FFF, "longest slot length");
     reg_write(CTRL, 16'hFFFC);
-    expect_reg(CTRL, 16'h0000, "control bits read 0");
+    expect_reg(CTRL, 16'h0004, "skip_empty reads back, the other control bits read 0");
     expect_reg(STATUS, 16'h0000, "no BIST from other control bits");
     reg_write(IRQ_STATUS, 16'hFFFF);
     expect_reg(IRQ_STATUS, 16'h0000, "write 1 to clear with nothing pending");
@@ -1589,6 +1595,130 @@
     settle("bist with planted faults");
   endtask
 
+  // release 1.2: CTRL.skip_empty
+  localparam int CONTROL_MAX = 16;
+  localparam logic [7:0] CONTROL_WORD = 8'h01;
+  localparam logic [7:0] CONTROL_CLOSE = 8'h02;
+  localparam logic [71:0] CONTROL_UNREAD = '1;
+
+  // Core cycles from the first core edge after the closing word's FIFO
+  // write to the edge at which the drain takes the close, and from the 24th
+  // rising spi_sck edge to the edge that takes the request. Both are counted
+  // from the RTL, so a timed close can aim a request at any cycle around it.
+  localparam int CLOSE_CYCLES = 11;
+  localparam int REQUEST_CYCLES = 2;
+
+  logic [71:0] control[0:CONTROL_MAX-1];
+
+  task automatic read_controls(string name);
+    for (int k = 0; k < CONTROL_MAX; k++)
+      control[k] = CONTROL_UNREAD;
+    $readmemh({CASE_DIR, name, "_ctrl.hex"}, control);
+    if (control[0] === CONTROL_UNREAD)
+      fail($sformatf("control file of case %s could not be read", name));
+  endtask
+
+  // The last bit of the frame is sent in the middle of the core cycle before
+  // the one that must see the request, so that no edge of the two clocks meets.
+  task automatic timed_close(logic [15:0] data, int offset, int pause);
+    // the closing word is taken pause + 1 sample edges after the hook and
+    // written to the sample FIFO one edge later
+    realtime fifo_write = $realtime + 10.0 * real'(pause + 2);
+    host.open_frame({1'b1, CTRL, data});
+    host.clock_bits(23);
+    if ($realtime > fifo_write)
+      fail($sformatf("pause of %0d words too short for a timed close", pause));
+    #(fifo_write - $realtime);
+    @(posedge clk);
+    repeat (CLOSE_CYCLES + offset - REQUEST_CYCLES - 1) @(posedge clk);
+    #(period_ns / 2.0);
+    host.close_frame(50.0, miso_word);
+  endtask
+
+  task automatic run_controls();
+    for (int k = 0; k < CONTROL_MAX && control[k] !== CONTROL_UNREAD; k++) begin
+      logic [71:0] entry = control[k];
+      hook_word = int'(entry[63:40]);
+      @(hook);
+      if (entry[71:64] == CONTROL_WORD)
+        reg_write(CTRL, entry[39:24]);
+      else if (entry[71:64] == CONTROL_CLOSE)
+        timed_close(entry[39:24], int'($signed(entry[23:16])), int'(entry[15:0]));
+      else
+        fail($sformatf("control entry %0d of kind %0d", k, entry[71:64]));
+    end
+    hook_word = -1;
+  endtask
+
+  task automatic wait_bist_done();
+    logic [15:0] status;
+    longint start = cycle;
+    do begin
+      reg_read(STATUS, status);
+      if (cycle - start > 2 * BIST_MAX_CYCLES) begin
+        error("BIST did not end");
+        break;
+      end
+    end while (status[0]);
+  endtask
+
+  task automatic test_skip_empty();
+    bit dropped_empty = 1'b0;
+    start_bench();
+
+    // read-back, the pulse bits read 0
+    expect_reg(CTRL, 16'h0000, "skip_empty at reset");
+    reg_write(CTRL, 16'h0004);
+    expect_reg(CTRL, 16'h0004, "skip_empty set");
+    reg_write(CTRL, 16'hFFF8);
+    expect_reg(CTRL, 16'h0000, "skip_empty cleared by a write of 0 to bit 2");
+    reg_write(CTRL, 16'hFFFC);
+    expect_reg(CTRL, 16'h0004, "bits above 2 ignored");
+    expect_reg(STATUS, 16'h0000, "no BIST from skip_empty");
+    reg_write(CTRL, 16'h0006);
+    expect_reg(CTRL, 16'h0004, "clear_counters reads 0");
+    reg_write(CTRL, 16'h0002);
+    expect_reg(CTRL, 16'h0000, "a clear_counters write also writes skip_empty");
+    reg_write(CTRL, 16'h0004);
+    pulse_reset();
+    expect_reg(CTRL, 16'h0000, "skip_empty after reset");
+    settle("skip_empty read-back");
+
+    // kept through BIST, which a write with bit 0 starts
+    reg_write(CTRL, 16'h0005);
+    wait_bist_done();
+    expect_reg(STATUS, 16'h0002, "BIST with skip_empty set");
+    expect_reg(CTRL, 16'h0004, "skip_empty kept through BIST");
+    settle("skip_empty through BIST");
+
+    // set in mid-stream, then writes timed to five closes
+    pulse_reset();
+    load_case("skip_slots");
+    read_controls("skip_slots");
+    configure();
+    start_collection();
+    fork
+      drive_words(0, int'(cfg[CFG_STIM_COUNT]));
+      run_controls();
+    join
+    wait_descriptors(longint'(cfg[CFG_DESCRIPTORS]) * 20 + 4000);
+    check_descriptors(1'b0, 1'b1);
+    settle("skip_slots");
+
+    // empty slots that lost records still give their descriptor
+    pulse_reset();
+    run_segment("skip_drops");
+    foreach (rx_desc[k])
+      if (count_of(rx_desc[k]) == 0 && rx_desc[k][1]) begin
+        $display("skip_drops: slot %0d lost every record", slot_of(rx_desc[k]));
+        dropped_empty = 1'b1;
+      end
+    if (!dropped_empty)
+      error("skip_drops: no slot with count 0 and dropped set");
+    expect_reg(CTRL, 16'h0004, "skip_empty after skip_drops");
+    settle("empty slots with dropped set");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -1604,6 +1734,7 @@
       "resets": test_resets();
       "bist": test_bist();
       "bist_faults": test_bist_faults();
+      "skip_empty": test_skip_empty();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     settle(test_name);
