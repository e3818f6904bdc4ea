diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -20,6 +20,18 @@ the sample-domain reset. ``Combiner(num_
 only sets N. Internal widths are asserted on every pass (20 bits for a lane
 sum, 24 bits for the array sum, 37 bits for an error).
 
+``Combiner(num_macs, slip=True)`` models the final drop, ``echinacea_slip``.
+It adds SLIP_EN and SLIPMASK to the bank and the automatic slip of the
+specification: the measure on the weights of each pass with FLOOR, MARGIN and
+the tie rule, the hold-off, the read at the new delay and the extra read of a
+skipped sample, the weight move, the tap line held or shifted by two, NET,
+COUNT and LIMIT with the refusals at the delay limits and the window, the
+cancel rules of a copy, the DELAY mark, SLIPCOUNT clear on read, and the
+clearing of every slip state by a sample-domain reset. With ``slip=False``
+the model is the base, and SLIP_EN and SLIPMASK are not mapped. The model
+keeps a list of slip events (called, held off with a call due, made, refused,
+cancelled) that the case generator uses for its own assertions.
+
 Where the specification leaves a choice, the model takes the following
 readings:
 
@@ -28,9 +40,13 @@ readings:
   begins with an empty line.
 * A commit written during a sample-domain reset is not acknowledged, so
   RELOAD keeps its value until the automatic commit at release.
-* SLIPCOUNT is reserved in this revision and reads 0 with no wait state, also
+* In the base, SLIPCOUNT is reserved and reads 0 with no wait state, also
   during a sample-domain reset.
 * A disabled lane keeps its weights, and they read back unchanged.
+* In the final drop, a copy while idle is first used by the next frame's
+  pass, so the hold-off of a copy that sets the delay counts from that pass.
+* The DELAY mark is kept in the bank with RELOAD, so it also survives a
+  sample-domain reset and is carried by the automatic commit at release.
 
 Test cases
 ----------
@@ -41,8 +57,9 @@ seeds, so the files are the same on ever
   python3 model/make_cases.py
 
 The files are generated and are not edited by hand. Each case stays below
-20,000 ``clk`` cycles of input, and the generator stops with an assertion if a
-case loses the property it was built for.
+30,000 ``clk`` cycles of input, and the generator stops with an assertion if a
+case loses the property it was built for. The slip cases take about 10 s to
+generate, most of it in their steering.
 
 =========== ==================================================================
 case        content
@@ -66,6 +83,54 @@ reset       a sample-domain reset with o
             commits and refused reads during it, and the stream after release
 =========== ==================================================================
 
+The final drop reads the cases above unchanged except ``lanes``, which
+writes SLIP_EN and reads CONTROL back. ``lanes_slip`` is the same case from
+the final drop's model. The slip cases come from the final drop's model.
+
+============= ================================================================
+case          content
+============= ================================================================
+slip_workload Twelve adapting lanes at the full rate with slip on. Lane 0
+              slips up eight times and is refused at a NET of 8, lane 1 is
+              refused at delay 511 after one slip, lane 2 slips down and,
+              with its second call held off until 64 passes later, back up,
+              and lane 3 is refused at delay 0. Once lane 2 is back up,
+              lane 7 slips up, lane 10 is refused at delay 511 after one
+              slip and lane 11 slips down twice, so that every MAC group
+              measures a call. ``hresetn`` pulses while slips are pending
+              and drops two SLIPCOUNT reads. Then every SLIPCOUNT, the
+              weights of lanes 0 to 4, 7, 10 and 11 and STATUS are read.
+slip_measure  Lane 0 with frozen weights at a largest tap energy of 29 and of
+              32, at an outer energy of the inner plus 16 and plus 17, with
+              equal outer taps, and with the two responses of the review at
+              0 and 45 degrees. The hold-off after a call and after a DELAY
+              write with INTEGER unchanged, and a slip down from delay 1.
+              Then lanes 4 and 8 are reloaded and steered. Lane 8 is
+              measured at an outer energy of the inner plus 16 and plus 17
+              with Q magnitudes of 10 on its outer and then its inner taps,
+              while lane 4 calls for a slip with its SLIPMASK bit clear.
+              Lane 4 is then measured alone, with its hold-off. Last,
+              ``rst_n`` in the cycle before the pass start of a slip.
+slip_commit   Lane 0 with a slip pending when a commit writes DELAY with
+              INTEGER unchanged, clears ADAPT_EN, SLIP_EN or its SLIPMASK bit,
+              or disables the lane. Commits at the pass start of a refused
+              slip, and of slips made together with a new output shift, a
+              DELAY write and a reload. The software sequence for a new
+              delay, and ``rst_n`` with a slip pending.
+============= ================================================================
+
+The slip cases shape a lane's weights through its error sign. The reference
+lanes (4 to 11, 4, 5, 6, 8 and 9 in ``slip_workload``, and 5, 6, 7, 9, 10 and
+11 once ``slip_measure`` steers lanes 4 and 8) take one full-scale sample,
+their tap 1 grows to the weight limit at a gain of 4095, and the sign of their
+sample then sets the error sign of a steered lane one pass later. The
+generator picks that sign and the steered lanes' samples at mu = 0 so that
+each weight reaches the window of six-bit magnitudes that its target energy
+needs. Once the tap lines hold only zero samples, every error sign and every
+update step is zero, so a lane can be measured on the same weights for as many
+passes as a case needs. Energies of 30 and 31 are not sums of two squares, so
+29 is the largest energy below FLOOR that a tap can have.
+
 Each line of a case file is one command, with numbers in hexadecimal except
 cycle counts:
 
@@ -82,8 +147,21 @@ line                    meaning
 ``R A D``               register read, OKAY with data D
 ``E A``                 register read with an ERROR response
 ``X``, ``Z``            assert and release ``rst_n``
+``K``                   final drop: commit in the stream without draining it,
+                        copied at the pass start of the next frame
+``P``                   final drop: ``hresetn`` pulsed while the stream goes on
+``H A n``               final drop: read of A dropped by ``hresetn`` n
+                        ``hclk`` cycles into its data phase, then a read of
+                        CONTROL in the first cycle after the release
 ======================= ======================================================
 
+A ``K`` line follows an ``I`` line at least 5 cycles after the last frame,
+and the next frame starts within 16 cycles of that frame, so that the copy
+cannot be an idle copy. An ``H`` line is followed by an ``R`` line of the
+same address, which may find COUNT and LIMIT cleared, because the request of
+the dropped read may have reached the ``clk`` side. A frame whose pass start
+a reset cuts off gets ``O 0000 0000``, which the testbench drops with the
+reset.
 After every line other than S and I, the testbench keeps ``ant_valid`` low
 for at least 4N + 24 cycles before the next S line. Commits and reads are
 therefore served between passes, and the model assumes this.
@@ -96,6 +174,9 @@ pass start and the fixed output latency.
 protocol (wait states, the two-cycle ERROR, access sizes), the crossings and
 their synchronizer delays, or a fabric reset. A commit made while frames
 arrive is applied at the pass start already due, but the interface leaves
-free whether the block takes that pass or the next, so no case commits
-during a stream. The ring contents after a reset are kept but never checked,
-because the lane counts keep them out of every pass.
+free whether the block takes that pass or the next. A case therefore commits
+in a stream only between a pass start and the next frame (``K``), where one
+copy point alone is allowed. The model does not say whether a SLIPCOUNT read
+dropped by ``hresetn`` cleared COUNT and LIMIT. The ring contents after a
+reset are kept but never checked, because the lane counts keep them out of
+every pass.
diff --git a/model/cmb_model.py b/model/cmb_model.py
--- a/model/cmb_model.py
+++ b/model/cmb_model.py
@@ -11,12 +11,19 @@ WEIGHT_MAX = 130943
 LFSR_RESET = 0xACE1
 OVERRUN_MAX = 65535
 WRITTEN_MAX = 511
+COUNT_MAX = 255
+
+FLOOR = 32
+MARGIN = 16
+WINDOW = 8
+HOLDOFF = 64
 
 CONTROL = 0x000
 RELOAD = 0x004
 COMMIT = 0x008
 INFO = 0x00C
 PARAM = 0x010
+SLIPMASK = 0x014
 DELAY = 0x040
 STATUS = 0x080
 SLIPCOUNT = 0x0C0
@@ -24,6 +31,8 @@ WEIGHT = 0x400
 
 BANK_MASKS = {CONTROL: 0x00001FFF, RELOAD: 0x00000FFF, PARAM: 0x0F0FFF0F}
 BANK_MASKS.update({DELAY + 4 * lane: 0x000F01FF for lane in range(LANES)})
+SLIP_BANK_MASKS = dict(BANK_MASKS)
+SLIP_BANK_MASKS.update({CONTROL: 0x00011FFF, SLIPMASK: 0x00000FFF})
 
 
 def seed_entry(fraction):
@@ -55,6 +64,21 @@ def weight_operand(weight):
     return (weight + 128) >> 8
 
 
+def tap_energy(weight):
+    magnitude_i = abs(weight_operand(weight[0])) >> 4
+    magnitude_q = abs(weight_operand(weight[1])) >> 4
+    return magnitude_i * magnitude_i + magnitude_q * magnitude_q
+
+
+def slip_direction(weights):
+    energy = [tap_energy(weight) for weight in weights]
+    if max(energy) < FLOOR or energy[0] == energy[3]:
+        return 0
+    if energy[0] + energy[3] <= energy[1] + energy[2] + MARGIN:
+        return 0
+    return -1 if energy[0] > energy[3] else 1
+
+
 def weight_address(lane, tap, part):
     return WEIGHT + 32 * lane + 8 * tap + 4 * part
 
@@ -76,6 +100,8 @@ class Config:
         param = bank.get(PARAM, 0)
         self.lane_enable = control & 0xFFF
         self.adapt = (control >> 12) & 1
+        self.slip_enable = (control >> 16) & 1
+        self.slip_mask = bank.get(SLIPMASK, 0)
         self.mu = param & 0xF
         self.gain = (param >> 8) & 0xFFF
         self.shift = (param >> 24) & 0xF
@@ -89,14 +115,21 @@ class Config:
     def enabled(self, lane):
         return (self.lane_enable >> lane) & 1
 
+    def slipping(self, lane):
+        return self.enabled(lane) and self.adapt and self.slip_enable and (self.slip_mask >> lane) & 1
+
 
 class Combiner:
-    def __init__(self, num_macs=6):
+    def __init__(self, num_macs=6, slip=False):
         if num_macs not in (6, 8, 12):
             raise ValueError("NUM_MACS must be 6, 8 or 12")
         self.num_macs = num_macs
         self.period = PRODUCTS // num_macs
-        self.bank = {address: 0 for address in BANK_MASKS}
+        self.slip = slip
+        self.bank_masks = SLIP_BANK_MASKS if slip else BANK_MASKS
+        self.bank = {address: 0 for address in self.bank_masks}
+        self.delay_marks = 0
+        self.events = []
         self.ring = [[None] * RING for _ in range(LANES)]
         self.time = 0
         self.in_reset = False
@@ -118,6 +151,28 @@ class Combiner:
         self.copy_pending = False
         self.lane_miss = 0
         self.overrun = 0
+        self.net = [0] * LANES
+        self.slip_count = [0] * LANES
+        self.limit = [0] * LANES
+        self.held_until = [-1] * LANES
+        self.pending = [None] * LANES
+        self.skipped = [None] * LANES
+
+    # slip state
+
+    def delay_in_force(self, lane, index):
+        delay = self.config.delay[lane] + self.net[lane]
+        slip = self.pending[lane]
+        if slip is not None and slip[0] == index and self._slip_allowed(lane, slip[1]):
+            delay += slip[1]
+        return delay
+
+    def _slip_allowed(self, lane, direction):
+        net = self.net[lane] + direction
+        return abs(net) <= WINDOW and 0 <= self.config.delay[lane] + net < RING
+
+    def _event(self, kind, index, lane, direction=0):
+        self.events.append((kind, index, lane, direction))
 
     # clk cycles
 
@@ -155,11 +210,16 @@ class Combiner:
             else:
                 self.ring[lane][self.pointer] = (0, 0)
                 self.lane_miss |= 1 << lane
-            delay = config.delay[lane]
+            delay = self.delay_in_force(lane, self.frame_index)
             value = self.ring[lane][(self.pointer - delay) % RING]
             reads[lane] = (value, delay <= self.written[lane])
             self.written[lane] = min(self.written[lane] + 1, WRITTEN_MAX)
 
+            # the sample that a slip down skips is read one frame ahead of the slip
+            slip = self.pending[lane]
+            if slip is not None and slip == (self.frame_index + 1, -1) and self._slip_allowed(lane, -1):
+                self.skipped[lane] = self.ring[lane][(self.pointer - delay + 1) % RING]
+
         index = self.frame_index
         self.pass_due = (self.time + 4, index, reads)
         self.last_frame = self.time
@@ -196,15 +256,38 @@ class Combiner:
         # the shift goes with the update and the read it carries, so a lane
         # enabled by a copy at this edge starts with an empty line
         for lane in range(LANES):
-            if before.enabled(lane):
-                value, valid = reads[lane]
-                self.line[lane] = [value if valid else (0, 0)] + self.line[lane][:-1]
+            if not before.enabled(lane):
+                self.line_valid[lane] = [False] * LINE
+                continue
+            value, valid = reads[lane]
+            value = value if valid else (0, 0)
+            slip = self.pending[lane]
+            if slip is None or slip[0] != index:
+                self.line[lane] = [value] + self.line[lane][:-1]
+                self.line_valid[lane] = [valid] + self.line_valid[lane][:-1]
+                continue
+            self.pending[lane] = None
+            direction = slip[1]
+            if not self._slip_allowed(lane, direction):
+                self.limit[lane] = 1
+                self.line[lane] = [value] + self.line[lane][:-1]
                 self.line_valid[lane] = [valid] + self.line_valid[lane][:-1]
+                self._event("refused", index, lane, direction)
+                continue
+            weights = self.weights[lane]
+            if direction > 0:
+                self.weights[lane] = weights[1:] + [(0, 0)]
             else:
-                self.line_valid[lane] = [False] * LINE
+                self.weights[lane] = [(0, 0)] + weights[:-1]
+                self.line[lane] = [value, self.skipped[lane]] + self.line[lane][:-2]
+                self.line_valid[lane] = [valid, True] + self.line_valid[lane][:-2]
+            self.skipped[lane] = None
+            self.net[lane] += direction
+            self.slip_count[lane] = min(self.slip_count[lane] + 1, COUNT_MAX)
+            self._event("made", index, lane, direction)
 
         if self.copy_pending:
-            self._copy()
+            self._copy(index)
 
         self._filter(index)
 
@@ -243,13 +326,39 @@ class Combiner:
             signs.append((sign(error_i), sign(error_q)))
         self.queue.append(signs)
 
+        # measure on the weights of this pass, slip three passes later
+        for lane in range(LANES):
+            if not (config.slipping(lane) and all(self.line_valid[lane])):
+                continue
+            direction = slip_direction(self.weights[lane])
+            if direction and index == self.held_until[lane]:
+                self._event("held", index, lane, direction)
+            if direction and index > self.held_until[lane]:
+                self.pending[lane] = (index + 3, direction)
+                self.held_until[lane] = index + HOLDOFF - 1
+                self._event("called", index, lane, direction)
+
     # configuration copy
 
-    def _copy(self):
+    def _copy(self, first):
         self.copy_pending = False
         before = self.config
         after = Config(self.bank)
         reload = self.bank[RELOAD]
+
+        for lane in range(LANES):
+            setting = (before.enabled(lane) != after.enabled(lane)
+                       or ((reload | self.delay_marks) >> lane) & 1)
+            if setting:
+                if self.pending[lane] is not None:
+                    self._event("cancelled", first, lane, self.pending[lane][1])
+                self.net[lane] = 0
+                self.pending[lane] = None
+                self.held_until[lane] = first + HOLDOFF - 1
+            elif self.pending[lane] is not None and not after.slipping(lane):
+                self._event("cancelled", first, lane, self.pending[lane][1])
+                self.pending[lane] = None
+
         for lane in range(LANES):
             if not after.enabled(lane):
                 self.line_valid[lane] = [False] * LINE
@@ -261,6 +370,7 @@ class Combiner:
                 self.weights[lane] = [(value, 0) for value in SEEDS[after.fraction[lane]]]
         self.config = after
         self.bank[RELOAD] = 0
+        self.delay_marks = 0
 
     def _serve(self):
         if self.pass_due is not None:
@@ -270,24 +380,31 @@ class Combiner:
     # every transfer ends before the next one with the stream stopped, so a
     # request is served at a pass start still due, or after 4N idle cycles
 
-    def commit(self):
+    def commit(self, in_stream=False):
         # a commit during a sample-domain reset is never acknowledged, so
         # RELOAD is left for the automatic commit at release to carry and clear
         if self.in_reset:
             return
+
+        # in a stream the next frame follows soon enough that no idle copy is due
+        if in_stream:
+            self.copy_pending = True
+            return
         if self.pass_due is not None:
             self.copy_pending = True
             self._serve()
             return
         if self.last_frame is not None:
             self.time = max(self.time, self.last_frame + 4 * self.period)
-        self._copy()
+        self._copy(self.frame_index)
 
     def write(self, address, data):
         if address & 3:
             return False
-        if address in BANK_MASKS:
-            self.bank[address] = data & BANK_MASKS[address]
+        if address in self.bank_masks:
+            self.bank[address] = data & self.bank_masks[address]
+            if self.slip and DELAY <= address < DELAY + 4 * LANES:
+                self.delay_marks |= 1 << ((address - DELAY) // 4)
         elif address == COMMIT and data & 1:
             self.commit()
         return True
@@ -295,15 +412,16 @@ class Combiner:
     def read(self, address):
         if address & 3:
             return None
-        if address in BANK_MASKS:
+        if address in self.bank_masks:
             return self.bank[address]
         if address == COMMIT:
             return 2 if self.in_reset else 0
         if address == INFO:
             return (self.period << 8) | self.num_macs
 
-        # slip counts are reserved in this revision and answered on hclk
-        clk_register = (address == STATUS
+        # the base reserves the slip counts and answers them on hclk
+        slip_count = self.slip and SLIPCOUNT <= address < SLIPCOUNT + 4 * LANES
+        clk_register = (address == STATUS or slip_count
                         or WEIGHT <= address < weight_address(LANES, 0, 0))
         if not clk_register:
             return 0
@@ -315,6 +433,12 @@ class Combiner:
             self.overrun = 0
             self.lane_miss = 0
             return value
+        if slip_count:
+            lane = (address - SLIPCOUNT) // 4
+            value = (self.net[lane] & 0xFFFF) | (self.slip_count[lane] << 16) | (self.limit[lane] << 31)
+            self.slip_count[lane] = 0
+            self.limit[lane] = 0
+            return value
         offset = address - WEIGHT
         lane, tap, part = offset // 32, (offset % 32) // 8, (offset % 8) // 4
         return self.weights[lane][tap][part] & 0xFFFFFFFF
diff --git a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -13,8 +13,9 @@ import cmb_model as cmb
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES = os.path.join(ROOT, "tests", "cases")
 SEED = 7411
-CYCLE_LIMIT = 20000
+CYCLE_LIMIT = 30000
 SETTLE = 40
+STREAM_COMMIT_GAP = 16
 ALL = 0xFFF
 
 
@@ -46,16 +47,17 @@ class Tones:
 
 
 class CaseFile:
-    def __init__(self, name, seed):
+    def __init__(self, name, seed, slip=False):
         self.name = name
         self.rng = random.Random(SEED + seed)
-        self.model = cmb.Combiner()
+        self.model = cmb.Combiner(slip=slip)
         self.period = self.model.period
         self.lines = ["# generated by model/make_cases.py, do not edit"]
         self.cycles = 0
         self.quiet = SETTLE
         self.pending = {}
         self.comb = []
+        self.stream_commit = False
 
     def note(self, text):
         self.lines.append("# " + text)
@@ -68,6 +70,9 @@ class CaseFile:
         parts_i = [sample[0] for sample in samples]
         parts_q = [sample[1] for sample in samples]
         self.lines.append(f"S {valid:03x} {hex_bytes(parts_i)} {hex_bytes(parts_q)} {started}")
+        if frame is not None and self.stream_commit:
+            assert self.quiet <= STREAM_COMMIT_GAP, "no frame soon enough after a commit in the stream"
+            self.stream_commit = False
         if frame is not None:
             self.pending[frame] = len(self.lines)
             self.lines.append(None)
@@ -100,6 +105,7 @@ class CaseFile:
     # register lines
 
     def _before_transfer(self):
+        assert not self.stream_commit
         if not self.model.in_reset and self.quiet < SETTLE:
             self.idle(SETTLE - self.quiet)
 
@@ -121,6 +127,24 @@ class CaseFile:
         self.lines.append("C")
         self._after_transfer()
 
+    # copied at the pass start of the next frame, which must follow within
+    # STREAM_COMMIT_GAP cycles of the last one, so that no idle copy is due
+    def commit_in_stream(self):
+        assert self.model.pass_due is None and 5 <= self.quiet < STREAM_COMMIT_GAP
+        self.model.commit(in_stream=True)
+        self.lines.append("K")
+        self.stream_commit = True
+
+    def pulse_fabric_reset(self):
+        self.lines.append("P")
+
+    # the read is dropped by a fabric reset, so the next one may find COUNT and LIMIT cleared
+    def read_dropped(self, address, cycles):
+        self._before_transfer()
+        self.lines.append(f"H {address:03x} {cycles}")
+        self._after_transfer()
+        return self.read(address)
+
     def read(self, address):
         self._before_transfer()
         data = self.model.read(address)
@@ -158,9 +182,13 @@ class CaseFile:
 
     # resets
 
-    def reset(self):
+    def reset(self, cut=False):
         self._collect()
-        assert not self.pending, "reset before a started frame reached its pass"
+        assert cut or not self.pending, "reset before a started frame reached its pass"
+        assert not self.stream_commit
+        for line in self.pending.values():
+            self.lines[line] = "O 0000 0000"
+        self.pending.clear()
         self.model.assert_reset()
         self.lines.append("X")
 
@@ -290,8 +318,8 @@ def loop():
     return case
 
 
-def lanes():
-    case = CaseFile("lanes", 4)
+def lanes(name="lanes", slip=False):
+    case = CaseFile(name, 4, slip)
     rng = case.rng
     signal = Tones(rng, 2, 30.0)
 
@@ -458,8 +486,603 @@ def reset():
     return case
 
 
+# slip cases
+
+REFERENCES = tuple(range(4, 12))
+SLIP_GAIN = 4095
+SLIP_SHIFT = 6
+ERROR_SIGNS = ((1, 1), (1, -1), (-1, 1), (-1, -1))
+
+
+def sign_step(signs, sample):
+    sign_i, sign_q = signs
+    return (sign_i * sample[0] + sign_q * sample[1], sign_q * sample[0] - sign_i * sample[1])
+
+
+# the middle of the weights whose operand magnitude, cut to six bits, is abs(q)
+def window_centre(q):
+    if q == 0:
+        return 0
+    return (1 if q > 0 else -1) * (4096 * abs(q) + 1920)
+
+
+def weights_for(targets):
+    return [(window_centre(q_i), window_centre(q_q)) for q_i, q_q in targets]
+
+
+def magnitudes(weights):
+    return [tuple(abs(cmb.weight_operand(part)) >> 4 for part in weight) for weight in weights]
+
+
+# The reference lanes all take the same full-scale sample, and at the full
+# gain their tap 1 grows to the weight limit. The error sign of a steered lane
+# in pass m + 1 is then the sign of the reference sample of frame m. Each frame
+# picks that sign, and the steered lanes' samples, to bring the weights
+# nearest their targets at mu = 0.
+class Steer:
+    def __init__(self, case, lanes, references=REFERENCES):
+        self.case = case
+        self.model = case.model
+        self.lanes = lanes
+        self.references = references
+        self.targets = {lane: None for lane in lanes}
+        self.reference = references[0]
+        self.history = {lane: [] for lane in lanes + (self.reference,)}
+        self.written = {lane: {} for lane in lanes}
+        self.signs = (1, 1)
+
+    def aim(self, lane, targets):
+        self.targets[lane] = weights_for(targets)
+
+    def planned(self, lane):
+        weights = [list(weight) for weight in self.model.weights[lane]]
+        for signs, line in self.history[lane]:
+            for tap in range(cmb.TAPS):
+                step = sign_step(signs, line[tap])
+                weights[tap][0] += step[0]
+                weights[tap][1] += step[1]
+        return weights
+
+    def _line(self, lane, index, candidate):
+        delay = self.model.delay_in_force(lane, index)
+        frame = self.model.frame_index
+        line = []
+        for tap in range(cmb.TAPS):
+            source = index - delay - tap
+            line.append(candidate if source == frame else self.written[lane].get(source, (0, 0)))
+        return line
+
+    def _cost(self, lane, weights, candidate, signs):
+        index = self.model.frame_index
+        now = self._line(lane, index, candidate)
+        later = self._line(lane, index + 1, candidate)
+        errors = []
+        for tap in range(cmb.TAPS):
+            step_now = sign_step(self.signs, now[tap])
+            step_later = sign_step(signs, later[tap])
+            errors.append([self.targets[lane][tap][part] - weights[tap][part] - step_now[part] - step_later[part]
+                           for part in (0, 1)])
+        cost = sum(error * error for pair in errors for error in pair)
+
+        # later passes will find the candidate at outer taps, with a sign still to choose
+        delay = self.model.delay_in_force(lane, index)
+        for tap in range(max(0, 2 - delay), cmb.TAPS):
+            error = errors[tap]
+            gains = []
+            for option in ERROR_SIGNS:
+                step = sign_step(option, candidate)
+                gains.append(sum((error[part] - step[part]) ** 2 - error[part] ** 2 for part in (0, 1)))
+            cost += min(0, min(gains))
+        return cost
+
+    # the reference lanes also adapt, and their outer taps are kept small
+    # so that tap 1 alone sets the sign
+    def _reference_cost(self, weights, signs):
+        older = self.history[self.reference][-1][1] if self.history[self.reference] else [(0, 0)] * 4
+        chosen = (127 * signs[0], 127 * signs[1])
+        current = (127 * self.signs[0], 127 * self.signs[1])
+        steps = {0: [sign_step(self.signs, chosen)],
+                 2: [sign_step(self.signs, older[1]), sign_step(signs, current)],
+                 3: [sign_step(self.signs, older[2]), sign_step(signs, older[1])]}
+        cost = 0
+        for tap, parts in steps.items():
+            for part in (0, 1):
+                cost += (weights[tap][part] + sum(step[part] for step in parts)) ** 2
+        return cost
+
+    def samples(self):
+        rng = self.case.rng
+        choices = []
+        for lane in self.lanes:
+            if self.targets[lane] is None:
+                candidates = [(0, 0)]
+                weights = None
+            else:
+                weights = self.planned(lane)
+                candidates = []
+                for size in (127, 127, 127, 127, 40, 40, 12):
+                    candidates.append((rng.randint(-size, size), rng.randint(-size, size)))
+
+                # the sample that moves tap 0 straight to its target, for a lane at delay 0
+                sign_i, sign_q = self.signs
+                error_i = self.targets[lane][0][0] - weights[0][0]
+                error_q = self.targets[lane][0][1] - weights[0][1]
+                push = ((sign_i * error_i + sign_q * error_q) / 2, (sign_q * error_i - sign_i * error_q) / 2)
+                candidates.append(tuple(max(-127, min(127, int(round(part)))) for part in push))
+            choices.append((lane, weights, candidates))
+
+        order = list(ERROR_SIGNS)
+        rng.shuffle(order)
+        best = None
+        reference = self.planned(self.reference)
+        for signs in order:
+            total = self._reference_cost(reference, signs)
+            picks = {}
+            for lane, weights, candidates in choices:
+                if weights is None:
+                    picks[lane] = candidates[0]
+                    continue
+                cost, pick = min((self._cost(lane, weights, candidate, signs), candidate) for candidate in candidates)
+                total += cost
+                picks[lane] = pick
+            if best is None or total < best[0]:
+                best = (total, signs, picks)
+        _, self.signs, picks = best
+
+        samples = [(0, 0)] * cmb.LANES
+        for lane, sample in picks.items():
+            samples[lane] = sample
+            self.written[lane][self.model.frame_index] = sample
+        for lane in self.references:
+            samples[lane] = (127 * self.signs[0], 127 * self.signs[1])
+        return samples
+
+    def record(self):
+        for lane in self.history:
+            self.history[lane].append((self.model.queue[-1][lane], list(self.model.line[lane][0:4])))
+            del self.history[lane][:-3]
+        for lane in self.lanes:
+            self.written[lane].pop(self.model.frame_index - cmb.RING - 8, None)
+
+    def stream(self, frames):
+        for _ in range(frames):
+            self.case.frame(self.samples())
+            self.record()
+
+    def _near(self, lane, weights, margin):
+        return all(abs(weights[tap][part] - self.targets[lane][tap][part]) <= margin
+                   for tap in range(cmb.TAPS) for part in (0, 1))
+
+    # steer near the targets, then stop the samples and let the updates in flight land
+    def settle(self, limit=800):
+        frames = 0
+        while True:
+            assert frames < limit, f"{self.case.name}: weights not steered within {limit} frames"
+            if not all(self.targets[lane] is None or self._near(lane, self.planned(lane), 800)
+                       for lane in self.lanes):
+                self.stream(1)
+                frames += 1
+                continue
+            self.quiet(6)
+            frames += 6
+            if all(self.targets[lane] is None
+                   or magnitudes(self.model.weights[lane]) == magnitudes(self.targets[lane]) for lane in self.lanes):
+                return frames
+
+    def quiet(self, frames):
+        for _ in range(frames):
+            index = self.case.frame([(0, 0)] * cmb.LANES)
+            self.record()
+            for lane in self.lanes:
+                self.written[lane][index] = (0, 0)
+
+
+SLIP_ENABLE = 1 << 16
+
+
+def slip_events(case, start, kinds=("called", "made", "refused", "cancelled")):
+    return [event for event in case.model.events[start:] if event[0] in kinds]
+
+
+def slip_measure():
+    case = CaseFile("slip_measure", 8, slip=True)
+    steer = Steer(case, (0,))
+    control = 0xFF1 | (1 << 12)
+    case.write(cmb.SLIPMASK, 0x001)
+    case.configure(0xFF1, 1, 0, SLIP_GAIN, SLIP_SHIFT, [0] * 12, [0] * 12)
+
+    # lane 0 at delay 0, where a slip down is refused and leaves the weights in place
+    def measure(title, targets, expected):
+        steer.aim(0, targets)
+        steer.settle()
+        energy = [cmb.tap_energy(weight) for weight in case.model.weights[0]]
+        case.note(f"{title}: tap energies {energy}")
+        start = len(case.model.events)
+        case.write(cmb.CONTROL, control | SLIP_ENABLE)
+        case.commit()
+        steer.quiet(6)
+        case.read(cmb.SLIPCOUNT)
+        case.write(cmb.CONTROL, control)
+        case.commit()
+        calls = [event[3] for event in slip_events(case, start, ("called",))]
+        assert calls == ([expected] if expected else []), (title, energy, calls)
+
+    case.note("weights steered to zero")
+    steer.aim(0, [(0, 0)] * 4)
+    steer.settle()
+
+    measure("largest energy 29", [(5, 2), (0, 0), (0, 0), (0, 0)], 0)
+    case.note("largest energy 32, then the hold-off after the call")
+    steer.aim(0, [(4, 4), (0, 0), (0, 0), (0, 0)])
+    steer.settle()
+    assert [cmb.tap_energy(weight) for weight in case.model.weights[0]] == [32, 0, 0, 0]
+    start = len(case.model.events)
+    case.write(cmb.CONTROL, control | SLIP_ENABLE)
+    case.commit()
+    first = case.model.frame_index
+    steer.quiet(4)
+    case.read(cmb.SLIPCOUNT)
+    steer.quiet(cmb.HOLDOFF - 1)
+    case.read(cmb.SLIPCOUNT)
+    steer.quiet(1)
+    case.read(cmb.SLIPCOUNT)
+    assert [event[:2] for event in slip_events(case, start, ("called", "held", "refused"))] == [
+        ("called", first), ("refused", first + 3), ("held", first + cmb.HOLDOFF - 1),
+        ("called", first + cmb.HOLDOFF), ("refused", first + cmb.HOLDOFF + 3)]
+
+    case.note("hold-off after a delay write with INTEGER unchanged")
+    start = len(case.model.events)
+    case.write(cmb.DELAY, 0)
+    case.commit()
+    first = case.model.frame_index
+    steer.quiet(cmb.HOLDOFF + 3)
+    case.read(cmb.SLIPCOUNT)
+    steer.quiet(1)
+    case.read(cmb.SLIPCOUNT)
+    case.write(cmb.CONTROL, control)
+    case.commit()
+    assert [event[:2] for event in slip_events(case, start, ("called", "refused"))] == [
+        ("called", first + cmb.HOLDOFF), ("refused", first + cmb.HOLDOFF + 3)]
+
+    measure("outer energy equal to inner plus MARGIN", [(4, 4), (4, 0), (0, 0), (0, 0)], 0)
+    measure("outer energy one above inner plus MARGIN", [(5, 3), (4, 1), (0, 0), (0, 0)], -1)
+
+    case.note("slip down from delay 1")
+    start = len(case.model.events)
+    case.write(cmb.DELAY, 1)
+    case.write(cmb.CONTROL, control | SLIP_ENABLE)
+    case.commit()
+    steer.quiet(cmb.HOLDOFF + 4)
+    case.read(cmb.SLIPCOUNT)
+    case.read_weights([0])
+    case.write(cmb.CONTROL, control)
+    case.commit()
+    assert [event[0] for event in slip_events(case, start, ("made",))] == ["made"]
+
+    measure("equal outer taps", [(4, 4), (0, 0), (0, 0), (4, 4)], 0)
+    measure("review case at 0 degrees", [(6, 6), (11, 0), (0, 0), (0, 0)], 0)
+    measure("review case at 45 degrees", [(8, 0), (7, 7), (0, 0), (0, 0)], 0)
+    case.read_weights([0])
+    case.read(cmb.CONTROL)
+    case.read(cmb.SLIPMASK)
+
+    # lanes 4 and 8 leave the references for the first lanes of the other
+    # two MAC groups, and start again from their seeds
+    case.note("lanes 4 and 8 reloaded and steered, lane 0 held")
+    case.write(cmb.RELOAD, 0x110)
+    case.commit()
+    steer = Steer(case, (0, 4, 8), (5, 6, 7, 9, 10, 11))
+    slip_counts = (cmb.SLIPCOUNT + 4 * 4, cmb.SLIPCOUNT + 4 * 8)
+
+    # a Q magnitude of 10 sets bit 3 and clears bit 0 of its squarer input
+    def measure_pair(title, targets, expected):
+        steer.aim(8, targets)
+        steer.settle()
+        energy = [cmb.tap_energy(weight) for weight in case.model.weights[8]]
+        case.note(f"{title}: tap energies of lane 8 {energy}")
+        start = len(case.model.events)
+        case.write(cmb.CONTROL, control | SLIP_ENABLE)
+        case.commit()
+        steer.quiet(6)
+        for address in slip_counts:
+            case.read(address)
+        case.write(cmb.CONTROL, control)
+        case.commit()
+        calls = [event[2:] for event in slip_events(case, start, ("called",))]
+        assert calls == ([(8, expected)] if expected else []), (title, energy, calls)
+
+    case.write(cmb.SLIPMASK, 0x100)
+    steer.aim(4, [(6, 6), (0, 0), (0, 0), (0, 0)])
+    measure_pair("lane 8 outer energy equal to inner plus MARGIN, lane 4 masked",
+                 [(0, 10), (4, 0), (13, 0), (1, 10)], 0)
+    measure_pair("lane 8 outer energy one above inner plus MARGIN, lane 4 masked",
+                 [(15, 0), (0, 10), (3, 10), (1, 0)], -1)
+
+    case.note("lane 4 called for, then held off")
+    start = len(case.model.events)
+    case.write(cmb.SLIPMASK, 0x010)
+    case.write(cmb.CONTROL, control | SLIP_ENABLE)
+    case.commit()
+    first = case.model.frame_index
+    steer.quiet(4)
+    case.read(slip_counts[0])
+    steer.quiet(cmb.HOLDOFF - 1)
+    case.read(slip_counts[0])
+    steer.quiet(1)
+    case.read(slip_counts[0])
+    case.write(cmb.CONTROL, control)
+    case.write(cmb.SLIPMASK, 0x001)
+    case.commit()
+    assert [event[:3] for event in slip_events(case, start, ("called", "held", "refused"))] == [
+        ("called", first, 4), ("refused", first + 3, 4), ("held", first + cmb.HOLDOFF - 1, 4),
+        ("called", first + cmb.HOLDOFF, 4), ("refused", first + cmb.HOLDOFF + 3, 4)]
+    steer.targets[4] = None
+    steer.targets[8] = None
+
+    # the reset falls in the cycle before the pass start at which the slip is made
+    case.note("sample-domain reset just before the pass start of a slip")
+    case.write(cmb.DELAY, 3)
+    steer.aim(0, [(6, 6), (0, 0), (0, 0), (0, 0)])
+    steer.settle()
+    start = len(case.model.events)
+    case.write(cmb.CONTROL, control | SLIP_ENABLE)
+    case.commit()
+    steer.quiet(cmb.HOLDOFF + 3)
+    calls = slip_events(case, start, ("called",))
+    assert len(calls) == 1 and case.model.frame_index == calls[0][1] + 3
+    case.sample(ALL, [(0, 0)] * cmb.LANES)
+    case.idle(3)
+    case.reset(cut=True)
+    case.release()
+    case.read(cmb.SLIPCOUNT)
+    for _ in range(30):
+        case.frame([complex_sample(noise(case.rng, 40.0)) for _ in range(cmb.LANES)])
+    case.read_weights([0])
+    assert [event[0] for event in slip_events(case, start)] == ["called"]
+    return case
+
+
+def slip_workload():
+    case = CaseFile("slip_workload", 9, slip=True)
+    steer = Steer(case, (0, 1, 2, 3, 7, 10, 11), (4, 5, 6, 8, 9))
+    delays = [100, 510, 40, 0, 0, 0, 0, 300, 0, 0, 510, 60]
+    case.read(cmb.INFO)
+    case.write(cmb.SLIPMASK, ALL & ~(1 << 2))
+    case.configure(ALL | SLIP_ENABLE, 1, 0, SLIP_GAIN, SLIP_SHIFT, delays, [0] * 12)
+
+    # lane 0 slips up to the window, lane 1 up to delay 511, lane 2 down and
+    # straight back up once its mask bit is set, lane 3 is refused at delay 0
+    rise = [(0, 0), (0, 0), (1, 1), (4, 4)]
+    fall = [(5, 5), (0, 0), (0, 0), (0, 0)]
+    bounce = [(8, 4), (0, 0), (10, 2), (6, 3)]
+    plan = {0: rise, 1: rise, 2: bounce, 3: fall}
+    for lane, targets in plan.items():
+        steer.aim(lane, targets)
+    later = {7: rise, 10: rise, 11: fall}
+
+    start = len(case.model.events)
+    seen = start
+    last_pulse = 0
+    bounce_on = False
+    made = []
+    refused = []
+    for index in range(4000):
+        if not bounce_on and magnitudes(steer.planned(2)) == magnitudes(steer.targets[2]):
+            case.note("lane 2 measured from here")
+            case.write(cmb.SLIPMASK, ALL)
+            case.commit()
+            bounce_on = True
+        if index - last_pulse >= 150 and any(case.model.pending):
+            case.pulse_fabric_reset()
+            last_pulse = index
+        steer.stream(1)
+        for kind, _, lane, direction in case.model.events[seen:]:
+            if kind == "made" and lane == 2:
+                plan[2] = [(0, 0)] + plan[2][:3] if direction < 0 else plan[2][1:] + [(0, 0)]
+                steer.aim(2, plan[2])
+        seen = len(case.model.events)
+        made = [event[2:] for event in slip_events(case, start, ("made",))]
+        refused = [event[2] for event in slip_events(case, start, ("refused",))]
+
+        # after the bounce of lane 2, lane 7 slips up, lane 10 up to delay 511
+        # and lane 11 down twice, in the other two MAC groups
+        if later and (2, 1) in made:
+            case.note("lanes 7, 10 and 11 steered from here")
+            for lane, targets in later.items():
+                steer.aim(lane, targets)
+                plan[lane] = targets
+            later = {}
+
+        # a lane that has done its part takes zero samples from then on, so
+        # that the shared error sign serves the lanes still steered
+        for lane, done in ((7, (7, 1) in made), (10, 10 in refused), (11, made.count((11, -1)) == 2)):
+            if done and lane in plan and steer.targets[lane] is not None:
+                case.note(f"lane {lane} no longer steered")
+                steer.targets[lane] = None
+        if (made.count((0, 1)) == cmb.WINDOW and 0 in refused and (1, 1) in made and 1 in refused
+                and (2, -1) in made and (2, 1) in made and 3 in refused
+                and not later and all(steer.targets[lane] is None for lane in (7, 10, 11))):
+            break
+    else:
+        raise AssertionError(f"slip_workload: slips {made}, refusals {refused}")
+    held = [event for event in slip_events(case, start, ("held",)) if event[2] == 2]
+    assert held and all(lane in plan for lane, _ in made), (held, made)
+
+    # hresetn before the read request reaches the clk side, and after
+    case.read_dropped(cmb.SLIPCOUNT, 2)
+    case.read_dropped(cmb.SLIPCOUNT + 4, 6)
+    for lane in range(cmb.LANES):
+        case.read(cmb.SLIPCOUNT + 4 * lane)
+    case.read_weights([0, 1, 2, 3, 4, 7, 10, 11])
+    case.read_status()
+    return case
+
+def slip_commit():
+    case = CaseFile("slip_commit", 10, slip=True)
+    rng = case.rng
+    steer = Steer(case, (0,))
+    lanes = 0xFF1
+    control = lanes | (1 << 12) | SLIP_ENABLE
+    param = (SLIP_SHIFT << 24) | (SLIP_GAIN << 8)
+    fall = [(6, 6), (0, 0), (0, 0), (0, 0)]
+    case.write(cmb.SLIPMASK, 0x001)
+    case.configure(lanes, 1, 0, SLIP_GAIN, SLIP_SHIFT, [5] + [0] * 11, [0] * 12)
+    steer.aim(0, fall)
+
+    # with the samples stopped the weights stay put, and the lane calls a slip
+    # down as soon as it is measured
+    def call():
+        start = len(case.model.events)
+        for _ in range(2 * cmb.HOLDOFF):
+            steer.quiet(1)
+            calls = slip_events(case, start, ("called",))
+            if calls:
+                return calls[0][1]
+        raise AssertionError("slip_commit: no slip called")
+
+    def until(index):
+        assert case.model.frame_index <= index and case.model.pending[0] is not None
+        steer.quiet(index - case.model.frame_index)
+
+    def check(kinds, expected):
+        assert [event[0] for event in slip_events(case, start, kinds)] == expected, case.model.events[start:]
+
+    def resteer():
+        case.write(cmb.SLIPMASK, 0)
+        case.commit()
+        steer.settle()
+        case.write(cmb.SLIPMASK, 0x001)
+        case.commit()
+
+    case.note("weights steered with slip off")
+    steer.settle()
+    case.write(cmb.CONTROL, control)
+    case.commit()
+
+    case.note("delay write with INTEGER unchanged while a slip is pending")
+    start = len(case.model.events)
+    pass_index = call()
+    until(pass_index + 2)
+    case.write(cmb.DELAY, 5)
+    case.commit()
+    case.read(cmb.SLIPCOUNT)
+    check(("called", "cancelled", "made"), ["called", "cancelled"])
+
+    for title, address, cleared, restored in (
+            ("ADAPT_EN cleared", cmb.CONTROL, control & ~(1 << 12), control),
+            ("SLIP_EN cleared", cmb.CONTROL, control & ~SLIP_ENABLE, control),
+            ("SLIPMASK bit cleared", cmb.SLIPMASK, 0, 0x001)):
+        case.note(f"{title} while a slip is pending")
+        start = len(case.model.events)
+        pass_index = call()
+        until(pass_index + 3)
+        case.write(address, cleared)
+        case.commit()
+        case.read(cmb.SLIPCOUNT)
+        case.write(address, restored)
+        case.commit()
+        check(("called", "cancelled", "made"), ["called", "cancelled"])
+
+    case.note("refused at delay 0 at the pass start of a commit that sets the delay")
+    case.write(cmb.DELAY, 0)
+    case.commit()
+    start = len(case.model.events)
+    pass_index = call()
+    case.write(cmb.DELAY, 0)
+    until(pass_index + 3)
+    case.commit_in_stream()
+    case.idle(8)
+    steer.quiet(1)
+    case.read(cmb.SLIPCOUNT)
+    check(("called", "refused", "made", "cancelled"), ["called", "refused"])
+    case.write(cmb.DELAY, 5)
+    case.commit()
+
+    case.note("made at the pass start of a commit that changes the output shift")
+    start = len(case.model.events)
+    pass_index = call()
+    case.write(cmb.PARAM, param + (1 << 24))
+    until(pass_index + 3)
+    case.commit_in_stream()
+    case.idle(8)
+    steer.quiet(1)
+    case.read_weights([0])
+    case.read(cmb.SLIPCOUNT)
+    check(("called", "made", "cancelled"), ["called", "made"])
+
+    case.note("new delay by the software sequence, keeping the slip")
+    case.write(cmb.SLIPMASK, 0)
+    case.commit()
+    net = cmb.signed(case.read(cmb.SLIPCOUNT), 16)
+    assert net == -1
+    steer.settle()
+    case.write(cmb.DELAY, 5 + net)
+    case.write(cmb.SLIPMASK, 0x001)
+    case.commit()
+    case.read(cmb.SLIPCOUNT)
+
+    case.note("made at the pass start of a commit that sets the delay")
+    start = len(case.model.events)
+    pass_index = call()
+    case.write(cmb.DELAY, 4)
+    until(pass_index + 3)
+    case.commit_in_stream()
+    case.idle(8)
+    steer.quiet(4)
+    case.read(cmb.SLIPCOUNT)
+    check(("called", "made", "cancelled"), ["called", "made"])
+    resteer()
+
+    case.note("made at the pass start of a commit that reloads the lane")
+    start = len(case.model.events)
+    pass_index = call()
+    case.write(cmb.RELOAD, 0x001)
+    until(pass_index + 3)
+    case.commit_in_stream()
+    case.idle(8)
+    steer.quiet(1)
+    case.read_weights([0])
+    case.read(cmb.SLIPCOUNT)
+    check(("called", "made", "cancelled"), ["called", "made"])
+    resteer()
+
+    case.note("lane disabled while a slip is pending")
+    start = len(case.model.events)
+    pass_index = call()
+    until(pass_index + 1)
+    case.write(cmb.CONTROL, control & ~1)
+    case.commit()
+    case.read(cmb.SLIPCOUNT)
+    case.write(cmb.CONTROL, control)
+    case.commit()
+    check(("called", "cancelled", "made"), ["called", "cancelled"])
+    resteer()
+
+    case.note("sample-domain reset while a slip is pending")
+    start = len(case.model.events)
+    pass_index = call()
+    until(pass_index + 2)
+    case.reset()
+    case.read_error(cmb.SLIPCOUNT)
+    case.write(cmb.PARAM, param)
+    case.release()
+    case.read(cmb.SLIPCOUNT)
+    case.read(cmb.PARAM)
+    for _ in range(40):
+        case.frame([complex_sample(noise(rng, 40.0)) for _ in range(cmb.LANES)])
+    case.read_weights([0])
+    check(("called", "made", "refused"), ["called"])
+    return case
+
+
+# the final drop reads SLIP_EN back in CONTROL
+def lanes_slip():
+    return lanes("lanes_slip", True)
+
+
 def main():
-    for build in (workload, latency, loop, lanes, dither, fabric, reset):
+    for build in (workload, latency, loop, lanes, dither, fabric, reset,
+                  lanes_slip, slip_workload, slip_measure, slip_commit):
         case = build()
         cycles = case.save()
         print(f"{case.name}: {cycles} cycles, {len(case.comb)} outputs")
