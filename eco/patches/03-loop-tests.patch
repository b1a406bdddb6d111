diff --git a/tests/unit/bridge/bridge_tb.sv b/tests/unit/bridge/bridge_tb.sv
index 8c5f7ba..44a2090 100644
--- a/tests/unit/bridge/bridge_tb.sv
+++ b/tests/unit/bridge/bridge_tb.sv
@@ -97,6 +97,9 @@ module bridge_tb;
   logic [4:0]       wmin;
   logic [4:0]       rel_level;
   logic [7:0]       rel_time;
+  logic [3:0]       lock_time;
+  logic [3:0]       lock_mu;
+  logic [3:0]       lock_kp;
   logic             acq_run;
   logic [31:0]      acq_word;
   logic [7:0]       window;
@@ -157,6 +160,9 @@ module bridge_tb;
     .wmin             (wmin),
     .rel_level        (rel_level),
     .rel_time         (rel_time),
+    .lock_time        (lock_time),
+    .lock_mu          (lock_mu),
+    .lock_kp          (lock_kp),
     .acq_run          (acq_run),
     .acq_word         (acq_word),
     .record_start     (1'b0),
diff --git a/tests/unit/bridge/bridge_vectors.py b/tests/unit/bridge/bridge_vectors.py
index 6350b04..1011924 100644
--- a/tests/unit/bridge/bridge_vectors.py
+++ b/tests/unit/bridge/bridge_vectors.py
@@ -17,13 +17,14 @@ INSTALL_CHECK = 5
 
 ID, CTRL, LOOP, WEAK, SEARCH, THRESHOLD = 0x000, 0x004, 0x008, 0x00C, 0x010, 0x014
 STATUS, EVENT, IRQ_ENABLE, ACTIVE, RELEASE = 0x018, 0x01C, 0x020, 0x024, 0x028
-HARM_ENABLE, PLAN, INSTALL_FREQ, INSTALL = 0x02C, 0x030, 0x034, 0x038
+HARM_ENABLE, PLAN, INSTALL_FREQ, INSTALL, LOCK = 0x02C, 0x030, 0x034, 0x038, 0x03C
 HARM, SLOT_FREQ, SLOT_ENTRY = 0x040, 0x080, 0x100
 
-RESET = {CTRL: 0, LOOP: 0x0014_0406, WEAK: 0x0000_0304, SEARCH: 0x0008_0020,
-         THRESHOLD: 0x0000_1000, IRQ_ENABLE: 0, HARM_ENABLE: 0, INSTALL_FREQ: 0}
+RESET = {CTRL: 0, LOOP: 0x001F_060A, WEAK: 0x0000_0704, SEARCH: 0x00A0_0020,
+         THRESHOLD: 0x0000_1000, IRQ_ENABLE: 0, HARM_ENABLE: 0, INSTALL_FREQ: 0, LOCK: 0x0002_0208}
 FIELDS = {CTRL: 0x1, LOOP: 0x001F_1F0F, WEAK: 0x00FF_1F1F, SEARCH: 0x00FF_00FF,
-          THRESHOLD: MASK32, IRQ_ENABLE: 0x1F, HARM_ENABLE: 0xFFFF, INSTALL_FREQ: MASK32}
+          THRESHOLD: MASK32, IRQ_ENABLE: 0x1F, HARM_ENABLE: 0xFFFF, INSTALL_FREQ: MASK32,
+          LOCK: 0x000F_0F0F}
 
 
 def strobe_mask(strobe):
@@ -44,7 +45,7 @@ class Registers:
 
     @staticmethod
     def mapped(address):
