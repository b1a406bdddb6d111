diff --git a/doc/interface.rst b/doc/interface.rst
index d36f414..4d4a224 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -183,18 +183,18 @@ Addresses are byte offsets. Reset values apply after a main reset.
    * - 0x008
      - ``LOOP``
      - RW
-     - 0x0014_0406
+     - 0x001F_060A
      - [3:0] ``mu_shift``, [12:8] ``kp_shift``, [20:16] ``ki_shift``
    * - 0x00C
      - ``WEAK``
      - RW
-     - 0x0000_0304
+     - 0x0000_0704
      - [4:0] ``wmin``, [12:8] ``rel_level``, [23:16] ``rel_time``
        (0 turns the weak release off)
    * - 0x010
      - ``SEARCH``
      - RW
-     - 0x0008_0020
+     - 0x00A0_0020
      - [7:0] ``window`` (bins each side of DC), [23:16] ``settle``
        (decimated samples)
    * - 0x014
@@ -254,6 +254,13 @@ Addresses are byte offsets. Reset values apply after a main reset.
      - 
      - [4:0] slot, [11:8] entry; a write installs ``INSTALL_FREQ`` in that
        slot for that entry (a slot at or above 8 * LANES is ignored); reads 0
+   * - 0x03C
+     - ``LOCK``
+     - RW
+     - 0x0002_0208
+     - [3:0] ``lock_time`` (units of 1,024 rounds, 0 keeps every slot in
+       the wide gear), [11:8] ``lock_mu``, [19:16] ``lock_kp`` (steps
+       added to ``mu_shift`` and ``kp_shift``, one a tick after the lock)
    * - 0x040 + 4i
      - ``HARM[i]``, i = 0 to 15
      - RW
@@ -319,3 +326,11 @@ installed within one bin of its true frequency, is suppressed by at least
 30 dB in the cleaned output within 20,000 samples of the install. A spur at
 -30 dBFS within one bin of an enabled harmonic entry's word is found by the
 search and handed off from its first record.
