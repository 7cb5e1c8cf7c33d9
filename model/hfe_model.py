#!/usr/bin/env python3
# Watrous-HFE reference model

import argparse
import random
import sys

TIME_BITS = 20
BINS = 32
COUNTER_MAX = 0xFFFF
PIXELS = 64
LANES = 8
BANKS = 4
WORDS_PER_PIXEL = BINS // 4

SUM_WIDTHS = {"count": 21, "x": 41, "xx": 62, "y": 36, "xy": 56}
SLOPE_BITS = 84
NO_FIT = 0xFFFFFFFF
FLUX_MAX = 0xFFFFFFFE
QUOTIENT_MAX = (1 << 32) - 1


# Binning

def bin_of(interval):
    if not 0 <= interval < (1 << TIME_BITS):
        raise ValueError(f"interval {interval} outside 20 bits")
    if interval < 16:
        return 0
    leading = interval.bit_length() - 1
    half = (interval >> (leading - 1)) & 1
    return 2 * (leading - 4) + half


def interval_of(time, last):
    return (time - last) % (1 << TIME_BITS)


def bin_octave(k):
    return 4 + k // 2, k % 2


def bin_center(k):
    leading, half = bin_octave(k)
    return (5 + 2 * half) << (leading - 2)


def bin_range(k):
    """Smallest and largest interval that falls in bin k."""
    if k == 0:
        return 0, 23
    leading, half = bin_octave(k)
    low = (1 << leading) + half * (1 << (leading - 1))
    return low, low + (1 << (leading - 1)) - 1


# Counters and log density

def saturating_increment(count):
    return min(count + 1, COUNTER_MAX)


def log_density(count, k):
    if not 1 <= count <= COUNTER_MAX:
        raise ValueError(f"count {count} has no log")
    leading_count = count.bit_length() - 1
    fraction = ((count << 8) >> leading_count) & 0xFF
    leading_bin, _ = bin_octave(k)
    return 256 * (leading_count - (leading_bin - 1)) + fraction


# Regression sums

def fit_sums(counts, first, last):
    """Sums (count, x, xx, y, xy) over the populated bins of window [first, last]."""
    total = {"count": 0, "x": 0, "xx": 0, "y": 0, "xy": 0}
    for k in range(BINS):
        count = counts[k]
        if count == 0 or not first <= k <= last:
            continue
        x = bin_center(k)
        y = log_density(count, k)
        total["count"] += count
        total["x"] += count * x
        total["xx"] += count * x * x
        total["y"] += count * y
        total["xy"] += count * x * y
    return total


def sums_fit_their_ports(total):
    for name, width in SUM_WIDTHS.items():
        value = total[name]
        if name in ("y", "xy"):
            if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
                return False
        elif not 0 <= value < (1 << width):
            return False
    return True


# Slope and flux

def slope_terms(total):
    denominator = total["count"] * total["xx"] - total["x"] ** 2
    numerator = total["count"] * total["xy"] - total["x"] * total["y"]
    return denominator, numerator