-        return (address <= INSTALL or HARM <= address < HARM + 0x40
+        return (address <= LOCK or HARM <= address < HARM + 0x40
                 or SLOT_FREQ <= address < SLOT_FREQ + 0x60
                 or SLOT_ENTRY <= address < SLOT_ENTRY + 0x60)
 
@@ -149,7 +150,7 @@ def sequence(rng):
         regs.broadcast(data)
         ops.append((BROADCAST, 0, data, 0, 0, 0))
 
-    everything = ([a for a in range(0, INSTALL + 4, 4)] + [HARM + 4 * e for e in range(16)]
+    everything = ([a for a in range(0, LOCK + 4, 4)] + [HARM + 4 * e for e in range(16)]
                   + [SLOT_FREQ + 4 * g for g in range(24)] + [SLOT_ENTRY + 4 * g for g in range(24)])
 
     # reset values and every mapped word
@@ -157,7 +158,7 @@ def sequence(rng):
         read(address)
 
     # unmapped words around the map and far from it
-    for address in [0x03C, 0x0E0, 0x0FC, 0x160, 0x17C, 0x180, 0x200, 0x800, 0xFFC]:
+    for address in [0x0E0, 0x0FC, 0x160, 0x17C, 0x180, 0x200, 0x800, 0xFFC]:
         write(address, rng.getrandbits(32))
         read(address)
 
@@ -183,7 +184,7 @@ def sequence(rng):
 
     # random traffic with byte strobes
     writable = [CTRL, LOOP, WEAK, SEARCH, THRESHOLD, STATUS, EVENT, IRQ_ENABLE, ACTIVE, RELEASE,
-                HARM_ENABLE, PLAN, INSTALL_FREQ, ID] + [HARM + 4 * e for e in range(16)] \
+                HARM_ENABLE, PLAN, INSTALL_FREQ, ID, LOCK] + [HARM + 4 * e for e in range(16)] \
         + [SLOT_FREQ + 4 * g for g in range(0, 24, 5)]
     for _ in range(400):
         choice = rng.random()
diff --git a/tests/unit/control/control_tb.sv b/tests/unit/control/control_tb.sv
index 4e7c434..e6eeb2d 100644
--- a/tests/unit/control/control_tb.sv
+++ b/tests/unit/control/control_tb.sv
@@ -50,6 +50,9 @@ module control_tb;
   logic [4:0]           wmin;
   logic [4:0]           rel_level;
   logic [7:0]           rel_time;
+  logic [3:0]           lock_time;
+  logic [3:0]           lock_mu;
+  logic [3:0]           lock_kp;
   logic                 acq_run;
   logic [31:0]          acq_word;
   logic                 record_start;
@@ -91,6 +94,9 @@ module control_tb;
     .wmin             (wmin),
     .rel_level        (rel_level),
     .rel_time         (rel_time),
+    .lock_time        (lock_time),
+    .lock_mu          (lock_mu),
+    .lock_kp          (lock_kp),
     .acq_run          (acq_run),
     .acq_word         (acq_word),
     .record_start     (record_start),
@@ -297,8 +303,9 @@ module control_tb;
     repeat (10) @(negedge clk);
     rst <= 1'b0;
     repeat (4) @(negedge clk);
-    if (window !== 8'd32 || threshold !== 32'h1000 || mu_shift !== 4'd6 || kp_shift !== 5'd4
-        || ki_shift !== 5'd20 || wmin !== 5'd4 || rel_level !== 5'd3 || rel_time !== 8'd0) begin
+    if (window !== 8'd32 || threshold !== 32'h1000 || mu_shift !== 4'd10 || kp_shift !== 5'd6
+        || ki_shift !== 5'd31 || wmin !== 5'd4 || rel_level !== 5'd7 || rel_time !== 8'd0
+        || lock_time !== 4'd8 || lock_mu !== 4'd2 || lock_kp !== 4'd2) begin
       fail("register outputs differ from their reset values");
     end
 
diff --git a/tests/unit/control/control_vectors.py b/tests/unit/control/control_vectors.py
index 53ea435..db31809 100644
--- a/tests/unit/control/control_vectors.py
+++ b/tests/unit/control/control_vectors.py
@@ -181,16 +181,14 @@ class Control:
             self.event |= DROPPED
             return None
         chosen = None
-        for valid, offset in record["candidates"]:
-            if not valid:
-                continue
+        valid, offset = record["candidates"][0]
+        if valid:
             word = (record["word"] + offset) & MASK32
             excluded = any(self.slot_entry[g] == record["entry"]
-                           and abs(signed32(word - self.slot_freq[g])) <= 1 << 18
+                           and abs(signed32(word - self.slot_freq[g])) <= 3 * BIN
                            for g in self.active)
             if not excluded:
                 chosen = word
-                break
         if chosen is None:
             return None
         free = [g for g in range(SLOTS) if g not in self.active]
@@ -270,7 +268,7 @@ def scenario():
     read(22, SLOT_FREQ + 4 * 3)
     read(22, SLOT_ENTRY + 4 * 1)
 
-    # Record 0 of entry 2: the exact 2-bin neighbour of slot 0 is excluded, slot 3 is inactive
+    # Record 0 of entry 2: the strongest is the exact 3-bin neighbour of slot 3, which is inactive
     m0 = RECORD_SAMPLES - 1 + DUE_DELAY
     install(m0 - 1, 4, 7, 0x0777_0000)             # waits for the hand-off in round m0
     read(m0 + 3, EVENT)
@@ -299,7 +297,7 @@ def scenario():
     read(t2 + DUE_DELAY + 2, EVENT)
     write(t2 + DUE_DELAY + 2, EVENT, 0x1F)
 
-    # Record 3 of entry 2 has every candidate excluded, so nothing happens
+    # Record 3 of entry 2: the strongest is the exact 3-bin neighbour of slot 0, so nothing happens
     t3 = t2 + RECORD_SAMPLES
     read(t3 + DUE_DELAY + 2, EVENT)
     read(t3 + DUE_DELAY + 2, ACTIVE)
@@ -318,15 +316,15 @@ def scenario():
 
 def candidate_sets(words):
     harm2, harm5, _ = words
-    near = 1 << 18
+    near = 3 * BIN
     return [
         # record 0, entry 2
-        [(1, 5 * BIN + near), (1, 40 * BIN - near), (1, 41 * BIN), (0, 0)],
-        # record 1, entry 5: the first is within 2 bins of slot 1 across the wrap
-        [(1, (0xFFFF_F000 - harm5) & MASK32), (1, (0x0004_2001 - harm5) & MASK32), (0, 0), (0, 0)],
+        [(1, 40 * BIN - near), (1, 5 * BIN + near), (1, 41 * BIN), (0, 0)],
+        # record 1, entry 5: the first is one LSB beyond 3 bins of slot 1, across the wrap
+        [(1, (0xFFFA_1FFF - harm5) & MASK32), (1, (0xFFFF_F000 - harm5) & MASK32), (0, 0), (0, 0)],
         # record 2, entry 9 (stale)
         [(1, 3 * BIN), (0, 0), (0, 0), (0, 0)],
-        # record 3, entry 2: within 2 bins of slots 0 and 2
+        # record 3, entry 2: within 3 bins of slots 0 and 2
         [(1, 5 * BIN - near), (1, 40 * BIN - near + 1 - 3), (0, 0), (1, 5 * BIN)],
         # spare for a record that is abandoned
         [(0, 0), (0, 0), (0, 0), (0, 0)],
diff --git a/tests/unit/lane/lane_check.py b/tests/unit/lane/lane_check.py
index 22d17ae..7ab5d1e 100755
--- a/tests/unit/lane/lane_check.py
+++ b/tests/unit/lane/lane_check.py
@@ -8,6 +8,7 @@ import sys
 ROOT = pathlib.Path(__file__).resolve().parents[3]
 sys.path.insert(0, str(ROOT / "model"))
 from gen_sine_table import quarter_table  # noqa: E402
+import hawkhurst_model as hm  # noqa: E402
 
 MASK32 = (1 << 32) - 1
 ROUNDS = 4400
@@ -19,7 +20,17 @@ RESET_ROUNDS = (1500, 3800)
 # an even quotient, and its level sits exactly at rel_level.
 STEERED_PERIOD = 5
 STEERED_TARGET = -(1 << 18)
-STEERED_SETTINGS = {"mu": 4, "kp": 4, "ki": 20, "wmin": 19, "rel_level": 18, "rel_time": 1, "amplitude": None}
+STEERED_SETTINGS = {"mu": 4, "kp": 4, "ki": 20, "wmin": 19, "rel_level": 18, "rel_time": 1, "amplitude": None,
+                    "lock_time": 0, "lock_mu": 0, "lock_kp": 0}
+
+# The gear run: one install per slot, re-installs of slots 3 and 5 late
+# enough that their counts differ from the rest, and lock settings changed
+# every 2,048 rounds, so that slots lock at the tick and their counts saturate.
+GEAR_ROUNDS = 17000
+GEAR_SEED = 20262
+GEAR_REINSTALLS = {5100: 3, 12290: 5}
+GEAR_SEGMENTS = [(2, 2, 2), (3, 0, 9), (0, 4, 4), (4, 2, 2), (6, 1, 15), (15, 3, 3), (1, 15, 15), (15, 15, 0),
+                 (8, 2, 2)]
 
 
 # ARITHMETIC
@@ -72,6 +83,9 @@ class Lane:
         self.history = [[(0, 0)] * 8 for _ in range(2)]
         self.error = [(0, 0), (0, 0)]
         self.weak_due = {}
+        self.lock_count = [0] * 8
+        self.lfsr = hm.LFSR_RESET
+        self.round = 0
         self.cover = {}
 
     def hit(self, name):
@@ -80,8 +94,18 @@ class Lane:
     def reset(self):
         self.active = [False] * 8
         self.weak_due = {}
+        self.lock_count = [0] * 8
+        self.lfsr = hm.LFSR_RESET
+        self.round = 0
         self.hit("reset")
 
+    def dither(self, ahead, slot):
+        """The dither word of a slot, ahead rounds after the next one."""
+        state = self.lfsr
+        for _ in range(8 * ahead + slot + 1):
+            state = hm.lfsr_step(state)
+        return state
+
     def run(self, n, parity, release, install, cfg, error):
         record = {"writes": [], "issues": {}}
 
@@ -109,6 +133,9 @@ class Lane:
         sum_q = 0
         e_i, e_q = self.error[parity]
         weak_limit = 1 << cfg["rel_level"]
+        dither = [self.dither(0, s) for s in range(8)]
+        self.lfsr = dither[7]
+        tick = self.round % hm.TICK_ROUNDS == hm.TICK_ROUNDS - 1
         for s in range(8):
             if not self.active[s]:
                 continue
@@ -126,29 +153,47 @@ class Lane:
             if cfg["rel_time"] and m == weak_limit:
                 self.hit("weight at the weak level")
             if self.skip[s] == 0:
+                locked = cfg["lock_time"] != 0 and self.lock_count[s] >= cfg["lock_time"]
+                steps = self.lock_count[s] - cfg["lock_time"] + 1 if locked else 0
+                mu_add = min(cfg["lock_mu"], steps)
+                kp_add = min(cfg["lock_kp"], steps)
+                mu = min(cfg["mu"] + mu_add, 15)
+                kp = min(cfg["kp"] + kp_add, 31)
+                if locked:
+                    self.hit("locked update")
+                    if 0 < mu_add < cfg["lock_mu"]:
+                        self.hit("lock mu stepping")
+                    if cfg["mu"] + mu_add > 15:
+                        self.hit("lock mu at 15")
+                    if cfg["kp"] + kp_add > 31:
+                        self.hit("lock kp at 31")
                 h_i, h_q = self.history[parity][s]
                 g_i = e_i * h_i + e_q * h_q
                 g_q = e_q * h_i - e_i * h_q
-                new_i = sat(w_i + rne(g_i, 11 + cfg["mu"]), 20)
-                new_q = sat(w_q + rne(g_q, 11 + cfg["mu"]), 20)
+                r = dither[s]
+                step_i = hm.dither_shift(g_i, 11 + mu, r)
+                if step_i != g_i >> (11 + mu):
+                    self.hit("dither carry")
+                new_i = sat(w_i + step_i, 20)
+                new_q = sat(w_q + hm.dither_shift(g_q, 11 + mu, r >> 6), 20)
                 if new_i in (-(1 << 19), (1 << 19) - 1) or new_q in (-(1 << 19), (1 << 19) - 1):
                     self.hit("weight saturated")
                 d = new_q * w_i - new_i * w_q
+                dn = hm.normalize(d, w_i, w_q, cfg["wmin"])
                 if m < 1 << cfg["wmin"]:
-                    dn = 0
                     self.hit("below wmin")
                 else:
-                    level = m.bit_length() - 1
-                    exact = rne(d << 24, 2 * level)
-                    dn = sat(exact, 24)
+                    magnitude = m + (min(abs(w_i), abs(w_q)) >> 1) - (m >> 4)
+                    level = magnitude.bit_length() - 1
                     self.hit(f"level {level}")
-                    if exact != dn:
-                        self.hit("dn saturated high" if exact > 0 else "dn saturated low")
+                    self.hit(f"gain {((magnitude << 3) >> level) & 7}")
+                    if dn in (-(1 << 23), (1 << 23) - 1):
+                        self.hit("dn saturated high" if dn > 0 else "dn saturated low")
                 exact = self.integ[s] + rne(dn, cfg["ki"])
                 self.integ[s] = sat(exact, 24)
                 if exact != self.integ[s]:
                     self.hit("integrator saturated")
-                self.freq[s] = (self.freq[s] + rne(dn, cfg["kp"]) + self.integ[s]) & MASK32
+                self.freq[s] = (self.freq[s] + rne(dn, kp) + self.integ[s]) & MASK32
                 self.wi[s], self.wq[s] = new_i, new_q
                 record["writes"].append((s, (word(new_i, new_q, 20) << 24) | (self.integ[s] & 0xFFFFFF)))
                 self.hit("update")
@@ -166,6 +211,15 @@ class Lane:
                 self.hit("weak trigger")
         record["sum"] = (sum_i, sum_q)
 
+        # lock counts step in the last round of every 1,024, active or not
+        if tick:
+            self.hit("tick")
+            for s in range(8):
+                if self.lock_count[s] == 15:
+                    self.hit("lock count at 15")
+                self.lock_count[s] = min(self.lock_count[s] + 1, 15)
+        self.round += 1
+
         # install replaces the write-back of its slot
         if install is not None:
             s, f = install
@@ -182,6 +236,9 @@ class Lane:
             self.wi[s] = self.wq[s] = self.integ[s] = 0
             self.weak[s] = 0
             self.skip[s] = 2
+            if self.lock_count[s]:
+                self.hit("install clears a lock count")
+            self.lock_count[s] = 0
             self.hit("install")
         self.error[parity] = error
         return record
@@ -209,6 +266,9 @@ def segment_config(rng, index, weak_segment, lane):
         "rel_level": rng.randrange(9),
         "rel_time": 0,
         "amplitude": rng.randrange(16),
+        "lock_time": rng.choice([0, 1, 1, 2, rng.randrange(16)]),
+        "lock_mu": rng.randrange(16),
+        "lock_kp": rng.randrange(16),
     }
     if not weak_segment:
         kind = NORMAL_SEGMENTS[index % len(NORMAL_SEGMENTS)]
@@ -232,17 +292,18 @@ def segment_config(rng, index, weak_segment, lane):
     return cfg
 
 
-def steer(weight, pending):
+def steer(lane, pending):
     """The error I that brings slot 0 to STEERED_TARGET two rounds on.
 
-    With p' = (32767, 0) and mu = 4, an error (e, 0) adds rne(32767 e, 15) to
-    wI, and the errors of the last two rounds are still to be applied."""
-    def step(e):
-        return rne(32767 * e, 11 + STEERED_SETTINGS["mu"])
+    With p' = (32767, 0) and mu = 4, an error (e, 0) adds
+    (32767 e + r mod 2^15) >> 15 to wI, with the dither word r of that round,
+    and the errors of the last two rounds are still to be applied."""
+    def step(e, ahead):
+        return hm.dither_shift(32767 * e, 11 + STEERED_SETTINGS["mu"], lane.dither(ahead, 0))
 
-    need = STEERED_TARGET - weight - sum(step(e) for e in pending)
+    need = STEERED_TARGET - lane.wi[0] - sum(step(e, ahead) for ahead, e in enumerate(pending))
     for e in range(max(-32768, need - 2), min(32767, need + 2) + 1):
-        if step(e) == need:
+        if step(e, len(pending)) == need:
             return e
     return -32768 if need < 0 else 32767
 
@@ -252,16 +313,53 @@ def pack(fields):
               ("install_valid", 10, 1), ("install_slot", 11, 3), ("install_freq", 14, 32),
               ("err_valid", 46, 1), ("err_parity", 47, 1), ("err_data", 48, 32),
               ("mu", 80, 4), ("kp", 84, 5), ("ki", 89, 5), ("wmin", 94, 5),
-              ("rel_level", 99, 5), ("rel_time", 104, 8), ("rst", 112, 1)]
+              ("rel_level", 99, 5), ("rel_time", 104, 8), ("rst", 112, 1), ("lock_time", 113, 4),
+              ("lock_mu", 117, 4), ("lock_kp", 121, 4)]
     value = 0
     for name, low, width in layout:
         value |= (fields[name] & ((1 << width) - 1)) << low
     return value
 
 
-def generate(out):
-    rng = random.Random(SEED)
+def gear_rounds(rng, lane):
+    """Rounds of the gear run, at the true 8 and 9 cycle spacing."""
+    rounds = []
+    cfg_at = {}
+    spacing_used = set()
+    start = 6
+    cfg = None
+    for n in range(GEAR_ROUNDS):
+        segment = n // 2048
+        if n % 2048 == 0:
+            lock_time, lock_mu, lock_kp = GEAR_SEGMENTS[segment % len(GEAR_SEGMENTS)]
+            cfg = {"mu": rng.randrange(6, 11), "kp": rng.choice([6, 20, 28]), "ki": rng.choice([31, 20]),
+                   "wmin": rng.randrange(4), "rel_level": 3, "rel_time": 0, "lock_time": lock_time,
+                   "lock_mu": lock_mu, "lock_kp": lock_kp, "amplitude": None}
+            cfg_at[n] = cfg
+        if n > 0:
+            spacing = 20 if n in cfg_at else rng.choice([8, 9])
+            start += spacing
+            spacing_used.add(spacing)
+        install = None
+        if n < 16 and n % 2 == 0:
+            install = (n // 2, rng.getrandbits(32))
+        elif n in GEAR_REINSTALLS:
+            install = (GEAR_REINSTALLS[n], rng.getrandbits(32))
+        amplitude = 1 << rng.randrange(5, 13)
+        error = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
+        record = lane.run(n, n & 1, 0, install, cfg, error)
+        rounds.append({"n": n, "parity": n & 1, "start": start, "release": 0, "install": install,
+                       "error": error, "cfg": dict(cfg), "record": record})
+    return rounds, cfg_at, spacing_used
+
+
+def generate(out, mode):
+    rng = random.Random(SEED if mode == "random" else GEAR_SEED)
     lane = Lane()
+    if mode == "gear":
+        rounds, cfg_at, spacing_used = gear_rounds(rng, lane)
+        return write_vectors(out, rng, lane, rounds, cfg_at, [], spacing_used, mode)
+
     starts = []
     rounds = []
     cfg = segment_config(rng, 0, False, lane)
@@ -358,7 +456,7 @@ def generate(out):
         else:
             error = (sat(rng.randint(-amplitude, amplitude), 16), sat(rng.randint(-amplitude, amplitude), 16))
         if steered and n % 550 >= 215:
-            error = (steer(lane.wi[0], [r["error"][0] for r in rounds[-2:]]), 0)
+            error = (steer(lane, [r["error"][0] for r in rounds[-2:]]), 0)
 
         # a trial round finds weak triggers, so that an install can meet one
         due_before = dict(lane.weak_due)
@@ -385,10 +483,15 @@ def generate(out):
         rounds.append({"n": n, "parity": parity, "start": start, "release": release, "install": install,
                        "error": error, "cfg": dict(cfg), "record": record})
 
+    return write_vectors(out, rng, lane, rounds, cfg_at, resets, spacing_used, mode)
+
+
+def write_vectors(out, rng, lane, rounds, cfg_at, resets, spacing_used, mode):
     # CYCLE VECTORS
-    cycles = starts[-1] + 40
+    cycles = rounds[-1]["start"] + 40
     frames = []
-    current = {"mu": 6, "kp": 4, "ki": 20, "wmin": 4, "rel_level": 3, "rel_time": 0}
+    current = {"mu": 10, "kp": 6, "ki": 31, "wmin": 4, "rel_level": 7, "rel_time": 0, "lock_time": 8, "lock_mu": 2,
+               "lock_kp": 2}
     cfg_cycle = {}
     for index, r in enumerate(rounds):
         if r["n"] in cfg_at or index == 0:
@@ -422,11 +525,11 @@ def generate(out):
         frames.append(pack(fields))
 
     out.mkdir(parents=True, exist_ok=True)
-    (out / "vectors.hex").write_text("".join(f"{v:029x}\n" for v in frames))
+    (out / "vectors.hex").write_text("".join(f"{v:032x}\n" for v in frames))
     (out / "cycles").write_text(f"{cycles}\n")
     expected = [{"start": r["start"], **r["record"]} for r in rounds]
     (out / "expected.json").write_text(json.dumps({"rounds": expected, "resets": resets, "cover": lane.cover,
-                                                   "spacings": sorted(spacing_used)}))
+                                                   "spacings": sorted(spacing_used), "mode": mode}))
     print(f"generated {len(rounds)} rounds in {cycles} cycles")
 
 
@@ -444,6 +547,10 @@ COVER_NEEDED = ["reset", "update", "skip", "install", "release", "weak trigger",
                 "weight at the weak level", "below wmin", "dn saturated high",
                 "dn saturated low", "integrator saturated", "weight saturated"]
 COVER_NEEDED += [f"level {level}" for level in range(20)]
+COVER_NEEDED += ["tick", "locked update", "dither carry"] + [f"gain {k}" for k in range(8)]
+GEAR_COVER_NEEDED = ["update", "install", "tick", "locked update", "lock mu stepping", "lock mu at 15", "lock kp at 31",
+                     "lock count at 15", "install clears a lock count", "dither carry"]
+GEAR_COVER_NEEDED += [f"gain {k}" for k in range(8)]
 
 
 CONTROLS = ["sum_valid", "active", "auto", "wen", "issue_valid"]
@@ -538,7 +645,8 @@ def check(out):
             fail(f"cycle {t}: state write at address {c['waddr']} with no write-back due")
 
     cover = expected["cover"]
-    for name in COVER_NEEDED:
+    needed = GEAR_COVER_NEEDED if expected["mode"] == "gear" else COVER_NEEDED
+    for name in needed:
         if not cover.get(name):
             fail(f"case not reached: {name}")
     for spacing in (8, 9, 20):
@@ -548,20 +656,20 @@ def check(out):
     for text in errors[:20]:
         print(text)
     checked = len(rounds)
-    print(" ".join(f"{name}={cover.get(name, 0)}" for name in COVER_NEEDED))
+    print(" ".join(f"{name}={cover.get(name, 0)}" for name in needed))
     if errors:
-        print(f"lane: {len(errors)} mismatches over {checked} rounds")
+        print(f"lane {expected['mode']}: {len(errors)} mismatches over {checked} rounds")
         return 1
-    print(f"lane: {checked} rounds match")
+    print(f"lane {expected['mode']}: {checked} rounds match")
     return 0
 
 
 def main():
-    if len(sys.argv) != 3 or sys.argv[1] not in ("generate", "check"):
-        raise SystemExit("usage: lane_check.py generate|check FOLDER")
+    if len(sys.argv) not in (3, 4) or sys.argv[1] not in ("generate", "check"):
+        raise SystemExit("usage: lane_check.py generate FOLDER [random|gear] | check FOLDER")
     out = pathlib.Path(sys.argv[2])
     if sys.argv[1] == "generate":
-        generate(out)
+        generate(out, sys.argv[3] if len(sys.argv) == 4 else "random")
         return 0
     return check(out)
 
diff --git a/tests/unit/lane/run.sh b/tests/unit/lane/run.sh
index e0ad89f..4b59d8c 100755
--- a/tests/unit/lane/run.sh
+++ b/tests/unit/lane/run.sh
@@ -6,14 +6,16 @@ root=$(cd "$here/../../.." && pwd)
 out=$root/build/unit/lane
 mkdir -p "$out"
 
-python3 -B "$here/lane_check.py" generate "$out"
-
-rm -f "$out/lane.log"
 verilator --binary --timing --assert -Wno-fatal --build-jobs 4 -O1 \
   --top-module tb_lane -Mdir "$out/obj" \
   "$here/tb_lane.sv" "$root/rtl/sce_lane.sv" "$root/rtl/sce_sine_table.sv" \
   "$root/rtl/sce_sram_state.sv" "$root/tb/macros/fakeregfile_64x64.v" > "$out/build.log"
 
-"$out/obj/Vtb_lane" +vectors="$out/vectors.hex" +log="$out/lane.log" +cycles="$(cat "$out/cycles")"
-
-python3 -B "$here/lane_check.py" check "$out"
+# The random run, then the gear run of 17,000 rounds at the true spacing
+for mode in random gear; do
+  mkdir -p "$out/$mode"
+  python3 -B "$here/lane_check.py" generate "$out/$mode" "$mode"
+  rm -f "$out/$mode/lane.log"
+  "$out/obj/Vtb_lane" +vectors="$out/$mode/vectors.hex" +log="$out/$mode/lane.log" +cycles="$(cat "$out/$mode/cycles")"
+  python3 -B "$here/lane_check.py" check "$out/$mode"
+done
diff --git a/tests/unit/lane/tb_lane.sv b/tests/unit/lane/tb_lane.sv
index 0419ca5..cc728da 100644
--- a/tests/unit/lane/tb_lane.sv
+++ b/tests/unit/lane/tb_lane.sv
@@ -2,13 +2,13 @@
 
 module tb_lane;
 
-  localparam int MAX_CYCLES = 1 << 16;
+  localparam int MAX_CYCLES = 1 << 18;
 
   logic         clk = 1'b0;
   logic         rst;
   logic         rst_start = 1'b1;
-  logic [112:0] vectors [MAX_CYCLES];
-  logic [112:0] vector;
+  logic [124:0] vectors [MAX_CYCLES];
+  logic [124:0] vector;
   int           cycles;
   int           log_file;
   string        vector_path;
@@ -29,6 +29,9 @@ module tb_lane;
   logic [4:0]  wmin;
   logic [4:0]  rel_level;
   logic [7:0]  rel_time;
+  logic [3:0]  lock_time;
+  logic [3:0]  lock_mu;
+  logic [3:0]  lock_kp;
   logic [7:0]  active;
   logic [7:0]  auto_release;
   logic        sum_valid;
@@ -52,6 +55,9 @@ module tb_lane;
     .wmin          (wmin),
     .rel_level     (rel_level),
     .rel_time      (rel_time),
+    .lock_time     (lock_time),
+    .lock_mu       (lock_mu),
+    .lock_kp       (lock_kp),
     .err_valid     (err_valid),
     .err_parity    (err_parity),
     .err_data      (err_data),
@@ -79,6 +85,9 @@ module tb_lane;
   assign rel_level     = vector[103:99];
   assign rel_time      = vector[111:104];
   assign rst           = rst_start || vector[112];
+  assign lock_time     = vector[116:113];
+  assign lock_mu       = vector[120:117];
+  assign lock_kp       = vector[124:121];
 
   // RUN
   // Inputs change at the falling edge, and the outputs of the cycle are
