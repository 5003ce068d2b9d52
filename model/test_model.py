#!/usr/bin/env python3
# Reference model self-checks

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from ca_code import first_chips_octal
from kankan_model import (BLOCK_SAMPLES, BLOCK_WORDS, CHANNELS, INJECT_ACCUMULATOR, INJECT_PLAIN,
                          INJECT_PRODUCT, INJECT_WEIGHTED, LANES, PASSES, RING_RECORDS, SUM_MASK, ChannelState, Chip,
                          ConfigA, Record, Upset, correlate_scalar, correlate_vector, judge, unpack_samples)
from signal_source import Satellite, frequency_words, pack_words, start_words, synthesize, tracking_words

# First ten chips in octal, IS-GPS-200, section 3.2.1.3, Table 3-Ia "Code Phase Assignments"
FIRST_CHIPS = {1: 1440, 2: 1620, 3: 1710, 4: 1744, 5: 1133, 6: 1455, 7: 1131, 8: 1454,
               9: 1626, 10: 1504, 11: 1642, 12: 1750, 13: 1764, 14: 1772, 15: 1775, 16: 1776,
               17: 1156, 18: 1467, 19: 1633, 20: 1715, 21: 1746, 22: 1763, 23: 1063, 24: 1706,
               25: 1743, 26: 1761, 27: 1770, 28: 1774, 29: 1127, 30: 1453, 31: 1625, 32: 1712}

results = {"passed": 0, "failed": 0}


def check(name, condition, detail=""):
    if condition:
        results["passed"] += 1
        print(f"PASS {name}")
    else:
        results["failed"] += 1
        print(f"FAIL {name} {detail}")


def block_samples(seed, satellites, blocks=1):
    in_phase, quadrature = synthesize(satellites, blocks, seed)
    words = pack_words(in_phase, quadrature)
    return words, [unpack_samples(words[n * BLOCK_WORDS:(n + 1) * BLOCK_WORDS]) for n in range(blocks)]


# C/A codes against the code phase table
for prn, octal in FIRST_CHIPS.items():
    found = first_chips_octal(prn)
    check(f"first chips of PRN {prn}", found == octal, f"{found} instead of {octal}")

# Sample coding round trip
codes = np.arange(16 * 4, dtype=np.int64) % 16
in_phase_codes = codes >> 2
quadrature_codes = codes & 3
words = pack_words(in_phase_codes, quadrature_codes)
i_values, q_values = unpack_samples(words)
table = {0: 1, 1: 3, 2: -1, 3: -3}
check("sample word bits 4k+3 to 4k", words[0] == 0xFEDCBA9876543210, hex(words[0]))
check("sample values by sign and magnitude",
      list(i_values[:16]) == [table[c] for c in in_phase_codes[:16]]
      and list(q_values[:16]) == [table[c] for c in quadrature_codes[:16]])

# Scalar and vector paths agree on a tracked signal, drifting codes and upsets
satellites = [Satellite(5, 100.3, 1200.0, 0.1, 0.2), Satellite(17, 700.8, -2500.0, 0.08, 0.7)]
_, blocks = block_samples(7, satellites)
in_phase, quadrature = blocks[0]
rng = np.random.default_rng(3)
cases = [tracking_words(satellites[0], 0), tracking_words(satellites[1], 0)]
for _ in range(4):
    doppler = float(rng.uniform(-46000, 46000))
    cases.append((frequency_words(doppler), start_words(int(rng.integers(1, 33)), float(rng.uniform(0, 1023)),
                                                        float(rng.uniform(0, 1)))))
upsets = [None, Upset(0, 0, INJECT_ACCUMULATOR, 0, 2, 18, 9000), Upset(0, 0, INJECT_PRODUCT, 0, 4, 4, 123)]
for n, (config_a, config_b) in enumerate(cases):
    state = ChannelState.from_config(config_b)
    state.partials = tuple(int(x) for x in rng.integers(0, 1 << 19, 6))
    state.epoch = 250
    upset = upsets[n % len(upsets)]
    vector = correlate_vector(state, config_a, in_phase, quadrature, upset)
    scalar = correlate_scalar(state, config_a, in_phase, quadrature, upset)
    check(f"scalar equals vector, channel case {n}", vector == scalar)

