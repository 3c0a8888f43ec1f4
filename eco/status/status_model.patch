Reference model of release 1.6: STATUS after every profile beat and the ID of revision 0x02,
written into the case files, and a registers case whose last frame saturates a bin. Applies after
the frame number patches of release 1.1.

--- a/model/azimuthal_model.py
+++ b/model/azimuthal_model.py
@@ -17,6 +17,10 @@
 
 DEFAULT_CLIP = 0x230
 
+# ID holds the revision in its low byte: 0x01 up to release 1.5, 0x02 from the first metal revision
+REVISION = 0x02
+IDENTIFICATION = 0x415A4900 | REVISION
+
 
 # record fields
 
@@ -225,6 +229,25 @@
     return beats
 
 
+def status_words(beats):
+    """STATUS once each beat of a profile stream has been taken, counted from a core reset.
+
+    Bit 0 is set by the first beat that carries the saturation flag. Bit 1 is settled by the last
+    beat of every profile, to whether any beat of that profile carried the flag.
+    """
+    words = []
+    seen = 0
+    last = 0
+    for start in range(0, len(beats), RADIAL_BINS):
+        flags = [beat >> 59 & 1 for beat in beats[start:start + RADIAL_BINS]]
+        for radial, flag in enumerate(flags):
+            seen |= flag
+            if radial == RADIAL_BINS - 1:
+                last = int(any(flags))
+            words.append(seen | last << 1)
+    return words
+
+
 # whole run
 
 class Result:
@@ -233,6 +256,7 @@
         self.frame_count = 0
         self.invalid_count = 0
         self.mismatch_count = 0
+        self.status = 0
 
 
 def run(pixel_beats, table_beats, clips=None):
@@ -240,8 +264,8 @@
 
     clips[f] is the CLIP value that the statistics unit samples for frame f,
     the default where the list is absent or short. The counts are those that
