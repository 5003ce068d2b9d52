# Kankan-CORR reference model

import copy
from dataclasses import dataclass, field

import numpy as np

from ca_code import ALL_ONES, chip, step_g1, step_g2

LANES = 6
PASSES = 6
CHANNELS = PASSES * LANES
BLOCK_SAMPLES = 16368
BLOCK_WORDS = 1023
RING_RECORDS = 130
RING_BASE = 120
PHASE_BITS = 28
PHASE_MASK = (1 << PHASE_BITS) - 1
SUM_BITS = 19
SUM_MASK = (1 << SUM_BITS) - 1
PRODUCT_BITS = 5
PLAIN_BITS = 24
WEIGHTED_BITS = 26
TAPS = ("EI", "EQ", "PI", "PQ", "LI", "LQ")
COSINE = (2, 1, -1, -2, -2, -1, 1, 2)
SINE = (1, 2, 2, 1, -1, -2, -2, -1)
SAMPLE_VALUE = (1, 3, -1, -3)

INJECT_ACCUMULATOR = 1
INJECT_PRODUCT = 2
INJECT_PLAIN = 3
INJECT_WEIGHTED = 4


def field_value(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Configuration words

@dataclass
class ConfigA:
    carrier: int
    code: int
    tag: int = 0

    def pack(self):
        assert 0 <= self.carrier < 1 << 27 and 0 <= self.code < 1 << 25
        return self.carrier | (self.code << 27) | ((self.tag & 15) << 52)

    @staticmethod
    def unpack(word):
        return ConfigA(field_value(word, 0, 27), field_value(word, 27, 25), field_value(word, 52, 4))


@dataclass
class ConfigB:
    g1: int
    g2: int
    c_prev: int
    phi_high: int
    f_high: int
    tag: int = 0
    enable: int = 1

    def pack(self):
        return (self.g1 | (self.g2 << 10) | (self.c_prev << 20) | (self.phi_high << 21)
                | (self.f_high << 37) | ((self.tag & 3) << 53) | (self.enable << 55))

    @staticmethod
    def unpack(word):
        return ConfigB(field_value(word, 0, 10), field_value(word, 10, 10), field_value(word, 20, 1),
                       field_value(word, 21, 16), field_value(word, 37, 16), field_value(word, 53, 2),
                       field_value(word, 55, 1))


# Channel state

@dataclass
class ChannelState:
    phi: int = 0
    f: int = 0
    g1: int = 0
    g2: int = 0
    c_prev: int = 0
    epoch: int = 0
    tag: int = 0
    partials: tuple = (0, 0, 0, 0, 0, 0)

    @staticmethod
    def from_config(b):
        return ChannelState(b.phi_high << 12, b.f_high << 12, b.g1, b.g2, b.c_prev, 0, b.tag)

    def words(self):
        p = self.partials
        return [
            self.phi | (self.f << 28),
            self.g1 | (self.g2 << 10) | (self.c_prev << 20) | (self.epoch << 21) | (self.tag << 29),
            p[0] | (p[1] << 19),
            p[2] | (p[3] << 19),
            p[4] | (p[5] << 19),
        ]


@dataclass
class Upset:
    """A lane or checksum upset of one pass, as INJ_LANE arms it."""
    block: int
    pass_index: int
    kind: int
    lane: int
    tap: int
    bit: int
    sample: int

    def register(self):
        return (1 | (self.kind << 1) | (self.lane << 4) | (self.tap << 8) | (self.bit << 11)
                | (self.pass_index << 16) | (self.sample << 19) | ((self.block & 0xFF) << 33))


@dataclass
class Epoch:
    sample: int
    sums: tuple
    count: int


# Sample words

def unpack_samples(words):
    """In-phase and quadrature values of a block's 64-bit words, sample 0 first."""
    words = np.asarray(words, dtype=np.uint64)
    shifts = (np.arange(16, dtype=np.uint64) * np.uint64(4))
    nibbles = ((words[:, None] >> shifts[None, :]) & np.uint64(15)).astype(np.int64).reshape(-1)
    table = np.array(SAMPLE_VALUE, dtype=np.int64)
    return table[nibbles >> 2], table[nibbles & 3]


# Per-sample arithmetic, scalar path

def correlate_scalar(state, config, in_phase, quadrature, upset=None):
    """Run one pass of a channel sample by sample, exactly as written in the interface."""
    phi, f, g1, g2, c_prev = state.phi, state.f, state.g1, state.g2, state.c_prev
    epoch_count = state.epoch
    partials = list(state.partials)
    sums = [0] * 6
    marks = [0] * 6
    epochs = []
    for s in range(len(in_phase)):
        # Form the chips and taps
        prompt = chip(g1, g2)
        g1_next = step_g1(g1)
        g2_next = step_g2(g2)
        following = chip(g1_next, g2_next)
        half = f >> 27
        early = following if half else prompt
        late = prompt if half else c_prev

        # Wipe off the carrier
        k = phi >> 25
        i_value = int(in_phase[s])
        q_value = int(quadrature[s])
        wiped_i = i_value * COSINE[k] + q_value * SINE[k]
        wiped_q = q_value * COSINE[k] - i_value * SINE[k]

        # Multiply and accumulate
        taps = (early, early, prompt, prompt, late, late)
        wiped = (wiped_i, wiped_q) * 3
        for t in range(6):
            product = wiped[t] * (1 - 2 * taps[t])
            if upset and upset.kind == INJECT_PRODUCT and upset.sample == s and upset.tap == t:
                product = flip_product(product, upset.bit)
            if upset and upset.kind == INJECT_ACCUMULATOR and upset.sample == s and upset.tap == t:
                sums[t] ^= 1 << upset.bit
            sums[t] = (sums[t] + product) & SUM_MASK

        # Advance the oscillators
        phi = (phi + config.carrier) & PHASE_MASK
        f += config.code
        stepped = f >> PHASE_BITS
        f &= PHASE_MASK
        if stepped:
            c_prev = prompt
            g1, g2 = g1_next, g2_next
            if g1 == ALL_ONES:
                dump = tuple((partials[t] + sums[t] - marks[t]) & SUM_MASK for t in range(6))
                marks = list(sums)
                partials = [0] * 6
                epoch_count = (epoch_count + 1) & 0xFF
                epochs.append(Epoch(s, dump, epoch_count))

    stored = tuple((partials[t] + sums[t] - marks[t]) & SUM_MASK for t in range(6))
    end = ChannelState(phi, f, g1, g2, c_prev, epoch_count, state.tag, stored)
    return end, epochs, tuple(sums)


def flip_product(product, bit):
    """Flip one bit of a product register of PRODUCT_BITS in two's complement."""
    if bit >= PRODUCT_BITS:
        return product
    return signed((product & ((1 << PRODUCT_BITS) - 1)) ^ (1 << bit), PRODUCT_BITS)


# Per-sample arithmetic, vector path

def run_generators(g1, g2, steps):
    chips = np.empty(steps + 1, dtype=np.int64)
    g1_states = np.empty(steps + 1, dtype=np.int64)
    g2_states = np.empty(steps + 1, dtype=np.int64)
    for j in range(steps + 1):
        chips[j] = chip(g1, g2)
        g1_states[j] = g1
        g2_states[j] = g2
        g1 = step_g1(g1)
        g2 = step_g2(g2)
    return chips, g1_states, g2_states


def correlate_vector(state, config, in_phase, quadrature, upset=None, products_only=False):
    """Run one pass of a channel with numpy over the whole block."""
    n = len(in_phase)
    index = np.arange(n + 1, dtype=np.int64)

    # Form the phases and code steps
    phi = (state.phi + index[:n] * config.carrier) & PHASE_MASK
    code_total = state.f + index * config.code
    steps = code_total >> PHASE_BITS
    fraction = code_total[:n] & PHASE_MASK
    step_count = int(steps[n])
    chips, g1_states, g2_states = run_generators(state.g1, state.g2, step_count + 1)

    # Form the taps
    before = steps[:n]
    prompt = chips[before]
    following = chips[before + 1]
    previous = np.where(before >= 1, chips[np.maximum(before - 1, 0)], state.c_prev)
    half = (fraction >> 27) & 1
    early = np.where(half == 1, following, prompt)
    late = np.where(half == 1, prompt, previous)

    # Wipe off the carrier
    k = phi >> 25
    cosine = np.array(COSINE, dtype=np.int64)[k]
    sine = np.array(SINE, dtype=np.int64)[k]
    in_phase = np.asarray(in_phase, dtype=np.int64)
    quadrature = np.asarray(quadrature, dtype=np.int64)
    wiped_i = in_phase * cosine + quadrature * sine
    wiped_q = quadrature * cosine - in_phase * sine
    signs = [1 - 2 * early, 1 - 2 * prompt, 1 - 2 * late]
    products = [wiped_i * signs[0], wiped_q * signs[0], wiped_i * signs[1],
                wiped_q * signs[1], wiped_i * signs[2], wiped_q * signs[2]]
    if products_only:
        return products

    # Apply an upset to the sequence that A adds up
    if upset and upset.kind == INJECT_PRODUCT:
        addend = products[upset.tap]
        addend[upset.sample] = flip_product(int(addend[upset.sample]), upset.bit)
    cumulative = [np.cumsum(p) for p in products]
    if upset and upset.kind == INJECT_ACCUMULATOR:
        running = cumulative[upset.tap]
        value = (int(running[upset.sample - 1]) if upset.sample > 0 else 0) & SUM_MASK
        running[upset.sample:] += ((value ^ (1 << upset.bit)) - value)

    # Find the epochs
    stepped = steps[1:] > steps[:n]
    epoch_samples = np.nonzero(stepped & (g1_states[steps[1:]] == ALL_ONES))[0]
    partials = list(state.partials)
    marks = [0] * 6
    epoch_count = state.epoch
    epochs = []
    for s in epoch_samples:
        sums = [int(c[s]) for c in cumulative]
        dump = tuple((partials[t] + sums[t] - marks[t]) & SUM_MASK for t in range(6))
        marks = sums
        partials = [0] * 6
        epoch_count = (epoch_count + 1) & 0xFF
        epochs.append(Epoch(int(s), dump, epoch_count))

    # Form the end state
    totals = [int(c[-1]) for c in cumulative]
    stored = tuple((partials[t] + totals[t] - marks[t]) & SUM_MASK for t in range(6))
    c_prev = int(chips[step_count - 1]) if step_count >= 1 else state.c_prev
    end = ChannelState((state.phi + n * config.carrier) & PHASE_MASK, int(code_total[n]) & PHASE_MASK,
                       int(g1_states[step_count]), int(g2_states[step_count]), c_prev, epoch_count,
                       state.tag, stored)
    return end, epochs, tuple(t & SUM_MASK for t in totals)


correlate = correlate_vector


# Checker outcome

def judge(plain, weighted):
    """Outcome of the Protection table from dS and dW of the six taps."""
    plain = [d & ((1 << PLAIN_BITS) - 1) for d in plain]
    weighted = [d & ((1 << WEIGHTED_BITS) - 1) for d in weighted]
    if not any(plain) and not any(weighted):
        return ("good", None)
    for lane in range(LANES):
        if any(plain) and all(((lane + 1) * signed(plain[t], PLAIN_BITS) - signed(weighted[t], WEIGHTED_BITS))
                              % (1 << WEIGHTED_BITS) == 0 for t in range(6)):
            return ("lane", lane)
    nonzero = [t for t in range(6) if plain[t] or weighted[t]]
    if len(nonzero) == 1 and bool(plain[nonzero[0]]) != bool(weighted[nonzero[0]]):
        return ("checksum", None)
    return ("unlocatable", None)


def upset_differences(upset, lane_sums_clean, lane_sums_upset):
    """dS and dW that an upset leaves between the lanes' A and the checksum."""
    plain = [0] * 6
    weighted = [0] * 6
    if upset.kind == INJECT_ACCUMULATOR:
        delta = signed(lane_sums_upset[upset.tap] - lane_sums_clean[upset.tap], SUM_BITS)
        plain[upset.tap] = delta
        weighted[upset.tap] = (upset.lane + 1) * delta
    elif upset.kind == INJECT_PLAIN and upset.bit < PLAIN_BITS:
        plain[upset.tap] = 1 << upset.bit
    elif upset.kind == INJECT_WEIGHTED and upset.bit < WEIGHTED_BITS:
        weighted[upset.tap] = 1 << upset.bit
    return plain, weighted


# Records

@dataclass
class Record:
    channel: int
    block: int
    epoch: int
    frequency_tag: int
    load_tag: int
    sums: tuple
    recomputed: int = 0
    fault: int = 0
    pass_index: int = 0
    lane: int = 0
    sample: int = 0

    def pack(self):
        value = 0
        for t in range(6):
            value |= self.sums[t] << (19 * t)
        value |= self.channel << 114
        value |= (self.block & 0xFFFF) << 120
        value |= self.epoch << 136
        value |= self.frequency_tag << 144
        value |= self.load_tag << 148
        value |= self.recomputed << 150
        value |= self.fault << 151
        return value


# Observable state at one point of a block

@dataclass
class Snapshot:
    block: int
    pass_index: int
    fault: int
    block_mismatches: int
    bank: int
    release: int
    overflow: int
    mismatches: int
    recomputations: int
    dropped: int
    faults: int
    corrected: int
    uncorrectable: int
    last_address: int
    last_memory: int
    channel_errors: int
    bank_states: list = field(default_factory=list)

    def register(self, name):
        if name == "STATUS":
            return ((self.block & 0xFFFF) | (self.pass_index << 16) | (1 << 19) | (self.fault << 20)
                    | (min(self.block_mismatches, 3) << 21) | (self.bank << 23))
        if name == "RING":
            return (self.release << 8) | (self.overflow << 16)
        if name == "COUNTS":
            return ((self.mismatches & 0xFFFF) | ((self.recomputations & 0xFFFF) << 16)
                    | ((self.dropped & 0xFF) << 32) | ((self.faults & 0xFF) << 48))
        if name == "ECC":
            return ((self.corrected & 0xFFFF) | ((self.uncorrectable & 0xFFFF) << 16)
                    | (self.last_address << 32) | (self.last_memory << 41))
        if name == "CH_ERR_LO":
            return self.channel_errors & 0xFFFFFFFF
        if name == "CH_ERR_HI":
            return self.channel_errors >> 32
        raise KeyError(name)


# Chip sequencing

class Chip:
    """Block, pass, ring and protection behaviour of the chip with LANES lanes."""

    def __init__(self, vector=True):
        self.correlate = correlate_vector if vector else correlate_scalar
        self.config_a = [0] * (2 * 60)
        self.config_errors = [0] * (2 * 60)
        self.pending_initialization = [False] * 60
        self.channel_errors = 0
        self.banks = [[ChannelState() for _ in range(64)] for _ in range(2)]
        self.state_errors = [[0] * 512 for _ in range(2)]
        self.bank = 0
        self.ring = [None] * RING_RECORDS
        self.write_pointer = 0
        self.release = 0
        self.read_pointer = 0
        self.overflow = 0
        self.fault = 0
        self.mismatches = 0
        self.recomputations = 0
        self.dropped = 0
        self.faults = 0
        self.corrected = 0
        self.uncorrectable = 0
        self.last_address = 0
        self.last_memory = 0
        self.block = 0
        self.events = {}
        self.upsets = {}
        self.snapshots = {}
        self.block_records = {}
        self.state_arms = []

    # Host requests, placed at a point of the sequence

    def at(self, block, pass_index, phase, action):
        """Run action before the loads (phase 0) or after them (phase 1) of a pass."""
        assert block >= self.block, "event placed in a block already modelled"
        self.events.setdefault((block, pass_index, phase), []).append(action)

    def write_config(self, block, channel, word, value, error_bits=0):
        """Host write of configuration word A (0) or B (1) that takes effect in block."""
        def apply():
            address = 2 * channel + word
            self.config_a[address] = value
            self.config_errors[address] = error_bits
            if word == 1:
                self.pending_initialization[channel] = True
                self.channel_errors &= ~(1 << channel)
        self.at(block, channel // LANES, 0, apply)

    def arm_state_error(self, block, pass_index, address, error_bits):
        """INJ_MEM on a state word, armed while pass_index of block streams."""
        self.at(block, pass_index, 1, lambda: self.state_arms.append((address, error_bits)))

    def set_read_pointer(self, block, pass_index, value):
        def apply():
            self.read_pointer = value
            self.overflow = 0
        self.at(block, pass_index, 0, apply)

    def inject(self, upset):
        self.upsets.setdefault((upset.block, upset.pass_index), []).append(upset)

    # Memory accesses with SEC-DED

    def write_state(self, bank, channel, state):
        for w in range(5):
            address = 8 * channel + w
            self.state_errors[bank][address] = 0
            for arm in list(self.state_arms):
                if arm[0] == address:
                    self.state_errors[bank][address] = arm[1]
                    self.state_arms.remove(arm)
                    break
        self.banks[bank][channel] = copy.deepcopy(state)

    def check_word(self, error_bits, address, memory):
        """Count a read word's errors and tell whether it was uncorrectable."""
        if error_bits == 1:
            self.corrected += 1
        elif error_bits >= 2:
            self.uncorrectable += 1
            self.last_address = address
            self.last_memory = memory
            return False
        return True

    # Ring

    def put_record(self, record):
        if (self.write_pointer + 1) % RING_RECORDS == self.read_pointer:
            self.overflow = 1
            self.dropped += 1
            return None
        slot = self.write_pointer
        self.ring[slot] = record
        self.write_pointer = (slot + 1) % RING_RECORDS
        return slot

    def released_records(self, read_pointer):
        """Records that a host reading from read_pointer finds released."""
        records = []
        slot = read_pointer
        while slot != self.release:
            records.append(self.ring[slot])
            slot = (slot + 1) % RING_RECORDS
        return records

    # Blocks

    def snapshot(self, pass_index, block_mismatches):
        self.snapshots[(self.block, pass_index)] = Snapshot(
            self.block, pass_index, self.fault, block_mismatches, self.bank, self.release, self.overflow,
            self.mismatches, self.recomputations, self.dropped, self.faults, self.corrected,
            self.uncorrectable, self.last_address, self.last_memory, self.channel_errors,
            [copy.deepcopy(s) for s in self.banks[self.bank]])

    def run_events(self, pass_index, phase):
        for action in self.events.pop((self.block, pass_index, phase), []):
            action()

    def load(self, channel):
        """Load a channel for a pass, or return None when its lane stays idle."""
        if self.channel_errors >> channel & 1:
            return None
        b_address = 2 * channel + 1
        if not self.check_word(self.config_errors[b_address], b_address, 1):
            self.channel_errors |= 1 << channel
            return None
        config_b = ConfigB.unpack(self.config_a[b_address])
        if not config_b.enable:
            return None
        a_address = 2 * channel
        if not self.check_word(self.config_errors[a_address], a_address, 1):
            self.channel_errors |= 1 << channel
            return None
        config_a = ConfigA.unpack(self.config_a[a_address])
        if self.pending_initialization[channel]:
            state = ChannelState.from_config(config_b)
            self.pending_initialization[channel] = False
            self.write_state(self.bank, channel, state)
        else:
            for w in range(5):
                address = 8 * channel + w
                if not self.check_word(self.state_errors[self.bank][address], address, 0):
                    self.channel_errors |= 1 << channel
                    return None
            state = copy.deepcopy(self.banks[self.bank][channel])
        return config_a, config_b, state

    def run_lane(self, channel, lane, pass_index, loaded, in_phase, quadrature, upset, recomputed):
        config_a, config_b, state = loaded
        lane_upset = upset if upset and upset.lane == lane and upset.kind in (
            INJECT_ACCUMULATOR, INJECT_PRODUCT) else None
        end, epochs, sums = self.correlate(state, config_a, in_phase, quadrature, lane_upset)
        records = [Record(channel, self.block, e.count, config_a.tag, state.tag, e.sums, recomputed,
                          self.fault, pass_index, lane, e.sample) for e in epochs]
        difference = None
        if lane_upset and lane_upset.kind == INJECT_ACCUMULATOR:
            _, _, clean = self.correlate(state, config_a, in_phase, quadrature, None)
            difference = upset_differences(lane_upset, clean, sums)
        return end, records, difference

    def run_block(self, in_phase, quadrature):
        """Replay one block: six passes, the recomputation if a lane failed, then release."""
        block_mismatches = 0
        mark = None
        stores = {}

        for pass_index in range(PASSES + 1):
            if pass_index == PASSES and mark is None:
                break
            self.run_events(pass_index, 0)

            # Load the lanes
            lanes = [None] * LANES
            if pass_index < PASSES:
                for lane in range(LANES):
                    lanes[lane] = self.load(LANES * pass_index + lane)
            else:
                channel, failed_lane, config_a, config_b, slots = mark
                state = copy.deepcopy(self.banks[self.bank][channel])
                lanes[(failed_lane + 1) % LANES] = (config_a, config_b, state)
                self.recomputations += 1
            self.snapshot(pass_index, block_mismatches)
            self.run_events(pass_index, 1)

            # Stream the block
            upset = None
            for candidate in self.upsets.pop((self.block, pass_index), []):
                upset = candidate
            pass_records = []
            difference = None
            for lane in range(LANES):
                if lanes[lane] is None:
                    continue
                channel = mark[0] if pass_index == PASSES else LANES * pass_index + lane
                end, records, lane_difference = self.run_lane(
                    channel, lane, pass_index, lanes[lane], in_phase, quadrature, upset,
                    int(pass_index == PASSES))
                stores[channel] = end
                pass_records.extend(records)
                if lane_difference:
                    difference = lane_difference
            pass_records.sort(key=lambda r: (r.sample, r.lane))

            # Write the records, replacing the failed pass's in the recomputation
            slots_used = []
            if pass_index == PASSES:
                slots = mark[4]
                for i, record in enumerate(pass_records):
                    if i < len(slots):
                        if slots[i] is not None:
                            self.ring[slots[i]] = record
                    else:
                        self.put_record(record)
            else:
                for record in pass_records:
                    slots_used.append((record.channel, self.put_record(record)))

            # Store the lanes
            for lane in range(LANES):
                if lanes[lane] is not None:
                    channel = mark[0] if pass_index == PASSES else LANES * pass_index + lane
                    self.write_state(1 - self.bank, channel, stores[channel])

            # Judge the pass
            if upset and upset.kind in (INJECT_PLAIN, INJECT_WEIGHTED):
                difference = upset_differences(upset, None, None)
            if upset and upset.kind == INJECT_ACCUMULATOR and lanes[upset.lane] is None:
                difference = upset_differences(upset, [0] * 6, [0] * 6)
                difference[0][upset.tap] = 1 << upset.bit
                difference[1][upset.tap] = (upset.lane + 1) << upset.bit
            outcome, failed_lane = judge(*difference) if difference else ("good", None)
            if outcome != "good":
                block_mismatches += 1
                self.mismatches += 1
                raise_fault = outcome == "unlocatable" or pass_index == PASSES or block_mismatches >= 2
                if raise_fault:
                    self.faults += 1
                    self.fault = 1
                elif outcome == "lane" and lanes[failed_lane] is not None:
                    channel = LANES * pass_index + failed_lane
                    config_a, config_b, _ = lanes[failed_lane]
                    slots = [slot for owner, slot in slots_used if owner == channel]
                    mark = (channel, failed_lane, config_a, config_b, slots)

        # Release the block
        assert not self.upsets.get((self.block, PASSES)), "upset in a seventh pass that does not run"
        self.release = self.write_pointer
        self.bank = 1 - self.bank
        self.block += 1
        leftover = [key for key in self.events if key[0] < self.block]
        assert not leftover, leftover