# An accumulator upset flips the bit before its sample is added
# The sample's product is odd, so a flip of bit 0 after the addition would
# leave the sum 2 away.
config_a, config_b = cases[0]
products = correlate_vector(ChannelState.from_config(config_b), config_a, in_phase, quadrature, products_only=True)
flip_bit, flip_tap = 0, 2
flip_sample = 9000 + int(np.nonzero(products[flip_tap][9000:] % 2)[0][0])
before = int(np.sum(products[flip_tap][:flip_sample])) & SUM_MASK
expected = (((before ^ (1 << flip_bit)) + int(np.sum(products[flip_tap][flip_sample:]))) & SUM_MASK)
flipped = Upset(0, 0, INJECT_ACCUMULATOR, 0, flip_tap, flip_bit, flip_sample)
_, _, totals = correlate_vector(ChannelState.from_config(config_b), config_a, in_phase, quadrature, flipped)
check("accumulator upset before its sample", totals[flip_tap] == expected, (totals[flip_tap], expected))

# An epoch at the last sample leaves a zero partial
edge = start_words(4, 0.0)
end, epochs, _ = correlate_vector(ChannelState.from_config(edge), ConfigA(0, 1 << 24), in_phase, quadrature)
check("epoch at the last sample", [e.sample for e in epochs] == [BLOCK_SAMPLES - 1], [e.sample for e in epochs])
check("zero stored partial after an epoch at the last sample", end.partials == (0,) * 6, end.partials)
wrapping = ChannelState.from_config(edge)
wrapping.epoch = 255
end, epochs, _ = correlate_vector(wrapping, ConfigA(0, 1 << 24), in_phase, quadrature)
check("epoch count wraps past 255", epochs[0].count == 0 and end.epoch == 0)

# An epoch at the first sample dumps that sample alone
first = start_words(11, 1022.0 + 15.0 / 16)
_, epochs, _ = correlate_vector(ChannelState.from_config(first), ConfigA(0, 1 << 24), in_phase, quadrature)
check("epoch at the first sample", [e.sample for e in epochs] == [0], [e.sample for e in epochs])
check("dump of one sample", all(abs(x if x < 1 << 18 else x - (1 << 19)) <= 9 for x in epochs[0].sums))

# Record layout
record = Record(channel=35, block=0x1234, epoch=0xAB, frequency_tag=0xC, load_tag=2,
                sums=(1, (1 << 19) - 1, 0, 0, 0, 0x40000), recomputed=1, fault=1)
packed = record.pack()
check("record channel in 119:114", (packed >> 114) & 63 == 35)
check("record block in 135:120", (packed >> 120) & 0xFFFF == 0x1234)
check("record tags and flags in 151:136", (packed >> 136) & 0xFFFF == 0xECAB, hex((packed >> 136) & 0xFFFF))
check("record sums in 113:0", packed & ((1 << 38) - 1) == 1 | (((1 << 19) - 1) << 19)
      and (packed >> 95) & ((1 << 19) - 1) == 0x40000)
check("record bits 167:152 zero", packed >> 152 == 0)

# Checker outcomes
check("good pass", judge([0] * 6, [0] * 6)[0] == "good")
check("lane 5 located", judge([0, 0, -1024, 0, 0, 0], [0, 0, -6144, 0, 0, 0]) == ("lane", 5))
check("no lane beyond the last", judge([0, 0, -1024, 0, 0, 0], [0, 0, -1024 * (LANES + 1), 0, 0, 0])[0]
      == "unlocatable")
check("checksum S alone", judge([0, 32, 0, 0, 0, 0], [0] * 6)[0] == "checksum")
check("checksum W alone", judge([0] * 6, [0, 0, 0, 0, 0, 1 << 12])[0] == "checksum")
check("unlocatable", judge([4, 0, 0, 0, 0, 0], [9, 0, 0, 0, 0, 0])[0] == "unlocatable")


# Chip sequencing with the last pass's channels disabled
ENABLED = CHANNELS - LANES
FAILED = 3 * LANES + 5
FLAGGED = 13


def small_chip(vector=True):
    chip = Chip(vector)
    for channel in range(CHANNELS):
        satellite = satellites[channel % 2]
        config_a, config_b = tracking_words(satellite, 0)
        config_b.enable = int(channel < ENABLED)
        chip.write_config(0, channel, 0, config_a.pack())
        chip.write_config(0, channel, 1, config_b.pack())
    return chip


ring_blocks = RING_RECORDS // ENABLED + 1
words, blocks = block_samples(9, satellites, max(ring_blocks, 3))

# Scalar and vector chips agree over a block with a recomputation
chips = []
for vector in (True, False):
    chip = small_chip(vector)
    chip.inject(Upset(0, 3, INJECT_ACCUMULATOR, 5, 2, 10, 5000))
    chip.run_block(*blocks[0])
    chips.append(chip)
check("scalar chip equals vector chip", [r.pack() for r in chips[0].ring if r] == [r.pack() for r in chips[1].ring if r]
      and chips[0].banks == chips[1].banks)