def quotient(denominator, numerator):
    if numerator >= 0:
        return 0
    return min((-numerator << 24) // denominator, QUOTIENT_MAX)


def flux_of(total, flux_scale, dark):
    denominator, numerator = slope_terms(total)
    if denominator == 0:
        return NO_FIT
    scaled = (quotient(denominator, numerator) * flux_scale) >> 16
    return min(max(scaled - dark, 0), FLUX_MAX)


# Bank words

def word_address(pixel, k):
    return pixel % BANKS, ((pixel >> 2) << 3) | (k >> 2)


def counter_of(word, position):
    return (word >> (16 * position)) & COUNTER_MAX


def with_counter(word, position, count):
    mask = COUNTER_MAX << (16 * position)
    return (word & ~mask) | (count << (16 * position))


def word_operations(word, operations):
    """Apply ('update', position) and ('clear',) in the order they enter the bank pipeline.

    An update that enters before a clear counts in the word that the clear returns, one that
    enters after it counts from zero. Returns the words that the clears read, and the final word.
    """
    cleared = []
    for operation in operations:
        if operation[0] == "update":
            position = operation[1]
            word = with_counter(word, position, saturating_increment(counter_of(word, position)))
        elif operation[0] == "clear":
            cleared.append(word)
            word = 0
        else:
            raise ValueError(f"unknown operation {operation}")
    return cleared, word


def counts_of_words(words):
    return [counter_of(words[k >> 2], k & 3) for k in range(BINS)]


# Lane

class Lane:
    """One lane, with events taken in FIFO order and every fit command after the events before it."""

    def __init__(self):
        self.banks = [[0] * 128 for _ in range(BANKS)]
        self.core_reset()

    def core_reset(self):
        self.last = [0] * PIXELS
        self.valid = [False] * PIXELS
        for bank in self.banks:
            bank[:] = [0] * 128

    def event(self, pixel, time):
        if not self.valid[pixel]:
            self.valid[pixel] = True
            self.last[pixel] = time
            return None
        k = bin_of(interval_of(time, self.last[pixel]))
        self.last[pixel] = time
        bank, address = word_address(pixel, k)
        word = self.banks[bank][address]
        self.banks[bank][address] = with_counter(word, k & 3, saturating_increment(counter_of(word, k & 3)))
        return k

    def fit(self, pixel, first, last):
        bank = pixel % BANKS
        base = (pixel >> 2) << 3
        words = self.banks[bank][base:base + WORDS_PER_PIXEL]
        self.banks[bank][base:base + WORDS_PER_PIXEL] = [0] * WORDS_PER_PIXEL
        return fit_sums(counts_of_words(words), first, last)


# Top: flux map and stream

def flux_map_words(flux):
    """The 256 buffer words of one frame from the 512 flux values in global pixel order (64 l + p)."""
    if len(flux) != LANES * PIXELS:
        raise ValueError("a frame holds 512 pixels")
    return [flux[2 * word] | (flux[2 * word + 1] << 32) for word in range(len(flux) // 2)]


def stream_beats(flux):
    words = flux_map_words(flux)
    return [(word, index == len(words) - 1) for index, word in enumerate(words)]


def frame_flux(lanes, windows, darks, flux_scale):
    """Flux of every pixel of one frame, from each lane's Lane model, in global pixel order."""
    flux = []
    for lane_index, lane in enumerate(lanes):
        for pixel in range(PIXELS):
            first, last = windows[lane_index * PIXELS + pixel]
            total = lane.fit(pixel, first, last)
            flux.append(flux_of(total, flux_scale, darks[lane_index * PIXELS + pixel]))
    return flux


# Issue throughput

def issue_window_rate(seed, cycles=200_000):
    """Updates per busy cycle of the four-place window, fed an entry of two events whenever it has room."""
    generator = random.Random(seed)
    window = []
    issued = 0
    for _ in range(cycles):
        while len(window) < 2:
            window += [generator.randrange(BANKS), generator.randrange(BANKS)]
        if len(window) >= 2 and window[0] != window[1]:
            del window[:2]
            issued += 2
        else:
            del window[:1]
            issued += 1
        if 4 - len(window) >= 2:
            window += [generator.randrange(BANKS), generator.randrange(BANKS)]
    return issued / cycles


def entry_pair_rate(seed, cycles=200_000):
    """The same, when only the two events of one FIFO entry may issue together."""
    generator = random.Random(seed)
    issued = 0
    busy = 0
    while busy < cycles:
        first, second = generator.randrange(BANKS), generator.randrange(BANKS)
        busy += 1 if first != second else 2
        issued += 2
    return issued / busy


# Self-test

def check(condition, text):
    if not condition:
        raise AssertionError(text)
    print(f"  ok  {text}")


def selftest():
    print("binning")
    expected_bins = {0: 0, 15: 0, 16: 0, 23: 0, 24: 1, 31: 1, 32: 2, 47: 2, 48: 3, (1 << 20) - 1: 31}
    for interval, k in expected_bins.items():
        check(bin_of(interval) == k, f"interval {interval} in bin {k}")
    check(bin_of(interval_of(5, (1 << 20) - 11)) == 0, "time wraps modulo 2^20")
    for k in range(BINS):
        low, high = bin_range(k)
        assert bin_of(low) == k and bin_of(high) == k
        assert k == 0 or bin_of(low - 1) == k - 1
    check(bin_range(31)[1] == (1 << 20) - 1, "bins cover 0 to 2^20-1 without a hole")
    check(bin_center(0) == 20 and bin_center(1) == 28 and bin_center(2) == 40, "centres of bins 0, 1, 2")
    check(bin_center(31) == 7 << 17, "centre of bin 31 is 917504")

    print("log density")
    fractions = {1: (0, 0), 2: (1, 0), 3: (1, 128), 255: (7, 254), 65535: (15, 255)}
    for count, (leading, fraction) in fractions.items():
        check(log_density(count, 0) == 256 * (leading - 3) + fraction, f"y of c = {count} in bin 0")
    check(log_density(1, 31) == -4608, "lowest y is -4608")
    check(log_density(65535, 0) == 3327, "highest y is 3327")

    print("counters and words")
    check(saturating_increment(65534) == 65535 and saturating_increment(65535) == 65535, "counter saturates at 65535")
    word = with_counter(with_counter(0, 1, 7), 3, 65535)
    cleared, final = word_operations(word, [("update", 3), ("update", 1), ("clear",), ("update", 1), ("update", 0)])
    check(cleared == [with_counter(with_counter(0, 1, 8), 3, 65535)], "updates before a clear count in the old frame")
    check(final == with_counter(with_counter(0, 1, 1), 0, 1), "updates after a clear count from zero")
    check(word_address(37, 13) == (1, (9 << 3) | 3), "pixel 37 bin 13 is bank 1 word 75 counter 1")

    print("regression sums")
    counts = [0] * BINS
    counts[4], counts[5] = 3, 1
    total = fit_sums(counts, 0, 31)
    check(total == {"count": 4, "x": 3 * 80 + 112, "xx": 3 * 6400 + 12544,
                    "y": 3 * (256 * (1 - 5) + 128) + 256 * (0 - 5),
                    "xy": 3 * 80 * (256 * (1 - 5) + 128) + 112 * 256 * (0 - 5)}, "two bins by hand")
    check(fit_sums(counts, 5, 4) == {"count": 0, "x": 0, "xx": 0, "y": 0, "xy": 0}, "window with first > last sums zero")
    check(fit_sums(counts, 5, 5)["count"] == 1, "single-bin window")
    denominator, _ = slope_terms(fit_sums(counts, 5, 5))
    check(denominator == 0 and flux_of(fit_sums(counts, 5, 5), 0x100, 0) == NO_FIT, "one populated bin gives the no-fit code")

    print("full scale")
    full = fit_sums([COUNTER_MAX] * BINS, 0, 31)
    check(sums_fit_their_ports(full), "full-scale sums fit their ports")
    check(full["count"] == 32 * 65535, "full-scale Sc")
    denominator, numerator = slope_terms(full)
    check(0 < denominator < (1 << SLOPE_BITS), f"full-scale D within 84 bits ({denominator.bit_length()} bits)")
    check(-(1 << (SLOPE_BITS - 1)) <= numerator < (1 << (SLOPE_BITS - 1)),
          f"full-scale N within 84 bits signed ({abs(numerator).bit_length() + 1} bits)")
    worst = max(
        (fit_sums([COUNTER_MAX if k <= edge else 1 for k in range(BINS)], 0, 31) for edge in range(BINS)),
        key=lambda sums: abs(slope_terms(sums)[1]))
    check(abs(slope_terms(worst)[1]) < (1 << (SLOPE_BITS - 1)), "step-shaped full-scale N within 84 bits")

    print("slope and flux")
    exponential = [0] * BINS
    for k in range(2, 20):
        exponential[k] = max(1, int(30000 * 2.0 ** (-bin_center(k) / 2000.0)))
    total = fit_sums(exponential, 2, 19)
    denominator, numerator = slope_terms(total)
    check(numerator < 0 and quotient(denominator, numerator) > 0, "falling histogram gives a positive q")
    rising = [0] * BINS
    rising[4], rising[6] = 1, 1000
    check(slope_terms(fit_sums(rising, 0, 31))[1] > 0 and flux_of(fit_sums(rising, 0, 31), 0x100, 0) == 0,
          "rising density gives flux 0")
    check(flux_of(total, 0xFFFF, 0) == min((quotient(denominator, numerator) * 0xFFFF) >> 16, FLUX_MAX), "flux without dark")
    check(flux_of(total, 0x100, 0xFFFF) == max(((quotient(denominator, numerator) * 0x100) >> 16) - 0xFFFF, 0), "dark clamps at zero")
    check(quotient(1, -(1 << 40)) == QUOTIENT_MAX, "q saturates at 2^32-1")

    print("lane")
    lane = Lane()
    check(lane.event(3, 100) is None, "first event of a pixel only records its time")
    check(lane.event(3, 140) == 2 and lane.event(3, 140) == 0, "later events bin their intervals")
    sums = lane.fit(3, 0, 31)
    check(sums["count"] == 2 and lane.fit(3, 0, 31)["count"] == 0, "a fit clears the pixel")

    print("flux map")
    flux = list(range(1000, 1512))
    beats = stream_beats(flux)
    check(len(beats) == 256 and beats[-1][1] and not any(last for _, last in beats[:-1]), "256 beats, last on word 255")
    check(beats[0][0] == 1000 | (1001 << 32) and beats[32][0] == 1064 | (1065 << 32), "even pixel in bits 31:0")

    lanes = [Lane() for _ in range(LANES)]
    for lane_index, lane in enumerate(lanes):
        for pixel in range(PIXELS):
            lane.event(pixel, 0)
            if (lane_index + pixel) % 5:
                for k, repeats in ((6, 9), (8, 3), (10, 1)):
                    for _ in range(repeats):
                        lane.event(pixel, lane.last[pixel] + bin_range(k)[0])
    flux = frame_flux(lanes, [(0, 31)] * (LANES * PIXELS), [0] * (LANES * PIXELS), 0x100)
    check(flux[0] == NO_FIT and 0 < flux[1] < NO_FIT, "a frame gives the no-fit code to empty pixels and flux to others")
    check(stream_beats(flux)[0][0] == flux[0] | (flux[1] << 32), "the first beat holds pixels 0 and 1 of lane 0")

    print("throughput")
    window = [issue_window_rate(seed, 50_000) for seed in range(4)]
    check(all(1.72 < rate < 1.78 for rate in window), "issue window near 1.75 updates a busy cycle")
    pairs = [entry_pair_rate(seed, 50_000) for seed in range(4)]
    check(all(1.57 < rate < 1.63 for rate in pairs), "entry pairing near 1.6 updates a busy cycle")
    print("SELFTEST PASS")


def main():
    parser = argparse.ArgumentParser(description="Watrous-HFE reference model")
    parser.add_argument("--selftest", action="store_true", help="run the hand-checked cases")
    parser.add_argument("--seeds", type=int, default=8, help="seeds for the throughput estimate")
    parser.add_argument("--cycles", type=int, default=200_000, help="busy cycles a seed")
    arguments = parser.parse_args()
    if arguments.selftest:
        selftest()
        return 0

    print("updates per busy cycle on uniform traffic, fed at saturation")
    print(f"{'seed':>4}  {'issue window':>12}  {'entry pairs':>11}")
    window, pairs = [], []
    for seed in range(arguments.seeds):
        window.append(issue_window_rate(seed, arguments.cycles))
        pairs.append(entry_pair_rate(seed, arguments.cycles))
        print(f"{seed:>4}  {window[-1]:>12.4f}  {pairs[-1]:>11.4f}")
    print(f"{'mean':>4}  {sum(window) / len(window):>12.4f}  {sum(pairs) / len(pairs):>11.4f}")
    below = sum(rate < 1.6 for rate in pairs)
    print(f"entry pairing is below 1.6 on {below} of {len(pairs)} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
