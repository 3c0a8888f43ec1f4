#!/usr/bin/env python3
"""Bit-exact reference model of the azimuthal integrator."""

import sys

BINS = 1024
RADIAL_BINS = 128
SECTORS = 8

SCALED_MAX = (1 << 20) - 1
SIGNAL_MAX = (1 << 32) - 1
WEIGHT_MAX = (1 << 20) - 1
COUNT_MAX = (1 << 12) - 1
MEAN_MAX = (1 << 24) - 1
COUNTER_MAX = 0xFFFF

DEFAULT_CLIP = 0x230


# record fields

def decode_record(record):
    return {
        "factor": record & 0xFFFF,
        "bin": (record >> 16) & 0x3FF,
        "flag_radial": (record >> 26) & 1,
        "flag_sector": (record >> 27) & 1,
        "flag_diagonal": (record >> 28) & 1,
        "mask": (record >> 29) & 1,
        "weight_radial": (record >> 30) & 0xFF,
        "weight_sector": (record >> 38) & 0xFF,
        "weight_diagonal": (record >> 46) & 0xFF,
    }


def encode_record(factor, bin_number, flags=(0, 0, 0), mask=0, weights=(0, 0, 0), reserved=0):
    flag_radial, flag_sector, flag_diagonal = flags
    weight_radial, weight_sector, weight_diagonal = weights
    return (factor & 0xFFFF) \
        | (bin_number & 0x3FF) << 16 \
        | flag_radial << 26 | flag_sector << 27 | flag_diagonal << 28 \
        | mask << 29 \
        | (weight_radial & 0xFF) << 30 \
        | (weight_sector & 0xFF) << 38 \
        | (weight_diagonal & 0xFF) << 46 \
        | (reserved & 0x3FF) << 54


# arithmetic

def scale(count, factor):
    return min((count * factor + 512) >> 10, SCALED_MAX)


def weighted_signal(scaled, weight):
    return (scaled * weight) >> 4


def neighbor_bins(bin_number):
    radial = bin_number >> 3
    sector = bin_number & 7
    next_sector = (sector + 1) & 7
    return {
        "radial": (radial + 1) * 8 + sector,
        "sector": radial * 8 + next_sector,
        "diagonal": (radial + 1) * 8 + next_sector,
    }


def pixel_outcome(count, record):
    """Return ("masked", []), ("invalid", []) or ("valid", [(bin, weight, signal), ...])."""
    fields = decode_record(record)
    if fields["mask"]:
        return "masked", []

    radial = fields["bin"] >> 3
    if radial == RADIAL_BINS - 1 and (fields["flag_radial"] or fields["flag_diagonal"]):
        return "invalid", []

    neighbors = neighbor_bins(fields["bin"])
    flagged = [(name, fields["weight_" + name]) for name in ("radial", "sector", "diagonal")
               if fields["flag_" + name]]
    neighbor_weight = sum(weight for _, weight in flagged)
    if neighbor_weight > 256:
        return "invalid", []

    scaled = scale(count, fields["factor"])
    parts = [(fields["bin"], 256 - neighbor_weight)]
    parts += [(neighbors[name], weight) for name, weight in flagged]
    return "valid", [(bin_number, weight, weighted_signal(scaled, weight)) for bin_number, weight in parts]


# frame pairing

class Frame:
    def __init__(self):
        self.pixels = []
        self.error = False


def pair_frames(pixel_beats, table_beats):
    """Pair the two beat streams into frames.

    A beat is (data, tuser, tlast), pixel 0 in the low half of data. Returns
    (frames, invalid_count, mismatch_count). Beats left over at the end of
    either list stay unconsumed, and a frame still open at the end is dropped.
    """
    frames = []
    invalid = 0
    mismatch = 0
    hunting = [True, True]
    heads = [0, 0]
    streams = [pixel_beats, table_beats]
    current = None

    while True:
        for side in (0, 1):
            while hunting[side] and heads[side] < len(streams[side]):
                if streams[side][heads[side]][1]:
                    hunting[side] = False
                else:
                    heads[side] += 1
        if heads[0] >= len(pixel_beats) or heads[1] >= len(table_beats):
            break

        pixel_data, pixel_user, pixel_last = pixel_beats[heads[0]]
        table_data, table_user, table_last = table_beats[heads[1]]

        if current is None:
            if not (pixel_user and table_user):
                hunting = [not pixel_user, not table_user]
                continue
            current = Frame()
        elif pixel_user or table_user:
            current.error = True
            frames.append(current)
            mismatch += 1
            current = None
            hunting = [True, True]
            continue

        heads[0] += 1
        heads[1] += 1
        for half in (0, 1):
            count = (pixel_data >> (16 * half)) & 0xFFFF
            record = (table_data >> (64 * half)) & ((1 << 64) - 1)
            outcome, parts = pixel_outcome(count, record)
            if outcome == "invalid":
                invalid += 1
            elif outcome == "valid":
                current.pixels.append(parts)

        if pixel_last or table_last:
            if not (pixel_last and table_last):
                current.error = True
                mismatch += 1
                hunting = [True, True]
            frames.append(current)
            current = None

    return frames, invalid, mismatch