+
+At the reset values the slot also holds its spur against noise and a near
+spur. With a spur S at -30 dBFS installed one bin from its true frequency,
+and white noise at -30 dBFS, or an uncancelled spur of equal level 16 bins
+from S, or both, S's slot stays within 0.5 bin of S from sample 20,000 on,
+and S is suppressed by at least 30 dB with the near spur alone and by at
+least 20 dB with noise, measured on S's frequency over the last 100,000 of
+200,000 samples.
diff --git a/doc/plan.rst b/doc/plan.rst
index d4c13cd..3696fbb 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -185,19 +185,23 @@ In round n an active slot does the following, with ``p = table(phi)``:
 * estimate ``estI = rne(wI*pI - wQ*pQ, 19)`` and
   ``estQ = rne(wI*pQ + wQ*pI, 19)`` (18 bits each)
 * phase ``phi(n+1) = phi(n) + f(n)`` (before this round's frequency update)
-* update, only when the slot's skip count is 0, with ``e = e(n-2)`` and
-  ``p' = p_s(n-2)``:
+* update, only when the slot's skip count is 0, with ``e = e(n-2)``,
+  ``p' = p_s(n-2)``, the slot's dither word ``r`` and its gear's shifts
+  ``mu`` and ``kp`` (below):
 
   - ``gI = eI*p'I + eQ*p'Q`` and ``gQ = eQ*p'I - eI*p'Q`` (``e * conj(p')``)
-  - ``wI' = sat20(wI + rne(gI, 11 + mu_shift))``, likewise ``wQ'``
+  - ``wI' = sat20(wI + ((gI + r[sh-1:0]) >> sh))`` and
+    ``wQ' = sat20(wQ + ((gQ + r[sh+5:6]) >> sh))`` with ``sh = 11 + mu`` and
+    an arithmetic shift
   - discriminator ``d = wQ'*wI - wI'*wQ``, which is ``Im(w' * conj(w))``
-  - ``m = max(|wI|, |wQ|)`` of the old weight. If ``m < 2^wmin``, then
-    ``dn = 0``. Otherwise ``L = floor(log2(m))`` and
-    ``dn = sat24(rne(d * 2^24, 2L))``. This divides the rotation by about
-    ``|w|^2``, so the loop gain is the same for weak and strong spurs within
-    a factor of 8.
+  - ``a = max(|wI|, |wQ|)`` and ``b = min(|wI|, |wQ|)`` of the old weight. If
+    ``a < 2^wmin``, then ``dn = 0``. Otherwise
+    ``mag = a + (b >> 1) - (a >> 4)``, ``L = floor(log2(mag))``,
+    ``frac = ((mag << 3) >> L) & 7`` and
+    ``dn = sat24(rne(d * R[frac] * 2^25, 2L + 6))`` with
+    ``R = 57, 45, 37, 31, 26, 22, 19, 17``.
   - ``I' = sat24(I + rne(dn, ki_shift))``
-  - ``f' = f + rne(dn, kp_shift) + I'`` modulo 2^32, both terms sign-extended
+  - ``f' = f + rne(dn, kp) + I'`` modulo 2^32, both terms sign-extended
 
 * when the skip count is above 0, ``w``, ``I`` and ``f`` are kept and the
   count falls by 1
@@ -210,6 +214,71 @@ In round n an active slot does the following, with ``p = table(phi)``:
 An inactive slot adds nothing to the estimate, writes nothing back, and keeps
 its phase and frequency.
 
+Loop gears
+~~~~~~~~~~
+
+A slot acquires in the wide gear and tracks in the lock gear. Its gear is
+set by a lock count (4 bits per slot, saturating at 15), which an install
+clears and which steps at the end of every round n with
+``n mod 1024 = 1023`` (n counts rounds from the main reset). The slot is
+locked in a round when ``lock_time`` is not 0 and the count at the start of
+that round is at least ``lock_time``, so a slot makes
+``(lock_time - 1) * 1024 + 1`` to ``lock_time * 1024 + 1`` updates in the wide
+gear after its install. The wide gear uses
+``mu_shift`` and ``kp_shift`` as set. In the lock gear, with
+``k = count - lock_time + 1`` the ticks since the lock,
+``mu = min(mu_shift + min(lock_mu, k), 15)`` and
+``kp = min(kp_shift + min(lock_kp, k), 31)``, so each loop narrows by a
+factor of 2 a tick until it reaches its lock setting. ``ki_shift`` is the
+same in every gear.
+
+Each lane has a 32-bit LFSR for the dither, reset to ``0xACE1_2468``. It
+steps once for every slot issue, eight times a round whatever the slots do,
+as a right shift that XORs ``0x8020_0003`` into the state when the bit
+shifted out is 1. The update of slot s uses the state after that lane's
+(s + 1)-th step of the round. Every lane starts from the same state, so the
+lanes' dither words are equal, which is harmless because each lane has its
+own error products.
+
+Rounds overlap, since slot 0 of round n + 1 issues before slot 7 of round n
+writes back. The dither word and the tick are therefore captured for each
+slot at its issue and travel with it, and ``lock_count[s]`` is written with
+slot s's own write-back.
+
+We chose these settings and the arithmetic for four reasons, all found in
+the reference model:
+
+* The weight loop is a notch about ``2^-mu_shift`` rad per sample wide. At
+  ``mu_shift = 6`` that is about 80 bins, so an uncancelled spur 16 bins away
+  is tracked by the same weight, the weight beats, and its phase turns at the
+  mean of the two spurs, which the frequency loop follows. The wide gear's
+  ``mu_shift = 10`` gives a notch of about 5 bins and the lock gear's 12
+  about 1.3 bins.
+* A power-of-two normalization changes the gain by up to 4 times as ``|w|``
+  crosses a power of two, which at -30 dBFS happens all the time. Noise and
+  the beat then move the gain in step with the phase they add, and that
+  rectifies into a frequency bias. The magnitude estimate ``mag`` is within
+  7% of ``|w|``, and ``R`` divides by its square to 3 bits, so the gain stays
+  between 0.75 and 1.28 of the exact one at every size and angle.
+* Narrowing both loops by 4 times at once left the weight behind by the
+  frequency error that the wide gear leaves beside a near spur (0.25 to
+  0.4 bin), and suppression fell to 13 dB for 12,000 samples. One step a
+  tick lets the frequency loop take up each step, and the dip stays above
+  17 dB.
+* With a narrow weight loop, ``rne`` rounds every step below half an LSB to
+  zero, and the canceller stalls near 29 dB. The dither makes the rounding
+  unbiased, so small errors still move the weight on average.
+
+``ki_shift = 31`` leaves the integrator at 0 at the reset values, since one
+LSB of ``I`` is a ramp that the lock gear follows only with an error of about
+0.04 bin. Software can still use the integrator for drifting spurs.
+
+Two reset values follow from the slower wide gear. ``SEARCH.settle`` is 160
+(5,120 samples), since a spur handed off needs about 3,500 samples to reach
+30 dB and a record that starts sooner sees its acquisition as a spread of
+power around it. ``WEAK.rel_level`` is 7, since the dither lets the weight
+of an empty slot wander by up to about 60 LSB.
+
 The output stage forms ``y = sat16(x - sum)`` for I and Q, where ``sum`` is
 the total of the lane sums (no narrowing before it), and ``e(n) = y(n)``.
 ``cln_data = {yI, yQ}``.
@@ -365,12 +434,17 @@ Hand-off
 After the search the control unit computes, for each candidate, the set of
 slots that exclude it, from the slot words as they stand then (a software
 install during a record's search may or may not count): slot g excludes a candidate of entry e when g was
-installed for entry e and its installed word is within 2 bins
-(``|word - slot word| <= 2^18``, modulo 2^32 and signed) of the candidate.
-In round m the first candidate whose excluding slots are all inactive in
-round m is eligible. Only that one is handed off, because leakage of a strong
-untapered tone raises false maxima many bins away, and the discard and
-settling that follow remove the leakage before the next record.
+installed for entry e and its installed word is within 3 bins
+(``|word - slot word| <= 3 * 2^17``, modulo 2^32 and signed) of the
+candidate. In round m the strongest candidate is eligible when its excluding
+slots are all inactive in round m, and no other candidate is. Only that one
+is handed off, because leakage of a strong untapered tone raises false maxima
+many bins away, and the discard and settling that follow remove the leakage
+before the next record. For the same reason a record whose strongest
+candidate is excluded hands nothing off, since its weaker maxima are often
+that spur's leakage. Two slots closer than 3 bins disturb each other's
+frequency loops in the narrow gears (about 25 dB at 2 bins), so the search
+never places one there, and software should not either.
 
 The eligible candidate goes to the lowest-numbered slot that is inactive in
 round m (slot ``g = 8 * lane + s``), and sets ``EVENT.handoff``. With no slot
@@ -496,7 +570,8 @@ reset, active high. Cycle numbers are those of the round timing above.
      - lanes to control
      - one-cycle pulse when a weak-weight release applies
    * - ``mu_shift[3:0]``, ``kp_shift[4:0]``, ``ki_shift[4:0]``,
-       ``wmin[4:0]``, ``rel_level[4:0]``, ``rel_time[7:0]``
+       ``wmin[4:0]``, ``rel_level[4:0]``, ``rel_time[7:0]``,
+       ``lock_time[3:0]``, ``lock_mu[3:0]``, ``lock_kp[3:0]``
      - control to lanes
      - register values
    * - ``acq_run``, ``acq_word[31:0]``
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 12cff7c..0dd402c 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,6 +10,7 @@ sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
 import hawkhurst_model as hm  # noqa: E402
 
 BIN = 1 << 17
+SETTLE = (hm.SEARCH_RESET >> 16) & 0xFF
 FULL_SCALE = 32767
 LANES = 2
 README = "Generated by model/gen_cases.py from the reference model; do not edit.\n"
@@ -215,7 +216,7 @@ def case_search():
     entry_word = 0x2345_0000
     spur = word_near(entry_word, 0.3)
     other_word = 0x9876_5432
-    restart = hm.RECORD_SAMPLES - 1 + hm.DUE_DELAY + 1 + 32 * 8
+    restart = hm.RECORD_SAMPLES - 1 + hm.DUE_DELAY + 1 + 32 * SETTLE
     third_start = restart + hm.RECORD_SAMPLES
     known = word_near(entry_word, 7.6)
     signal = Signal()
@@ -295,7 +296,7 @@ def case_two_entries():
     case.read(hm.SLOT_FREQ_BASE, case.model.slot_freq[0])
     check_word(case, 0, spurs[0])
 
-    second_due = first_due + 1 + 32 * 8 + hm.RECORD_SAMPLES - 1 + hm.DUE_DELAY
+    second_due = first_due + 1 + 32 * SETTLE + hm.RECORD_SAMPLES - 1 + hm.DUE_DELAY
     case.run_to_round(second_due + 2, spacing)
     assert due_round(case, entries[1]) == second_due
     case.read(hm.ACTIVE, slot_bits(0, 1))
@@ -395,7 +396,7 @@ def case_release():
 
     case = Case("release", signal, seed=7)
     model = case.model
-    case.write(hm.WEAK, 0x0001_0304)
+    case.write(hm.WEAK, 0x0001_0704)
     case.write(hm.IRQ_ENABLE, hm.EVENT_RELEASE)
     spacing = EightNine()
     case.install(0, words[0], 1)
@@ -459,7 +460,7 @@ def case_overrun():
         hm.ID: 0x5CE00000 + LANES, hm.CTRL: 0, hm.LOOP: hm.LOOP_RESET, hm.WEAK: hm.WEAK_RESET,
         hm.SEARCH: hm.SEARCH_RESET, hm.THRESHOLD: hm.THRESHOLD_RESET, hm.STATUS: 0,
         hm.EVENT: 0, hm.IRQ_ENABLE: 0, hm.ACTIVE: 0, hm.RELEASE: 0, hm.HARM_ENABLE: 0,
-        hm.PLAN: 0, hm.INSTALL_FREQ: 0, hm.INSTALL: 0,
+        hm.PLAN: 0, hm.INSTALL_FREQ: 0, hm.INSTALL: 0, hm.LOCK: hm.LOCK_RESET,
     }
     for address, value in resets.items():
         case.read(address, value)
@@ -471,7 +472,7 @@ def case_overrun():
 
     masks = {
         hm.CTRL: 0, hm.LOOP: hm.LOOP_MASK, hm.WEAK: hm.WEAK_MASK, hm.SEARCH: hm.SEARCH_MASK,
-        hm.THRESHOLD: hm.MASK32, hm.IRQ_ENABLE: 0x1F, hm.INSTALL_FREQ: hm.MASK32,
+        hm.THRESHOLD: hm.MASK32, hm.IRQ_ENABLE: 0x1F, hm.INSTALL_FREQ: hm.MASK32, hm.LOCK: hm.LOCK_MASK,
     }
     for address, mask in masks.items():
         case.write(address, 0xFFFF_FFFE if address == hm.CTRL else hm.MASK32)
@@ -509,6 +510,16 @@ def case_overrun():
     case.read(hm.EVENT, hm.EVENT_OVERRUN)
     case.read(hm.ACTIVE, slot_bits(1))
     case.read(hm.SLOT_FREQ_BASE + 4 * 20, 0)
+
+    # every slot's word and entry register takes each bit both ways
+    words = [((0x0F0F_3355 << g | 0x0F0F_3355 >> (32 - g)) & hm.MASK32) ^ (hm.MASK32 if g % 2 else 0)
+             for g in range(LANES * 8)]
+    for g, word in enumerate(words):
+        case.install(g, word, g)
+        case.run(2)
+    for g, word in enumerate(words):
+        case.read(hm.SLOT_FREQ_BASE + 4 * g, word)
+        case.read(hm.SLOT_ENTRY_BASE + 4 * g, g & 0xF)
     assert sum(1 for value in case.exp if not value >> 32) >= 10
     return case
 
diff --git a/model/hawkhurst_model.py b/model/hawkhurst_model.py
index 0261982..0dbb8de 100644
--- a/model/hawkhurst_model.py
+++ b/model/hawkhurst_model.py
@@ -29,18 +29,21 @@ HARM_ENABLE = 0x02C
 PLAN = 0x030
 INSTALL_FREQ = 0x034
 INSTALL = 0x038
+LOCK = 0x03C
 HARM_BASE = 0x040
 SLOT_FREQ_BASE = 0x080
 SLOT_ENTRY_BASE = 0x100
 
-LOOP_RESET = 0x00140406
-WEAK_RESET = 0x00000304
-SEARCH_RESET = 0x00080020
+LOOP_RESET = 0x001F060A
+WEAK_RESET = 0x00000704
+SEARCH_RESET = 0x00A00020
 THRESHOLD_RESET = 0x00001000
+LOCK_RESET = 0x00020208
 
 LOOP_MASK = 0x001F1F0F
 WEAK_MASK = 0x00FF1F1F
 SEARCH_MASK = 0x00FF00FF
+LOCK_MASK = 0x000F0F0F
 
 EVENT_HANDOFF = 1 << 0
 EVENT_RELEASE = 1 << 1
@@ -48,6 +51,12 @@ EVENT_OVERRUN = 1 << 2
 EVENT_FULL = 1 << 3
 EVENT_DROPPED = 1 << 4
 
+LFSR_RESET = 0xACE12468
+LFSR_TAPS = 0x80200003
+TICK_ROUNDS = 1024
+EXCLUDE_RANGE = 3 << 17
+NORM_RECIPROCAL = [57, 45, 37, 31, 26, 22, 19, 17]
+
 
 # ARITHMETIC
 def rne(x, s):
@@ -67,6 +76,27 @@ def signed32(x):
     return x - (1 << 32) if x & 0x80000000 else x
 
 
+def lfsr_step(state):
+    lsb = state & 1
+    state >>= 1
+    return state ^ LFSR_TAPS if lsb else state
+
+
+def dither_shift(x, s, r):
+    return (x + (r & ((1 << s) - 1))) >> s
+
+
+def normalize(d, w_i, w_q, wmin):
+    a = max(abs(w_i), abs(w_q))
+    if a < 1 << wmin:
+        return 0
+    b = min(abs(w_i), abs(w_q))
+    mag = a + (b >> 1) - (a >> 4)
+    top = mag.bit_length() - 1
+    frac = ((mag << 3) >> top) & 7
+    return sat(rne(d * NORM_RECIPROCAL[frac] << 25, 2 * top + 6), 24)
+
+
 def split(word):
     i = (word >> 16) & 0xFFFF
     q = word & 0xFFFF
@@ -194,6 +224,7 @@ class Model:
         self.weak = WEAK_RESET
         self.search = SEARCH_RESET
         self.threshold = THRESHOLD_RESET
+        self.lock = LOCK_RESET
         self.event = 0
         self.irq_enable = 0
         self.harm_enable = 0
@@ -212,6 +243,8 @@ class Model:
         self.integ = [0] * count
         self.skip = [0] * count
         self.weak_count = [0] * count
+        self.lock_count = [0] * count
+        self.lfsr = [LFSR_RESET] * self.lanes
         self.history = [[(0, 0)] * count, [(0, 0)] * count]
         self.error = [(0, 0), (0, 0)]
         self.release_next = set()
@@ -269,6 +302,8 @@ class Model:
                     self.entry_written(e)
         elif address == INSTALL_FREQ:
             self.install_freq = data
+        elif address == LOCK:
+            self.lock = data & LOCK_MASK
         elif address == INSTALL:
             slot = data & 0x1F
             entry = (data >> 8) & 0xF
@@ -287,7 +322,7 @@ class Model:
 
     def mapped(self, address):
         address &= 0xFFC
-        if address <= INSTALL:
+        if address <= LOCK:
             return True
         if HARM_BASE <= address < HARM_BASE + 4 * ENTRIES:
             return True
@@ -323,6 +358,8 @@ class Model:
             return self.plan
         if address == INSTALL_FREQ:
             return self.install_freq
+        if address == LOCK:
+            return self.lock
         if HARM_BASE <= address < HARM_BASE + 4 * ENTRIES:
             return self.harm[(address - HARM_BASE) >> 2]
         if SLOT_FREQ_BASE <= address < SLOT_FREQ_BASE + 4 * MAX_SLOTS:
@@ -380,6 +417,9 @@ class Model:
         rel_time = (self.weak >> 16) & 0xFF
         return mu, kp, ki, wmin, rel_level, rel_time
 
+    def lock_fields(self):
+        return self.lock & 0xF, (self.lock >> 8) & 0xF, (self.lock >> 16) & 0xF
+
     # one rx_valid strobe
     def strobe(self, gap, data):
         if self.since is not None:
@@ -396,8 +436,18 @@ class Model:
         n = self.round
         parity = n & 1
         mu, kp, ki, wmin, rel_level, rel_time = self.fields()
+        lock_time, lock_mu, lock_kp = self.lock_fields()
         trace = self.tracing()
 
+        # dither words: each lane's LFSR steps once per slot issue, eight times a round
+        dither = []
+        for lane in range(self.lanes):
+            state = self.lfsr[lane]
+            for _ in range(8):
+                state = lfsr_step(state)
+                dither.append(state)
+            self.lfsr[lane] = state
+
         # releases at round start
         for g in sorted(self.release_next):
             if self.active[g]:
@@ -458,7 +508,6 @@ class Model:
         e_i, e_q = self.error[parity]
         history = self.history[parity]
         weak_limit = 1 << rel_level
-        dn_limit = 1 << wmin
         weak_target = 256 * rel_time
         for g, (k, p_i, p_q, est_i, est_q) in estimates.items():
             w_i = self.wi[g]
@@ -466,19 +515,22 @@ class Model:
             f_old = self.freq[g]
             m = max(abs(w_i), abs(w_q))
             dn = None
+            # the lock gear narrows each loop one step a tick, up to its setting
+            locked = lock_time != 0 and self.lock_count[g] >= lock_time
+            steps = self.lock_count[g] - lock_time + 1 if locked else 0
+            mu_slot = min(mu + min(lock_mu, steps), 15)
+            kp_slot = min(kp + min(lock_kp, steps), 31)
             if self.skip[g] == 0:
                 h_i, h_q = history[g]
                 g_i = e_i * h_i + e_q * h_q
                 g_q = e_q * h_i - e_i * h_q
-                new_i = sat(w_i + rne(g_i, 11 + mu), 20)
-                new_q = sat(w_q + rne(g_q, 11 + mu), 20)
+                r = dither[g]
+                new_i = sat(w_i + dither_shift(g_i, 11 + mu_slot, r), 20)
+                new_q = sat(w_q + dither_shift(g_q, 11 + mu_slot, r >> 6), 20)
                 d = new_q * w_i - new_i * w_q
-                if m < dn_limit:
-                    dn = 0
-                else:
-                    dn = sat(rne(d << 24, 2 * (m.bit_length() - 1)), 24)
+                dn = normalize(d, w_i, w_q, wmin)
                 self.integ[g] = sat(self.integ[g] + rne(dn, ki), 24)
-                self.freq[g] = (f_old + rne(dn, kp) + self.integ[g]) & MASK32
+                self.freq[g] = (f_old + rne(dn, kp_slot) + self.integ[g]) & MASK32
                 self.wi[g] = new_i
                 self.wq[g] = new_q
             else:
@@ -502,6 +554,11 @@ class Model:
 
         self.error[parity] = (y_i, y_q)
 
+        # lock counts step in the last round of every 1,024
+        if n % TICK_ROUNDS == TICK_ROUNDS - 1:
+            for g in range(self.slots):
+                self.lock_count[g] = min(self.lock_count[g] + 1, 15)
+
         # install replaces the write-back
         if install is not None:
             g, freq, entry, source = install
@@ -511,6 +568,7 @@ class Model:
             self.wq[g] = 0
             self.integ[g] = 0
             self.weak_count[g] = 0
+            self.lock_count[g] = 0
             self.skip[g] = 2
             self.active[g] = True
             self.slot_freq[g] = freq & MASK32
@@ -529,13 +587,15 @@ class Model:
             self.event |= EVENT_DROPPED
             self.note(f"dropped record entry {record['entry']} done {record['done']}")
             return None
+        # only the strongest candidate can be handed off: weaker maxima beside
+        # an excluded one are often its leakage
         chosen = None
         excluded = []
-        for candidate in record["candidates"]:
+        for candidate in record["candidates"][:1]:
             word = (record["word"] + candidate["offset"]) & MASK32
             blocking = [g for g in range(self.slots)
                         if self.active[g] and self.slot_entry[g] == record["entry"]
-                        and abs(signed32(word - self.slot_freq[g])) <= 1 << 18]
+                        and abs(signed32(word - self.slot_freq[g])) <= EXCLUDE_RANGE]
             if not blocking:
                 chosen = word
                 break
diff --git a/model/test_model.py b/model/test_model.py
index 4bab4c5..272b1a6 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -253,3 +253,68 @@ def test_frequency_loop_pulls_in_strong_and_weak_spurs(amplitude):
     # Spurs 40 dB apart with the same frequency error must both be pulled in
     # by one gain setting, which needs the discriminator's normalization.
     assert frequency_error_bins(amplitude, 1.0) < 0.1
+
+
+# LOCK GEAR
+def test_lock_register_resets_and_masks():
+    model = hm.Model(2)
+    assert model.apb_read(hm.LOCK) == hm.LOCK_RESET
+    assert model.apb_read(hm.LOOP) == 0x001F060A
+    assert model.apb_write(hm.LOCK, 0xFFFFFFFF)
+    assert model.apb_read(hm.LOCK) == 0x000F0F0F
+
+
+def test_lfsr_has_full_period_start():
+    state = hm.LFSR_RESET
+    seen = set()
+    for _ in range(100000):
+        state = hm.lfsr_step(state)
+        assert state not in seen and state != 0
+        seen.add(state)
+
+
+def test_normalization_gain_is_even():
+    # one rotation of 2^-10 rad gives the same step within -26% and +29% at any size and angle
+    steps = []
+    for size in (256, 1000, 16577, 157283, 300000):
+        for angle in range(0, 91):
+            w = size * cmath.exp(1j * math.radians(angle))
+            w_i, w_q = round(w.real), round(w.imag)
+            d = round((w_i * w_i + w_q * w_q) * 2 ** -10)
+            steps.append(hm.normalize(d, w_i, w_q, 4) / 2 ** 15)
+    assert 0.74 < min(steps) and max(steps) < 1.29
+
+
+def tracking(noise, near_spur, samples=200000, seed=5):
+    word = 0x1234_5678
+    amplitude = gen_cases.dbfs(-30)
+    near = gen_cases.word_near(word, 16)
+    rng = random.Random(seed)
+    sigma = amplitude / math.sqrt(2)
+    model = hm.Model(2)
+    model.apb_write(hm.INSTALL_FREQ, gen_cases.word_near(word, 1.0))
+    model.apb_write(hm.INSTALL, 0)
+    worst = 0.0
+    x_sum = y_sum = 0j
+    for n in range(samples):
+        angle = 2 * math.pi * ((word * n) & hm.MASK32) / 2 ** 32
+        value = amplitude * cmath.exp(1j * (angle + 0.3))
+        if near_spur:
+            value += amplitude * cmath.exp(1j * (2 * math.pi * ((near * n) & hm.MASK32) / 2 ** 32 + 1.1))
+        if noise:
+            value += complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
+        x = hm.join(hm.sat(round(value.real), 16), hm.sat(round(value.imag), 16))
+        _, y = model.strobe(8, x)
+        if n >= 20000:
+            worst = max(worst, abs(hm.signed32(model.freq[0] - word)) / gen_cases.BIN)
+        if n >= samples - 100000:
+            turn = cmath.exp(-1j * angle)
+            x_sum += complex(*hm.split(x)) * turn
+            y_sum += complex(*hm.split(y)) * turn
+    return worst, 20 * math.log10(abs(x_sum) / abs(y_sum))
+
+
+@pytest.mark.parametrize("noise, near_spur, floor_db", [(True, False, 20), (False, True, 30), (True, True, 20)])
+def test_tracking_holds_against_noise_and_near_spur(noise, near_spur, floor_db):
+    worst, suppression = tracking(noise, near_spur)
+    assert worst < 0.5 and suppression >= floor_db