# Recomputation replaces the failed records with the failed pass's words
chip = small_chip()
chip.run_block(*blocks[0])
clean = [r.pack() for r in chip.released_records(0)]
chip = small_chip()
chip.inject(Upset(0, 3, INJECT_ACCUMULATOR, 5, 2, 10, 5000))
config_a = ConfigA.unpack(chip.config_a[2 * FAILED])
chip.write_config(1, FAILED, 0, ConfigA(config_a.carrier + 1000, config_a.code, 7).pack())
chip.run_block(*blocks[0])
replaced = chip.released_records(0)
flagged = [r for r in replaced if r.recomputed]
check("one channel recomputed", {r.channel for r in flagged} == {FAILED} and chip.recomputations == 1)
check("recomputation on the lane after the failed one", {r.lane for r in flagged} == {0}
      and {r.pass_index for r in flagged} == {PASSES})
check("recomputed records in the failed slots",
      [r.pack() & ~(1 << 150) for r in replaced] == clean)
check("mismatch counted without fault", chip.mismatches == 1 and chip.fault == 0)

# A checksum upset counts once and recomputes nothing
chip = small_chip()
chip.inject(Upset(0, 1, INJECT_PLAIN, 0, 0, 5, 100))
chip.run_block(*blocks[0])
check("checksum upset counted", chip.mismatches == 1 and chip.recomputations == 0 and chip.fault == 0)
check("checksum upset leaves records", [r.pack() for r in chip.released_records(0)] == clean)

# A second mismatch in a block raises fault and later records carry it
chip = small_chip()
chip.inject(Upset(0, 1, INJECT_ACCUMULATOR, 3, 2, 7, 4000))
chip.inject(Upset(0, 3, INJECT_WEIGHTED, 0, 4, 9, 100))
chip.run_block(*blocks[0])
records = chip.released_records(0)
check("second mismatch raises fault", chip.fault == 1 and chip.faults == 1 and chip.mismatches == 2)
check("fault bit from the pass after the judgement",
      all(r.fault == int(r.pass_index >= 4) for r in records), [(r.pass_index, r.fault) for r in records])

# A product upset reaches A and the checksum alike
chip = small_chip()
chip.inject(Upset(0, 2, INJECT_PRODUCT, 1, 3, 4, 2000))
chip.run_block(*blocks[0])
changed = [r for r, c in zip(chip.released_records(0), clean) if r.pack() != c]
check("product upset is not detected", chip.mismatches == 0 and len(changed) == 1
      and changed[0].channel == 2 * LANES + 1)

# Configuration words take effect at the next load
chip = small_chip()
chip.run_block(*blocks[0])
chip.write_config(1, 3, 0, ConfigA(1234, 1 << 24, 9).pack())
chip.run_block(*blocks[1])
tags = {r.channel: r.frequency_tag for r in chip.released_records(0) if r.block == 1}
check("frequency tag of the new word", tags.get(3) == 9 and tags.get(4) == 0)

# Double-bit errors flag a channel until word B is written again
chip = small_chip()
chip.arm_state_error(0, 0, 8 * 5 + 2, 1)
chip.arm_state_error(0, FLAGGED // LANES, 8 * FLAGGED + 3, 2)
chip.run_block(*blocks[0])
chip.run_block(*blocks[1])
block_one = [r.channel for r in chip.released_records(0) if r.block == 1]
check("single-bit error corrected and counted", chip.corrected == 1 and 5 in block_one)
check("double-bit error flags its channel", chip.uncorrectable == 1 and chip.channel_errors == 1 << FLAGGED
      and FLAGGED not in block_one and chip.last_address == 8 * FLAGGED + 3 and chip.last_memory == 0)
chip.write_config(2, FLAGGED, 1, start_words(3, 10.0, tag=3).pack())
chip.run_block(*blocks[2])
block_two = [r for r in chip.released_records(0) if r.block == 2 and r.channel == FLAGGED]
check("rewritten word B restarts the channel", chip.channel_errors == 0 and len(block_two) == 1
      and block_two[0].load_tag == 3 and block_two[0].epoch == 1)

# A full ring drops records and sets overflow
chip = small_chip()
for n in range(ring_blocks):
    chip.run_block(*blocks[n])
check("ring drops records when full", chip.dropped == ring_blocks * ENABLED - (RING_RECORDS - 1)
      and chip.overflow == 1, f"dropped {chip.dropped}")

print(f"{results['passed']} passed, {results['failed']} failed")
sys.exit(1 if results["failed"] else 0)
