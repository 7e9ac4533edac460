--- a/model/sarnen_cpr.py
+++ b/model/sarnen_cpr.py
@@ -1,5 +1,6 @@
 """Advance-level reference model of the Sarnen-CPR core, bit-exact to the interface specification."""
 
+from collections import Counter
 from dataclasses import dataclass
 
 JONES_WIDTH = 8
@@ -16,6 +17,21 @@
 NORTH_PAIR = (1, 2)
 SOUTH_PAIR = (0, 3)
 
+# Register addresses that the model serves
+ADDR_STATUS = 0x08
+ADDR_ADV_COUNT = 0x0B
+ADDR_SNAPSHOT = 0x0E
+ADDR_REVISION = 0x0F
+ADDR_ESTIMATE11 = 0x10
+ADDR_ESTIMATE12 = 0x11
+ADDR_ESTIMATE21 = 0x12
+ADDR_ESTIMATE22 = 0x13
+ADDR_ESTIMATE_ADV = 0x14
+SNAPSHOT_ADDRESSES = (ADDR_ESTIMATE11, ADDR_ESTIMATE12, ADDR_ESTIMATE21, ADDR_ESTIMATE22, ADDR_ESTIMATE_ADV)
+
+# value of REVISION on the tapeout revision
+REVISION = 1
+
 
 def rnd(x, s):
     return (x + (1 << (s - 1))) >> s
@@ -39,6 +55,11 @@
     return 2 * seed_value(width) ** 2
 
 
+def estimate_word(real, imaginary):
+    """ESTIMATEkl: the real part in [15:0] and the imaginary part in [31:16], each sign-extended to 16 bits."""
+    return ((imaginary & 0xFFFF) << 16) | (real & 0xFFFF)
+
+
 @dataclass(frozen=True)
 class Settings:
     window_code: int = 3
@@ -345,6 +366,11 @@
         self.n = 0
         self.Q = 0
 
+        # snapshot registers
+        self.snapshot_estimate = (0,) * 8
+        self.snapshot_number = 0
+        self.snapshot_valid = False
+
         # per-advance trace, index a
         self.estimates = [self.E]
         self.gains = [self.G]
@@ -420,6 +446,37 @@
         self.encoded_gains.append(self.GB)
         self.live_flags.append(self.live)
 
+    def write(self, address, value):
+        """A register write stored after the last advance.
+
+        A write stored on the edge of an advance sees the state before that advance, so it is called ahead of
+        advance(). Of the writable registers only SNAPSHOT is held here; settings and restarts come in as Settings.
+        """
+        if address != ADDR_SNAPSHOT:
+            raise ValueError(f"write to 0x{address:02x} is not modelled")
+        if value & 1:
+            self.snapshot_estimate = self.E
+            self.snapshot_number = self.number & 0xFFFFFFFF
+            self.snapshot_valid = True
+
+    def read(self, address):
+        """A register as read now. STATUS holds only bits 2 and 3 here, since the deskew and the pending
+        restart are not modelled."""
+        if address == ADDR_STATUS:
+            return (int(self.snapshot_valid) << 3) | (int(self.live) << 2)
+        if address == ADDR_ADV_COUNT:
+            return self.number & 0xFFFFFFFF
+        if address == ADDR_SNAPSHOT:
+            return 0
+        if address == ADDR_REVISION:
+            return REVISION
+        if ADDR_ESTIMATE11 <= address <= ADDR_ESTIMATE22:
+            c = 2 * (address - ADDR_ESTIMATE11)
+            return estimate_word(self.snapshot_estimate[c], self.snapshot_estimate[c + 1])
+        if address == ADDR_ESTIMATE_ADV:
+            return self.snapshot_number
+        raise ValueError(f"read of 0x{address:02x} is not modelled")
+
 
 @dataclass
 class Result:
@@ -431,21 +488,31 @@
     encoded_gains: list
     live: list
     decisions: list
+    snapshot_reads: list
 
 
-def run(lanes, settings=Settings(), restarts=(), width=JONES_WIDTH):
+def run(lanes, settings=Settings(), restarts=(), width=JONES_WIDTH, snapshots=()):
     """Run the core over per-lane word lists (after the discards), one advance per word.
 
     restarts is a list of (advance number, Settings). Traces are indexed by advance number, with index 0 the
-    reset state.
+    reset state. snapshots lists advance numbers n, each a SNAPSHOT write stored after advance n and no later
+    than the edge of advance n+1; snapshot_reads holds ESTIMATE11 to ESTIMATE_ADV as read after each of them.
     """
     count = len(lanes[0])
     if any(len(lane) != count for lane in lanes):
         raise ValueError("lanes differ in length")
