--- a/model/azimuthal_model.py
+++ b/model/azimuthal_model.py
@@ -13,6 +13,7 @@ WEIGHT_MAX = (1 << 20) - 1
 COUNT_MAX = (1 << 12) - 1
 MEAN_MAX = (1 << 24) - 1
 COUNTER_MAX = 0xFFFF
+FRAME_NUMBERS = 8
 
 DEFAULT_CLIP = 0x230
 
@@ -199,7 +200,7 @@ def clip_sectors(means, k, passes):
     return kept
 
 
-def radial_beat(radial, signal, weight, count, clip, error):
+def radial_beat(radial, signal, weight, count, clip, error, number=0):
     means = sector_means(signal, weight)
     kept = clip_sectors(means, clip & 0xFF, (clip >> 8) & 3)
     if kept:
@@ -211,15 +212,16 @@ def radial_beat(radial, signal, weight, count, clip, error):
         spread = 0
     saturated = any(s == SIGNAL_MAX or w == WEIGHT_MAX or c == COUNT_MAX
                     for s, w, c in zip(signal, weight, count))
-    return mean | spread << 24 | len(kept) << 48 | radial << 52 | int(saturated) << 59 | int(error) << 60
+    return mean | spread << 24 | len(kept) << 48 | radial << 52 | int(saturated) << 59 | int(error) << 60 \
+        | (number % FRAME_NUMBERS) << 61
 
 
-def profile(sums, clip, error):
+def profile(sums, clip, error, number=0):
     signal, weight, count = sums
     beats = []
     for radial in range(RADIAL_BINS):
         window = slice(radial * SECTORS, (radial + 1) * SECTORS)
-        beats.append(radial_beat(radial, signal[window], weight[window], count[window], clip, error))
+        beats.append(radial_beat(radial, signal[window], weight[window], count[window], clip, error, number))
     return beats
 
 
@@ -238,13 +240,14 @@ def run(pixel_beats, table_beats, clips=None):
 
     clips[f] is the CLIP value that the statistics unit samples for frame f,
     the default where the list is absent or short. The counts are those that
-    the register bank reads after the last frame.
+    the register bank reads after the last frame. Profile f carries f modulo 8
+    as its frame number, error frames included.
     """
     frames, invalid, mismatch = pair_frames(pixel_beats, table_beats)
     result = Result()
     for index, frame in enumerate(frames):
         clip = clips[index] if clips is not None and index < len(clips) else DEFAULT_CLIP
-        result.profile += profile(accumulate(frame), clip, frame.error)
+        result.profile += profile(accumulate(frame), clip, frame.error, index)
     result.frame_count = min(len(frames), COUNTER_MAX)
     result.invalid_count = min(invalid, COUNTER_MAX)
     result.mismatch_count = min(mismatch, COUNTER_MAX)
@@ -344,6 +347,15 @@ def self_test():
     result = run([(0x00200010, 1, 1)], [(one | one << 64, 1, 1)])
     # counts 16 and 32 at factor 1.0 average 24.0, which is 6144 in 16.8
     assert result.profile[0] == 6144 | 1 << 48
+
+    # frame numbers: an error frame counts, and the ninth profile wraps to 0
+    pixels = [(0x00010001, 1, 1)] * 3 + [(0x00010001, 1, 0), (0x00010001, 0, 1)] + [(0x00010001, 1, 1)] * 6
+    table = [(table_word, 1, 1)] * 3 + [(table_word, 1, 0), (table_word, 0, 0)] + [(table_word, 1, 1)] * 6
+    result = run(pixels, table)
+    assert len(result.profile) == 10 * RADIAL_BINS and result.mismatch_count == 1
+    numbers = [beat >> 61 for beat in result.profile]
+    assert numbers == [frame % 8 for frame in range(10) for _ in range(RADIAL_BINS)]
+    assert [result.profile[frame * RADIAL_BINS] >> 60 & 1 for frame in range(10)] == [0, 0, 0, 1] + [0] * 6
     print("model self-test passed")
 
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -31,6 +31,8 @@ REPEAT_COUNT = 14
 CONDITION_FRAME = 15
 FRAME_CLIPS = 16
 WINDOW_FROM = 24
+STALL_PROFILE = 25
+RESET_PROFILE = 26
 PARAMETER_WORDS = 64
 
 MAX_BEATS = 32768
@@ -651,8 +653,54 @@ def mismatch():
     return case
 
 
+def frame_number():
+    rng = random.Random(1313)
+    case = Case("frame_number")
+    stalled = 2
+    reset_profile = 10
+
+    def frame(pixel_length, table_length, pixel_last):
+        pixel_beats, table_beats = frame_beats(random_bins(rng, 2 * max(pixel_length, table_length), 0.7))
+        pixel_beats = pixel_beats[:pixel_length]
+        pixel_beats[-1] = (pixel_beats[-1][0], pixel_beats[-1][1], int(pixel_last))
+        case.pixel_beats += pixel_beats
+        case.table_beats += table_beats[:table_length]
+
+    # frame 3 is merged while the last beat of profile 2 waits
+    for beats in (40, 60, 80, 20, 50):
+        case.add_frame(random_bins(rng, 2 * beats, 0.7))
+    # a pixel frame that ends early, and one cut short by the next tuser
+    frame(30, 45, True)
+    frame(25, 40, False)
+    # profiles 7 to 10 carry 7, 0, 1 and 2
+    for _ in range(4):
+        case.add_frame(random_bins(rng, 80, 0.7))
+    # the core reset falls in profile 10 while this frame is received
+    case.add_frame(random_bins(rng, 12000, 0.7))
+    before = model.run(case.pixel_beats, case.table_beats)
+    errors = [beat >> 60 & 1 for beat in before.profile[::model.RADIAL_BINS]]
+    if errors != [0] * 5 + [1, 1] + [0] * 5:
+        raise ValueError("frame_number: the error frames are not frames 5 and 6")
+    case.profile = before.profile
+    case.parameters[RESTART_PIXEL] = len(case.pixel_beats)
+    case.parameters[RESTART_TABLE] = len(case.table_beats)
+    case.parameters[RESTART_PROFILE] = len(case.profile)
+
+    after = Case("after")
+    for _ in range(2):
+        after.add_frame(random_bins(rng, 80, 0.7))
+    result = model.run(after.pixel_beats, after.table_beats)
+    case.pixel_beats += after.pixel_beats
+    case.table_beats += after.table_beats
+    case.profile += result.profile
+    case.parameters[STALL_PROFILE] = stalled
+    case.parameters[RESET_PROFILE] = reset_profile
+    case.set_counts(result)
+    return case
+
+
 RUNS = [workload, bursts, edges, saturation, wrap, clipping, registers, core_reset, reg_reset,
-        backpressure, short, mismatch]
+        backpressure, short, mismatch, frame_number]
 
 
 def main():