# accumulation and merge

def accumulate(frame):
    """Saturating sums per bin. The order of the terms does not matter."""
    signal = [0] * BINS
    weight = [0] * BINS
    count = [0] * BINS
    for parts in frame.pixels:
        for bin_number, part_weight, part_signal in parts:
            signal[bin_number] = min(signal[bin_number] + part_signal, SIGNAL_MAX)
            weight[bin_number] = min(weight[bin_number] + part_weight, WEIGHT_MAX)
            count[bin_number] = min(count[bin_number] + 1, COUNT_MAX)
    return signal, weight, count


# statistics

def sector_means(signal, weight):
    return [None if w == 0 else min(s * 256 // w, MEAN_MAX) for s, w in zip(signal, weight)]


def clip_sectors(means, k, passes):
    kept = [sector for sector, mean in enumerate(means) if mean is not None]
    k_squared = k * k
    for _ in range(passes):
        if not kept:
            break
        n = len(kept)
        mu = sum(means[sector] for sector in kept) // n
        squares = {sector: (means[sector] - mu) ** 2 for sector in kept}
        total_squares = sum(squares.values())
        removed = [sector for sector in kept if (n * squares[sector]) << 8 > k_squared * total_squares]
        if not removed or len(removed) == n:
            break
        kept = [sector for sector in kept if sector not in removed]
    return kept


def radial_beat(radial, signal, weight, count, clip, error):
    means = sector_means(signal, weight)
    kept = clip_sectors(means, clip & 0xFF, (clip >> 8) & 3)
    if kept:
        n = len(kept)
        mean = sum(means[sector] for sector in kept) // n
        spread = sum(abs(means[sector] - mean) for sector in kept) // n
    else:
        mean = 0
        spread = 0
    saturated = any(s == SIGNAL_MAX or w == WEIGHT_MAX or c == COUNT_MAX
                    for s, w, c in zip(signal, weight, count))
    return mean | spread << 24 | len(kept) << 48 | radial << 52 | int(saturated) << 59 | int(error) << 60


def profile(sums, clip, error):
    signal, weight, count = sums
    beats = []
    for radial in range(RADIAL_BINS):
        window = slice(radial * SECTORS, (radial + 1) * SECTORS)
        beats.append(radial_beat(radial, signal[window], weight[window], count[window], clip, error))
    return beats


# whole run

class Result:
    def __init__(self):
        self.profile = []
        self.frame_count = 0
        self.invalid_count = 0
        self.mismatch_count = 0


def run(pixel_beats, table_beats, clips=None):
    """Model the traffic that follows a core reset.

    clips[f] is the CLIP value that the statistics unit samples for frame f,
    the default where the list is absent or short. The counts are those that
    the register bank reads after the last frame.
    """
    frames, invalid, mismatch = pair_frames(pixel_beats, table_beats)
    result = Result()
    for index, frame in enumerate(frames):
        clip = clips[index] if clips is not None and index < len(clips) else DEFAULT_CLIP
        result.profile += profile(accumulate(frame), clip, frame.error)
    result.frame_count = min(len(frames), COUNTER_MAX)
    result.invalid_count = min(invalid, COUNTER_MAX)
    result.mismatch_count = min(mismatch, COUNTER_MAX)
    return result


# hand-worked cases

def self_test():
    # 1000 counts at factor 1.0 give 1000.0 in 16.4
    assert scale(1000, 0x4000) == 16000
    # exactly half an lsb rounds up, just below rounds down
    assert scale(1, 0x200) == 1
    assert scale(1, 0x1FF) == 0
    assert scale(0xFFFF, 0xFFFF) == SCALED_MAX
    # 0xFFFF * 0x4000 = 2^30 - 2^14, (that + 512) >> 10 = 2^20 - 16
    assert scale(0xFFFF, 0x4000) == (1 << 20) - 16
    assert weighted_signal(16000, 256) == 256000
    assert weighted_signal(16000, 100) == 100000
    assert weighted_signal(15, 1) == 0

    assert neighbor_bins(1023 - 8) == {"radial": 1023, "sector": 1008, "diagonal": 1016}
    assert neighbor_bins(0) == {"radial": 8, "sector": 1, "diagonal": 9}

    # record layout
    record = encode_record(0x4000, 100, (1, 0, 1), 0, (64, 200, 32))
    assert record == 0x4000 | 100 << 16 | 1 << 26 | 1 << 28 | 64 << 30 | 200 << 38 | 32 << 46
    # flagged weights 64 + 32, sector weight ignored, base takes 160
    assert pixel_outcome(1000, record) == ("valid", [(100, 160, 160000), (108, 64, 64000), (109, 32, 32000)])
    # masked beats invalid
    assert pixel_outcome(5, encode_record(0x4000, 1020, (1, 0, 0), 1))[0] == "masked"
    assert pixel_outcome(5, encode_record(0x4000, 1020, (1, 0, 0)))[0] == "invalid"
    assert pixel_outcome(5, encode_record(0x4000, 1020, (0, 0, 1)))[0] == "invalid"
    # sector neighbor of radial 127 wraps within the radial bin
    assert pixel_outcome(1, encode_record(0x4000, 1023, (0, 1, 0), 0, (0, 56, 0)))[1] == \
        [(1023, 200, 200), (1016, 56, 56)]
    # 257 is invalid, 256 leaves a zero base weight that still counts
    assert pixel_outcome(1, encode_record(0x4000, 5, (1, 1, 0), 0, (200, 57, 0)))[0] == "invalid"
    assert pixel_outcome(1, encode_record(0x4000, 5, (1, 1, 0), 0, (200, 56, 0)))[1] == \
        [(5, 0, 0), (13, 200, 200), (6, 56, 56)]

    # seven sectors at 100 and one at 1000, k = 0.5 and one pass:
    # mu = 1700 // 8 = 212, SS = 7 * 112^2 + 788^2 = 708752, k^2 = 64
    # 8 * 112^2 << 8 = 25690112 is not above 64 * SS = 45360128, 8 * 788^2 << 8 is
    means = [100] * 7 + [1000]
    assert clip_sectors(means, 0x08, 1) == list(range(7))
    assert clip_sectors(means, 0x08, 0) == list(range(8))
    # k = 3.0 removes nothing from eight sectors
    assert clip_sectors(means, 0x30, 3) == list(range(8))
    # a pass that would remove both of two sectors keeps them
    assert clip_sectors([None, 50, None, None, 90, None, None, None], 0x08, 3) == [1, 4]
    # k = 0 removes every sector off the floored mean
    assert clip_sectors([10, 20, 30, None, None, None, None, None], 0x00, 1) == [1]

    # one radial bin, sector 7 at 1000.0 and sectors 0 to 6 at 100.0
    signal = [256 * 100] * 7 + [256 * 1000]
    weight = [256] * 8
    count = [1] * 8
    beat = radial_beat(3, signal, weight, count, 0x108, False)
    assert beat == 25600 | 0 << 24 | 7 << 48 | 3 << 52
    beat = radial_beat(3, signal, weight, count, 0x030, True)
    # mean 1700 * 256 // 8 = 54400, spread (7 * 28800 + 201600) // 8 = 50400
    assert beat == 54400 | 50400 << 24 | 8 << 48 | 3 << 52 | 1 << 60
    # empty radial bin, saturation flag from a count alone
    assert radial_beat(127, [0] * 8, [0] * 8, [0] * 7 + [COUNT_MAX], 0x230, False) == \
        127 << 52 | 1 << 59

    # pairing: a normal frame, a short table frame, a pixel frame cut by the next tuser
    one = encode_record(0x4000, 0)
    table_word = one | one << 64
    pixels = [(0x00010001, 1, 0), (0x00010001, 0, 1),
              (0x00020002, 1, 0), (0x00020002, 0, 0), (0x00020002, 0, 1),
              (0x00030003, 1, 0),
              (0x00040004, 1, 1)]
    table = [(table_word, 1, 0), (table_word, 0, 1),
             (table_word, 1, 0), (table_word, 0, 1),
             (table_word, 1, 0), (table_word, 0, 0), (table_word, 0, 1),
             (table_word, 1, 1)]
    frames, invalid, mismatch = pair_frames(pixels, table)
    assert [len(frame.pixels) for frame in frames] == [4, 4, 2, 2]
    assert [frame.error for frame in frames] == [False, True, True, False]
    assert (invalid, mismatch) == (0, 2)
    # stray beats before a tuser are dropped without an error
    frames, _, mismatch = pair_frames([(1, 0, 0)] + pixels[:2], [(table_word, 0, 0)] * 3 + table[:2])
    assert [frame.error for frame in frames] == [False] and mismatch == 0
    frames, _, mismatch = pair_frames(pixels[:2] + [(9, 0, 0)] + pixels[:2], table[:2] * 2)
    assert [frame.error for frame in frames] == [False, False] and mismatch == 0
    # an open frame at the end gives nothing
    assert pair_frames(pixels[:1], table[:1])[0] == []

    # whole run: counts add, masked pixels vanish, invalid ones are counted
    bad = encode_record(0x4000, 1016, (1, 0, 0))
    masked = encode_record(0x4000, 0, mask=1)
    result = run([(0x00100010, 1, 1)], [(bad | masked << 64, 1, 1)])
    assert (result.frame_count, result.invalid_count, result.mismatch_count) == (1, 1, 0)
    assert all(beat >> 48 & 0xF == 0 for beat in result.profile)
    result = run([(0x00200010, 1, 1)], [(one | one << 64, 1, 1)])
    # counts 16 and 32 at factor 1.0 average 24.0, which is 6144 in 16.8
    assert result.profile[0] == 6144 | 1 << 48
    print("model self-test passed")


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        self_test()
    else:
        print("usage: azimuthal_model.py --self-test", file=sys.stderr)
        sys.exit(2)
