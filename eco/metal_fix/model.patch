--- a/model/sarnen_cpr.py
+++ b/model/sarnen_cpr.py
@@ -20,6 +20,7 @@
 # Register addresses that the model serves
 ADDR_STATUS = 0x08
 ADDR_ADV_COUNT = 0x0B
+ADDR_RESTART_ADV = 0x0C
 ADDR_SNAPSHOT = 0x0E
 ADDR_REVISION = 0x0F
 ADDR_ESTIMATE11 = 0x10
@@ -29,8 +30,8 @@
 ADDR_ESTIMATE_ADV = 0x14
 SNAPSHOT_ADDRESSES = (ADDR_ESTIMATE11, ADDR_ESTIMATE12, ADDR_ESTIMATE21, ADDR_ESTIMATE22, ADDR_ESTIMATE_ADV)
 
-# value of REVISION on the tapeout revision
-REVISION = 1
+# value of REVISION on the metal fix revision
+REVISION = 2
 
 
 def rnd(x, s):
@@ -370,6 +371,7 @@
         self.snapshot_estimate = (0,) * 8
         self.snapshot_number = 0
         self.snapshot_valid = False
+        self.restart_number = 0
 
         # per-advance trace, index a
         self.estimates = [self.E]
@@ -429,7 +431,11 @@
         self.taken_index = self.number - 1
 
         # restart flush and new settings
+        # The restart's advance also copies E and the count from before it. A SNAPSHOT write stored on the same
+        # edge copies the same values, so the two merge into one copy.
         if restart is not None:
+            self.take_snapshot(estimate_before, self.number - 1)
+            self.restart_number = self.number
             self.settings = restart
             for part in parts:
                 part.restart()
@@ -455,9 +461,12 @@
         if address != ADDR_SNAPSHOT:
             raise ValueError(f"write to 0x{address:02x} is not modelled")
         if value & 1:
-            self.snapshot_estimate = self.E
-            self.snapshot_number = self.number & 0xFFFFFFFF
-            self.snapshot_valid = True
+            self.take_snapshot(self.E, self.number)
+
+    def take_snapshot(self, estimate, number):
+        self.snapshot_estimate = estimate
+        self.snapshot_number = number & 0xFFFFFFFF
+        self.snapshot_valid = True
 
     def read(self, address):
         """A register as read now. STATUS holds only bits 2 and 3 here, since the deskew and the pending
@@ -466,6 +475,8 @@
             return (int(self.snapshot_valid) << 3) | (int(self.live) << 2)
         if address == ADDR_ADV_COUNT:
             return self.number & 0xFFFFFFFF
+        if address == ADDR_RESTART_ADV:
+            return self.restart_number & 0xFFFFFFFF
         if address == ADDR_SNAPSHOT:
             return 0
         if address == ADDR_REVISION:
--- a/model/test_snapshot.py
+++ b/model/test_snapshot.py
@@ -86,28 +86,6 @@
         self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, 0)
         self.assertEqual(core.read(ADDR_SNAPSHOT), 0)
 
-    def test_restart_keeps_the_copy_and_valid(self):
-        restart_at = 200
-        new = Settings(window_code=1, gain_step=8)
-        restarted = run(self.stimulus.words, self.settings, [(restart_at, new)])
-
-        # A snapshot stored no later than the restart's own advance edge takes the estimate from before it.
-        core = self.core_after(restart_at - 1)
-        core.write(ADDR_SNAPSHOT, 1)
-        before = snapshot_reads(core)
-        self.assertEqual(before, expected_reads(self.plain.estimates[restart_at - 1], restart_at - 1))
-        self.assertNotEqual(self.plain.estimates[restart_at - 1], seed_estimate(JONES_WIDTH))
-
-        core.advance(self.lane_words(restart_at), new)
-        self.assertEqual(core.E, seed_estimate(JONES_WIDTH))
-        self.assertEqual(snapshot_reads(core), before)
-        self.assertEqual(core.read(ADDR_STATUS), SNAPSHOT_VALID)
-
-        # After the restart, the next snapshot takes the seed.
-        core.write(ADDR_SNAPSHOT, 1)
-        self.assertEqual(snapshot_reads(core), expected_reads(restarted.estimates[restart_at], restart_at))
-        self.assertEqual(restarted.estimates[restart_at], seed_estimate(JONES_WIDTH))
-
     def test_status_bit_stays_set_until_reset(self):
         core = SarnenCpr(self.settings)
         self.assertEqual(core.read(ADDR_STATUS), 0)
@@ -138,13 +116,13 @@
         core.write(ADDR_SNAPSHOT, 1)
         self.assertEqual(snapshot_reads(core), taken.snapshot_reads[1])
 
-    def test_revision_reads_one(self):
+    def test_revision_reads_two(self):
         core = SarnenCpr(self.settings)
-        self.assertEqual(core.read(ADDR_REVISION), 1)
+        self.assertEqual(core.read(ADDR_REVISION), 2)
         core.write(ADDR_SNAPSHOT, 1)
         for a in range(1, 151):
             core.advance(self.lane_words(a), Settings(window_code=1) if a == 100 else None)
-        self.assertEqual(core.read(ADDR_REVISION), 1)
+        self.assertEqual(core.read(ADDR_REVISION), 2)
 
     def test_unmodelled_addresses_are_refused(self):
         core = SarnenCpr(self.settings)
--- /dev/null
+++ b/model/test_restart_snapshot.py
@@ -0,0 +1,141 @@
+"""Snapshot taken by the advance that applies a restart, on the metal fix revision."""
+
+import unittest
+
+from sarnen_cpr import (ADDR_ADV_COUNT, ADDR_RESTART_ADV, ADDR_REVISION, ADDR_SNAPSHOT, ADDR_STATUS, JONES_WIDTH,
+                        SNAPSHOT_ADDRESSES, SarnenCpr, Settings, estimate_word, run, seed_estimate)
+from stimulus import Channel, generate
+
+CHANNEL = Channel(polarization_angle=10.0, polarization_phase=20.0, common_phase=10.0,
+                  common_phase_rate=0.02, noise=1.0)
+SNAPSHOT_VALID = 1 << 3
+WORDS = 300
+RESTART = 200
+NEW = Settings(window_code=1, gain_step=8)
+SEED = seed_estimate(JONES_WIDTH)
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
+class RestartSnapshotTest(unittest.TestCase):
+
+    def setUp(self):
+        self.stimulus = generate(seed=41, words_per_lane=WORDS, channel=CHANNEL)
+        self.settings = Settings(window_code=3)
+        self.plain = run(self.stimulus.words, self.settings)
+        self.restarted = run(self.stimulus.words, self.settings, [(RESTART, NEW)])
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
+    def before_restart(self):
+        return expected_reads(self.plain.estimates[RESTART - 1], RESTART - 1)
+
+    def test_restart_copies_the_estimate_before_it(self):
+        core = self.core_after(RESTART - 1)
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, 0)
+        core.advance(self.lane_words(RESTART), NEW)
+
+        restart_number = core.read(ADDR_RESTART_ADV)
+        self.assertEqual(restart_number, RESTART)
+        self.assertEqual(core.E, SEED)
+        self.assertTrue(self.plain.live[RESTART - 1])
+        self.assertNotEqual(self.plain.estimates[RESTART - 1], SEED)
+        self.assertEqual(snapshot_reads(core), expected_reads(self.plain.estimates[RESTART - 1], restart_number - 1))
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, SNAPSHOT_VALID)
+
+        # The copy stays until the next snapshot or restart.
+        for a in range(RESTART + 1, WORDS + 1):
+            core.advance(self.lane_words(a))
+        self.assertEqual(snapshot_reads(core), self.before_restart())
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, SNAPSHOT_VALID)
+
+    def test_copy_changes_no_output(self):
+        taken = run(self.stimulus.words, self.settings, [(RESTART, NEW)], snapshots=(RESTART - 1, RESTART + 5))
+        self.assertEqual(taken.outputs, self.restarted.outputs)
+        self.assertEqual(taken.estimates, self.restarted.estimates)
+        self.assertEqual(taken.gains, self.restarted.gains)
+
+    def test_snapshot_before_the_application_edge_is_replaced(self):
+        core = self.core_after(RESTART - 2)
+        core.write(ADDR_SNAPSHOT, 1)
+        core.advance(self.lane_words(RESTART - 1))
+        self.assertEqual(snapshot_reads(core), expected_reads(self.plain.estimates[RESTART - 2], RESTART - 2))
+        self.assertNotEqual(self.plain.estimates[RESTART - 2], self.plain.estimates[RESTART - 1])
+
+        core.advance(self.lane_words(RESTART), NEW)
+        self.assertEqual(snapshot_reads(core), self.before_restart())
+
+    def test_snapshot_on_the_application_edge_merges(self):
+        core = self.core_after(RESTART - 1)
+        core.write(ADDR_SNAPSHOT, 1)
+        core.advance(self.lane_words(RESTART), NEW)
+        self.assertEqual(snapshot_reads(core), self.before_restart())
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, SNAPSHOT_VALID)
+
+        taken = run(self.stimulus.words, self.settings, [(RESTART, NEW)], snapshots=(RESTART - 1,))
+        self.assertEqual(taken.snapshot_reads, [self.before_restart()])
+
+    def test_snapshot_after_the_application_edge_takes_the_seed(self):
+        core = self.core_after(RESTART, [(RESTART, NEW)])
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(self.restarted.estimates[RESTART], SEED)
+        self.assertEqual(snapshot_reads(core), expected_reads(SEED, RESTART))
+
+        core.advance(self.lane_words(RESTART + 1))
+        core.write(ADDR_SNAPSHOT, 1)
+        self.assertEqual(snapshot_reads(core), expected_reads(self.restarted.estimates[RESTART + 1], RESTART + 1))
+
+    def test_restart_while_stalled_copies_the_held_estimate(self):
+        # Between advances the core holds E and ADV_COUNT, so a snapshot taken while the restart waits equals its copy.
+        core = self.core_after(RESTART - 1)
+        core.write(ADDR_SNAPSHOT, 1)
+        held = snapshot_reads(core)
+        self.assertEqual(held[-1], core.read(ADDR_ADV_COUNT))
+        core.advance(self.lane_words(RESTART), NEW)
+        self.assertEqual(snapshot_reads(core), held)
+
+    def test_restarts_on_consecutive_advances_each_copy(self):
+        # Requests that merge while pending are one restart here. Two applied restarts take two copies.
+        core = self.core_after(RESTART, [(RESTART, NEW)])
+        core.advance(self.lane_words(RESTART + 1), self.settings)
+        self.assertEqual(core.read(ADDR_RESTART_ADV), RESTART + 1)
+        self.assertEqual(snapshot_reads(core), expected_reads(SEED, RESTART))
+
+    def test_restart_before_the_estimate_is_live_copies_the_seed(self):
+        core = self.core_after(5, [(5, NEW)])
+        self.assertFalse(self.plain.live[4])
+        self.assertEqual(snapshot_reads(core), expected_reads(SEED, 4))
+
+    def test_restart_on_the_first_advance_copies_the_reset_state(self):
+        core = self.core_after(1, [(1, NEW)])
+        self.assertEqual(core.read(ADDR_RESTART_ADV), 1)
+        self.assertEqual(snapshot_reads(core), expected_reads(SEED, 0))
+        self.assertEqual(core.read(ADDR_STATUS) & SNAPSHOT_VALID, SNAPSHOT_VALID)
+
+    def test_reset_clears_the_copy(self):
+        # The model's reset is a new core.
+        core = self.core_after(RESTART, [(RESTART, NEW)])
+        self.assertNotEqual(snapshot_reads(core), (0,) * 5)
+        core = SarnenCpr(self.settings)
+        self.assertEqual(snapshot_reads(core), (0,) * 5)
+        self.assertEqual(core.read(ADDR_STATUS), 0)
+        self.assertEqual(core.read(ADDR_RESTART_ADV), 0)
+        self.assertEqual(core.read(ADDR_REVISION), 2)
+
+
+if __name__ == "__main__":
+    unittest.main()