-    the register bank reads after the last frame. Profile f carries f modulo 8
-    as its frame number, error frames included.
+    the register bank reads after the last frame, and so is STATUS. Profile f
+    carries f modulo 8 as its frame number, error frames included.
     """
     frames, invalid, mismatch = pair_frames(pixel_beats, table_beats)
     result = Result()
@@ -251,6 +275,7 @@
     result.frame_count = min(len(frames), COUNTER_MAX)
     result.invalid_count = min(invalid, COUNTER_MAX)
     result.mismatch_count = min(mismatch, COUNTER_MAX)
+    result.status = status_words(result.profile)[-1] if result.profile else 0
     return result
 
 
@@ -356,6 +381,30 @@
     numbers = [beat >> 61 for beat in result.profile]
     assert numbers == [frame % 8 for frame in range(10) for _ in range(RADIAL_BINS)]
     assert [result.profile[frame * RADIAL_BINS] >> 60 & 1 for frame in range(10)] == [0, 0, 0, 1] + [0] * 6
+    assert result.status == 0
+
+    # status: a saturated radial 5, a clean profile, then a profile saturated in its last beat only
+    flag = 1 << 59
+    beats = [flag if radial == 5 else 0 for radial in range(RADIAL_BINS)]
+    beats += [0] * RADIAL_BINS
+    beats += [flag if radial == RADIAL_BINS - 1 else 0 for radial in range(RADIAL_BINS)]
+    words = status_words(beats)
+    assert words[:5] == [0] * 5 and words[5:RADIAL_BINS - 1] == [1] * (RADIAL_BINS - 6)
+    assert words[RADIAL_BINS - 1] == 3
+    assert words[RADIAL_BINS:2 * RADIAL_BINS - 1] == [3] * (RADIAL_BINS - 1) and words[2 * RADIAL_BINS - 1] == 1
+    assert words[2 * RADIAL_BINS:] == [1] * (RADIAL_BINS - 1) + [3]
+    # a profile cut short holds bit 1 as the last whole profile left it
+    assert status_words([0] * 70) == [0] * 70
+    assert status_words(beats[:RADIAL_BINS + 70])[-1] == 3
+    # 258 pixels of a saturated scaled count fill the signal sum of bin 0, and a clean frame follows
+    full = encode_record(0xFFFF, 0)
+    pixels = [(0xFFFFFFFF, int(beat == 0), int(beat == 128)) for beat in range(129)]
+    table = [(full | full << 64, user, last) for _, user, last in pixels]
+    result = run(pixels, table)
+    assert result.profile[0] >> 59 & 1 and result.status == 3
+    result = run(pixels + [(0x00010001, 1, 1)], table + [(table_word, 1, 1)])
+    assert result.status == 1
+    assert IDENTIFICATION == 0x415A4902
     print("model self-test passed")
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -33,6 +33,8 @@
 WINDOW_FROM = 24
 STALL_PROFILE = 25
 RESET_PROFILE = 26
+IDENTIFICATION = 27
+STATUS_STALLS = 28
 PARAMETER_WORDS = 64
 
 MAX_BEATS = 32768
@@ -112,6 +114,7 @@
         self.parameters = [0] * PARAMETER_WORDS
         self.parameters[CLIP] = model.DEFAULT_CLIP
         self.parameters[WINDOW_BEAT] = WINDOW
+        self.parameters[IDENTIFICATION] = model.IDENTIFICATION
         self.frames = []
         self.repeat = None
 
@@ -165,6 +168,10 @@
         write_hex(self.name + "_table.hex", 33,
                   [last << 129 | user << 128 | data for data, user, last in self.stored(self.table_beats)])
         write_hex(self.name + "_profile.hex", 16, self.profile)
+        # STATUS after each profile beat, which starts again from 0 after the core reset
+        restart = self.parameters[RESTART_PROFILE]
+        write_hex(self.name + "_status.hex", 1,
+                  model.status_words(self.profile[:restart]) + model.status_words(self.profile[restart:]))
         write_hex(self.name + "_parameters.hex", 8, self.parameters)
 
 
@@ -537,7 +544,7 @@
 def registers():
     rng = random.Random(606)
     case = Case("registers")
-    for _ in range(2):
+    for frame in range(2):
         pixels = random_bins(rng, 300, 0.6)
         bad_radial = model.encode_record(0x4000, 1018, (1, 0, 0), 0, (5, 0, 0))
         bad_diagonal = model.encode_record(0x4000, 1010, (0, 1, 1), 0, (0, 5, 5))
@@ -555,11 +562,19 @@
         pixels[71] = (9, masked_bad)
         pixels[200] = (9, masked_bad)
         pixels[201] = (9, bad_weights)
+        # a saturated bin in the last frame leaves both STATUS bits set for the register sweep
+        if frame == 1:
+            pixels += [one_bin(rng, 8 * 45 + 3, 0xFFFF, 0xFFFF) for _ in range(400)]
         case.add_frame(pixels)
     case.finish()
     # the testbench leaves CLIP at 0x250 during these frames
-    if model.run(case.pixel_beats, case.table_beats, [0x250] * 2).profile != case.profile:
+    result = model.run(case.pixel_beats, case.table_beats, [0x250] * 2)
+    if result.profile != case.profile:
         raise ValueError("registers profile depends on the clip setting")
+    # STATUS must differ from every counter, so that an alias between their words is seen
+    if result.status != 3 or result.status in (result.frame_count, result.invalid_count, result.mismatch_count):
+        raise ValueError("registers: STATUS %d beside counts %d, %d and %d" % (
+            result.status, result.frame_count, result.invalid_count, result.mismatch_count))
     return case
 
 
@@ -699,8 +714,58 @@
     return case
 
 
+def status():
+    rng = random.Random(1414)
+    case = Case("status")
+    reset_profile = 4
+
+    def clean():
+        return random_bins(rng, 1200, 0.7)
+
+    def saturated(radials):
+        # 400 pixels of a saturated scaled count fill the signal sum of their bin
+        pixels = clean()
+        for radial in radials:
+            bin_number = 8 * radial + rng.randrange(8)
+            pixels += [one_bin(rng, bin_number, 0xFFFF, 0xFFFF) for _ in range(400)]
+        rng.shuffle(pixels)
+        return pixels
+
+    # radial 20 is the first saturated beat, radial 127 the last beat of a profile that follows a clean one
+    for pixels in (clean(), saturated([20]), clean(), saturated([127]), saturated([60])):
+        case.add_frame(pixels)
+    # the core reset falls in profile 4, after its saturated beat, while this frame is received
+    case.add_frame(random_bins(rng, 12000, 0.7))
+    before = model.run(case.pixel_beats, case.table_beats)
+    case.profile = list(before.profile)
+    case.parameters[RESTART_PIXEL] = len(case.pixel_beats)
+    case.parameters[RESTART_TABLE] = len(case.table_beats)
+    case.parameters[RESTART_PROFILE] = len(case.profile)
+
+    # after the reset: a clean profile, then one saturated in its last beat alone
+    after = Case("after")
+    for pixels in (clean(), saturated([127]), clean()):
+        after.add_frame(pixels)
+    result = model.run(after.pixel_beats, after.table_beats)
+    case.pixel_beats += after.pixel_beats
+    case.table_beats += after.table_beats
+    restart = len(case.profile)
+    case.profile += result.profile
+
+    flagged = [[radial for radial in range(RADIAL) if beats[start + radial] >> 59 & 1]
+               for beats in (before.profile, result.profile) for start in range(0, len(beats), RADIAL)]
+    if flagged != [[], [20], [], [127], [60], [], [], [127], []]:
+        raise ValueError("status: saturated radial bins " + str(flagged))
+    stalls = [RADIAL + 20, 2 * RADIAL - 1, 3 * RADIAL + 127, restart + RADIAL + 127]
+    for index, beat in enumerate(stalls):
+        case.parameters[STATUS_STALLS + index] = beat
+    case.parameters[RESET_PROFILE] = reset_profile
+    case.set_counts(result)
+    return case
+
+
 RUNS = [workload, bursts, edges, saturation, wrap, clipping, registers, core_reset, reg_reset,
-        backpressure, short, mismatch, frame_number]
+        backpressure, short, mismatch, frame_number, status]
 
 
 def main():