+    if any(not 0 <= n <= count for n in snapshots):
+        raise ValueError(f"snapshot outside advances 0 to {count}")
     restart_at = dict(restarts)
+    snapshots_after = Counter(snapshots)
     core = SarnenCpr(settings, width)
-    for a in range(1, count + 1):
-        core.advance([lane[a - 1] for lane in lanes], restart_at.get(a))
+    snapshot_reads = []
+    for a in range(count + 1):
+        for _ in range(snapshots_after[a]):
+            core.write(ADDR_SNAPSHOT, 1)
+            snapshot_reads.append(tuple(core.read(address) for address in SNAPSHOT_ADDRESSES))
+        if a < count:
+            core.advance([lane[a] for lane in lanes], restart_at.get(a + 1))
     parts = core.partitions
     return Result(
         outputs=[part.outputs for part in parts],
@@ -456,4 +523,5 @@
         encoded_gains=core.encoded_gains,
         live=core.live_flags,
         decisions=[part.decisions for part in parts],
+        snapshot_reads=snapshot_reads,
     )
--- /dev/null
+++ b/model/test_snapshot.py
@@ -0,0 +1,158 @@
+"""Snapshot of the estimate: ESTIMATE11 to ESTIMATE_ADV and STATUS[3]."""
+
+import unittest
+
+from sarnen_cpr import (ADDR_ADV_COUNT, ADDR_REVISION, ADDR_SNAPSHOT, ADDR_STATUS, JONES_WIDTH, SNAPSHOT_ADDRESSES,
+                        SarnenCpr, Settings, estimate_word, run, seed_estimate)
+from stimulus import Channel, generate
+
+CHANNEL = Channel(polarization_angle=10.0, polarization_phase=20.0, common_phase=10.0,
+                  common_phase_rate=0.02, noise=1.0)
+SNAPSHOT_VALID = 1 << 3
+ESTIMATE_LIVE = 1 << 2
+WORDS = 300
+
+
+def expected_reads(e, number):
+    return tuple(estimate_word(e[2 * m], e[2 * m + 1]) for m in range(4)) + (number,)
+
+
+def snapshot_reads(core):
+    return tuple(core.read(address) for address in SNAPSHOT_ADDRESSES)
+
+
+class SnapshotTest(unittest.TestCase):
+
+    def setUp(self):
+        self.stimulus = generate(seed=41, words_per_lane=WORDS, channel=CHANNEL)
+        self.settings = Settings(window_code=3)
+        self.plain = run(self.stimulus.words, self.settings)
+
+    def lane_words(self, a):
+        return [lane[a - 1] for lane in self.stimulus.words]
+
+    def core_after(self, count, restarts=()):
+        core = SarnenCpr(self.settings)
+        restart_at = dict(restarts)
+        for a in range(1, count + 1):
+            core.advance(self.lane_words(a), restart_at.get(a))
+        return core
+
+    def test_register_word_sign_extends(self):
+        self.assertEqual(estimate_word(102, 0), 0x00000066)
+        self.assertEqual(estimate_word(-1, 2), 0x0002FFFF)
+        self.assertEqual(estimate_word(102, -102), 0xFF9A0066)
+        limit = (1 << (JONES_WIDTH - 1)) - 1
+        self.assertEqual(estimate_word(-limit, limit), (limit << 16) | (0x10000 - limit))
+
+    def test_mid_traffic_copy_is_the_estimate_of_its_advance(self):
+        numbers = (150, 151, 233, WORDS)
+        taken = run(self.stimulus.words, self.settings, snapshots=numbers)
+        self.assertEqual(taken.outputs, self.plain.outputs)
+        self.assertEqual(taken.estimates, self.plain.estimates)
+        self.assertNotEqual(self.plain.estimates[150], self.plain.estimates[151])
+        self.assertTrue(any(c < 0 for c in self.plain.estimates[233]), "a negative coefficient is read back")
+        for n, reads in zip(numbers, taken.snapshot_reads):
+            self.assertTrue(self.plain.live[n])
+            self.assertEqual(reads, expected_reads(self.plain.estimates[n], n), f"snapshot after advance {n}")
+
+    def test_snapshot_on_an_advance_edge_takes_the_estimate_before_it(self):
+        core = self.core_after(180)
+        core.write(ADDR_SNAPSHOT, 1)
+        core.advance(self.lane_words(181))
+        self.assertNotEqual(core.E, self.plain.estimates[180])
+        self.assertEqual(snapshot_reads(core), expected_reads(self.plain.estimates[180], 180))
+        self.assertEqual(core.read(ADDR_ADV_COUNT), 181)
+
+    def test_snapshot_while_stalled(self):
+        core = self.core_after(200)
+        core.write(ADDR_SNAPSHOT, 1)
+        first = snapshot_reads(core)
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(snapshot_reads(core), first)
+        self.assertEqual(first, expected_reads(core.E, core.number))
+        self.assertEqual(first[-1], core.read(ADDR_ADV_COUNT))
+
+    def test_snapshot_before_the_estimate_is_live_gives_the_seed(self):
+        taken = run(self.stimulus.words, self.settings, snapshots=(0, 5))
+        self.assertFalse(self.plain.live[5])
+        seed = seed_estimate(JONES_WIDTH)
+        self.assertEqual(taken.snapshot_reads, [expected_reads(seed, 0), expected_reads(seed, 5)])
+
+    def test_bit_zero_clear_takes_no_snapshot(self):
+        core = self.core_after(150)
+        core.write(ADDR_SNAPSHOT, 0xFFFFFFFE)
+        self.assertEqual(snapshot_reads(core), (0,) * 5)
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, 0)
+        self.assertEqual(core.read(ADDR_SNAPSHOT), 0)
+
+    def test_restart_keeps_the_copy_and_valid(self):
+        restart_at = 200
+        new = Settings(window_code=1, gain_step=8)
+        restarted = run(self.stimulus.words, self.settings, [(restart_at, new)])
+
+        # A snapshot stored no later than the restart's own advance edge takes the estimate from before it.
+        core = self.core_after(restart_at - 1)
+        core.write(ADDR_SNAPSHOT, 1)
+        before = snapshot_reads(core)
+        self.assertEqual(before, expected_reads(self.plain.estimates[restart_at - 1], restart_at - 1))
+        self.assertNotEqual(self.plain.estimates[restart_at - 1], seed_estimate(JONES_WIDTH))
+
+        core.advance(self.lane_words(restart_at), new)
+        self.assertEqual(core.E, seed_estimate(JONES_WIDTH))
+        self.assertEqual(snapshot_reads(core), before)
+        self.assertEqual(core.read(ADDR_STATUS), SNAPSHOT_VALID)
+
+        # After the restart, the next snapshot takes the seed.
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(snapshot_reads(core), expected_reads(restarted.estimates[restart_at], restart_at))
+        self.assertEqual(restarted.estimates[restart_at], seed_estimate(JONES_WIDTH))
+
+    def test_status_bit_stays_set_until_reset(self):
+        core = SarnenCpr(self.settings)
+        self.assertEqual(core.read(ADDR_STATUS), 0)
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(core.read(ADDR_STATUS), SNAPSHOT_VALID)
+        for a in range(1, WORDS + 1):
+            core.advance(self.lane_words(a))
+            self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, SNAPSHOT_VALID)
+        self.assertEqual(core.read(ADDR_STATUS), SNAPSHOT_VALID | ESTIMATE_LIVE)
+
+    def test_reset_clears(self):
+        # The model's reset is a new core.
+        core = self.core_after(150)
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertNotEqual(snapshot_reads(core), (0,) * 5)
+        core = SarnenCpr(self.settings)
+        self.assertEqual(snapshot_reads(core), (0,) * 5)
+        self.assertEqual(core.read(ADDR_STATUS), 0)
+
+    def test_back_to_back_the_later_wins(self):
+        taken = run(self.stimulus.words, self.settings, snapshots=(160, 161))
+        self.assertEqual(taken.snapshot_reads[1], expected_reads(self.plain.estimates[161], 161))
+        self.assertNotEqual(taken.snapshot_reads[0], taken.snapshot_reads[1])
+
+        core = self.core_after(160)
+        core.write(ADDR_SNAPSHOT, 1)
+        core.advance(self.lane_words(161))
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(snapshot_reads(core), taken.snapshot_reads[1])
+
+    def test_revision_reads_one(self):
+        core = SarnenCpr(self.settings)
+        self.assertEqual(core.read(ADDR_REVISION), 1)
+        core.write(ADDR_SNAPSHOT, 1)
+        for a in range(1, 151):
+            core.advance(self.lane_words(a), Settings(window_code=1) if a == 100 else None)
+        self.assertEqual(core.read(ADDR_REVISION), 1)
+
+    def test_unmodelled_addresses_are_refused(self):
+        core = SarnenCpr(self.settings)
+        with self.assertRaises(ValueError):
+            core.write(0x00, 1)
+        with self.assertRaises(ValueError):
+            core.read(0x15)
+
+
+if __name__ == "__main__":
+    unittest.main()
