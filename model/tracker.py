"""Costas tracker model."""

import math
import os
import random
import sys

from model import burst as burst_model
from model import phasor

CHANNELS = 32
BUFFER_DEPTH = 2048

# LOOP_GAINS fields and their reset values
CARRIER_PROPORTIONAL = 7
CARRIER_INTEGRAL = 1
TIMING_SHIFT = 3
SOFT_SHIFT = 4
LOOP_GAINS = CARRIER_PROPORTIONAL | (CARRIER_INTEGRAL << 4) | (TIMING_SHIFT << 8) | (SOFT_SHIFT << 12)
DECIMATION = 10

# AGC window and vote codes
AGC_HIGH = 32
AGC_LOW = 16
AGC_VOTES = 3
VALUE_LIMIT = 63
VOTE_NONE = 0
VOTE_UP = 1
VOTE_DOWN = 2
VOTE_FAST = 3

# Timing accumulator
TIMING_LIMIT = 15
TIMING_STEP = 8
STEP_NONE = 0
STEP_SHORTEN = 1
STEP_LENGTHEN = 2


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


class ChannelState:
    """Words A and B of one channel, as fields."""

    def __init__(self, frequency=0):
        """State of a new channel; frequency in NCO units of 2^-16 turn a sample."""
        # Word A
        self.phase = 0
        self.frequency = (frequency << 4) & 0xFFFFF
        self.count = 0
        self.quarter = 0
        self.shift = 0
        self.votes = 0
        # Word B
        self.accumulator_i = 0
        self.accumulator_q = 0
        self.carrier_error = 0
        self.symbol_sum = 0
        self.timing_sum = 0
        self.vote = VOTE_NONE
        self.timing = 0
        self.step = STEP_NONE

    def word_a(self):
        return (self.phase
                | self.frequency << 16
                | self.count << 36
                | self.quarter << 40
                | self.shift << 42
                | (self.votes & 7) << 46)

    def word_b(self):
        return ((self.accumulator_i & 0x7FFF)
                | (self.accumulator_q & 0x7FFF) << 15
                | (self.carrier_error & 0x7F) << 30
                | (self.symbol_sum & 0x1FF) << 37
                | (self.timing_sum & 0x1FF) << 46
                | self.vote << 55
                | (self.timing & 0x1F) << 57
                | self.step << 62)

    @classmethod
    def from_words(cls, word_a, word_b):
        state = cls()
        state.phase = word_a & 0xFFFF
        state.frequency = (word_a >> 16) & 0xFFFFF
        state.count = (word_a >> 36) & 0xF
        state.quarter = (word_a >> 40) & 3
        state.shift = (word_a >> 42) & 0xF
        state.votes = signed(word_a >> 46, 3)
        state.accumulator_i = signed(word_b, 15)
        state.accumulator_q = signed(word_b >> 15, 15)
        state.carrier_error = signed(word_b >> 30, 7)
        state.symbol_sum = signed(word_b >> 37, 9)
        state.timing_sum = signed(word_b >> 46, 9)
        state.vote = (word_b >> 55) & 3
        state.timing = signed(word_b >> 57, 5)
        state.step = (word_b >> 62) & 3
        return state


def saturate(value):
    return clamp(value, -VALUE_LIMIT, VALUE_LIMIT)


def update(state, sample_i, sample_q, decimation, loop_gains):
    """One update of one channel with one sample; returns the soft symbol or None."""
    proportional = loop_gains & 0xF
    integral = (loop_gains >> 4) & 0xF
    timing_shift = (loop_gains >> 8) & 0xF
    soft_shift = (loop_gains >> 12) & 0xF

    # Mix with the phase of word A
    product_i, product_q = phasor.mix(sample_i, sample_q, state.phase >> 6)
    scaled_i = (product_i >> 11) + ((product_i >> 10) & 1)
    scaled_q = (product_q >> 11) + ((product_q >> 10) & 1)

    # Word A: sample count, quarter, NCO and AGC
    count = state.count
    if state.step == STEP_SHORTEN:
        count += 1
    elif state.step == STEP_LENGTHEN:
        count -= 1
    dump = count >= max(decimation, 1) - 1
    old_shift = state.shift
    old_quarter = state.quarter
    state.count = 0 if dump else count + 1
    state.quarter = (state.quarter + dump) & 3

    error = state.carrier_error
    state.phase = (state.phase + (state.frequency >> 4) + ((state.frequency >> 3) & 1)
                   + (error << proportional)) & 0xFFFF
    state.frequency = (state.frequency + (error << integral)) & 0xFFFFF

    if state.vote == VOTE_FAST:
        state.shift = min(state.shift + 1, 15)
        state.votes = 0
    elif state.vote == VOTE_UP and state.shift < 15:
        if state.votes == AGC_VOTES:
            state.shift += 1
            state.votes = 0
        else:
            state.votes += 1
    elif state.vote == VOTE_DOWN and state.shift > 0:
        if state.votes == -AGC_VOTES:
            state.shift -= 1
            state.votes = 0
        else:
            state.votes -= 1

    # Word B: decimator
    dumped_i = state.accumulator_i + scaled_i
    dumped_q = state.accumulator_q + scaled_q
    state.carrier_error = 0
    state.vote = VOTE_NONE
    state.step = STEP_NONE
    if not dump:
        state.accumulator_i = dumped_i
        state.accumulator_q = dumped_q
        return None
    state.accumulator_i = 0
    state.accumulator_q = 0

    # Normalize, Costas error and AGC vote
    value_i = saturate(dumped_i >> old_shift)
    value_q = saturate(dumped_q >> old_shift)
    state.carrier_error = value_q if value_i >= 0 else -value_q
    magnitude = max(abs(value_i), abs(value_q))
    if magnitude >= VALUE_LIMIT:
        state.vote = VOTE_FAST
    elif magnitude >= AGC_HIGH:
        state.vote = VOTE_UP
    elif magnitude < AGC_LOW:
        state.vote = VOTE_DOWN

    # Symbol and timing sums by quarter
    if old_quarter == 0:
        state.symbol_sum = value_i
        state.timing_sum = value_i
        return None
    if old_quarter == 1:
        state.symbol_sum += value_i
        state.timing_sum += value_i
        return None
    if old_quarter == 2:
        state.symbol_sum += value_i
        state.timing_sum -= value_i
        return None
    total = state.symbol_sum + value_i
    # Invert rather than negate the shifted error on a negative symbol, which
    # saves an adder in the last stage and biases the loop by half a count.
    timing_error = (state.timing_sum - value_i) >> timing_shift
    if total < 0:
        timing_error = ~timing_error
    timing = clamp(state.timing + timing_error, -TIMING_LIMIT - 1, TIMING_LIMIT)
    if timing >= TIMING_STEP:
        state.step = STEP_SHORTEN
        timing -= TIMING_STEP
    elif timing <= -TIMING_STEP:
        state.step = STEP_LENGTHEN
        timing += TIMING_STEP
    state.timing = timing
    state.symbol_sum = 0
    state.timing_sum = 0
    return 7 - clamp(total >> soft_shift, -8, 7)


class Tracker:
    """All 32 channels, their pointers and the state RAM, one frame at a time."""

    def __init__(self, decimation=DECIMATION, loop_gains=LOOP_GAINS):
        self.decimation = decimation
        self.loop_gains = loop_gains
        self.states = [ChannelState() for _ in range(CHANNELS)]
        self.pointers = [0] * CHANNELS

    def init(self, channel, frequency, pointer):
        """Channel manager's init write (frequency in NCO units of 2^-16 turn a sample)."""
        self.states[channel] = ChannelState(frequency & 0xFFFF)
        self.pointers[channel] = pointer & (BUFFER_DEPTH - 1)

    def frame(self, buffer, active):
        """One frame: update every active channel from the buffer ({I, Q} words).

        Returns the soft symbols as (channel, soft) in channel order.
        """
        symbols = []
        for channel in range(CHANNELS):
            if not (active >> channel) & 1:
                continue
            word = buffer[self.pointers[channel]]
            sample_i = signed(word >> 12, 12)
            sample_q = signed(word, 12)
            soft = update(self.states[channel], sample_i, sample_q, self.decimation, self.loop_gains)
            self.pointers[channel] = (self.pointers[channel] + 1) & (BUFFER_DEPTH - 1)
            if soft is not None:
                symbols.append((channel, soft))
        return symbols

    def state_word(self, address):
        """A channel-state word as read over STATE_ADDRESS; unused words read 0."""
        channel, word = address >> 3, address & 7
        if word == 0:
            return self.states[channel].word_a()
        if word == 1:
            return self.states[channel].word_b()
        return 0


def track(sample_i, sample_q, frequency, decimation=DECIMATION, loop_gains=LOOP_GAINS):
    """Soft symbols of one channel started at sample 0 with an NCO frequency."""
    state = ChannelState(frequency)
    softs = []
    for value_i, value_q in zip(sample_i, sample_q):
        soft = update(state, int(value_i), int(value_q), decimation, loop_gains)
        if soft is not None:
            softs.append(soft)
    return softs


def find_sync(softs, sync_word=burst_model.SYNC_WORD):
    """Index after the sync word and the polarity, or None, as the decoder searches."""
    register = 0
    for index, soft in enumerate(softs):
        register = ((register << 1) | (soft >> 3)) & 0xFFFF
        if index < 15:
            continue
        if register == sync_word:
            return index + 1, 0
        if register == sync_word ^ 0xFFFF:
            return index + 1, 1
    return None


def run_case(amplitude, decimation, offset_hz, seed, lead=None, noise=20.0, loop_gains=LOOP_GAINS):
    """Symbol errors of one burst after its sync word, or None when no sync word is found."""
    generator = random.Random(seed)
    samples_per_symbol = 4 * decimation
    dwell = 1024 if decimation >= 4 else 256
    if lead is None:
        lead = generator.randrange(-dwell, dwell)
    preamble = -(-2 * dwell // samples_per_symbol) + 1
    message = [generator.getrandbits(32) for _ in range(2)]
    start = float(max(lead, 0)) + generator.random()
    burst = burst_model.Burst(message, decimation, offset_hz, generator.uniform(0, 2 * math.pi),
                              start, amplitude, preamble=preamble)

    # Start the channel inside the preamble when lead is negative
    skip = -lead if lead < 0 else 0
    length = int(burst.end) + 2 * samples_per_symbol
    sample_i, sample_q = burst_model.stream([burst], length, noise, seed)
    softs = track(sample_i[skip:], sample_q[skip:], 0, decimation, loop_gains)
    found = find_sync(softs)
    if found is None:
        return None
    index, polarity = found
    coded = burst.bits[burst.preamble + burst.pattern + 16:]
    received = [(soft >> 3) ^ polarity for soft in softs[index:index + len(coded)]]
    errors = sum(a != b for a, b in zip(received, coded)) + len(coded) - len(received)
    return errors, len(coded)


# Bench event kinds
EVENT_INIT = 1
EVENT_INIT_GAP = 2
EVENT_STOP = 3
EVENT_READ = 4
EVENT_READ_GAP = 5


def bench_case(directory, decimation=2, frames=3000, seed=1, loop_gains=LOOP_GAINS):
    """Write a unit-bench case: samples, channel events, expected symbols and state reads."""
    generator = random.Random(seed)
    samples_per_symbol = 4 * decimation

    # Bursts spread over the run, one frequency each
    bursts = []
    for index in range(8):
        bins = generator.uniform(-40.0, 40.0)
        amplitude = [30, 60, 150, 300, 600, 1000, 1500, 2000][index]
        start = generator.uniform(0, frames / 3)
        message = [generator.getrandbits(32) for _ in range(2)]
        bursts.append(burst_model.Burst(message, decimation, bins * burst_model.BIN_HZ,
                                        generator.uniform(0, 2 * math.pi), start, amplitude))
    sample_i, sample_q = burst_model.stream(bursts, frames, 20.0, seed)
    samples = burst_model.words(sample_i, sample_q)

    # Channel inits, stops and reuse
    events = []
    free_from = [0] * CHANNELS
    for channel in range(CHANNELS):
        frame = 8 + channel * 11 + generator.randrange(5)
        target = bursts[channel % len(bursts)]
        events.append((frame, EVENT_INIT if channel % 3 else EVENT_INIT_GAP, channel, target))
        free_from[channel] = frame
    for channel in range(0, CHANNELS, 5):
        stop = free_from[channel] + 400 + generator.randrange(200)
        events.append((stop, EVENT_STOP, channel, None))
        events.append((stop + 3, EVENT_INIT, channel, bursts[(channel + 1) % len(bursts)]))
    # One register read a frame at most, as SPI reads come microseconds apart
    for frame in generator.sample(range(frames - 2), 150):
        if generator.random() < 0.7:
            events.append((frame, EVENT_READ, generator.randrange(1, 196), generator.randrange(256)))
        else:
            events.append((frame, EVENT_READ_GAP, 0, generator.randrange(256)))
    events.sort(key=lambda event: (event[0], event[1]))

    # Run the model frame by frame as the bench does
    tracker = Tracker(decimation, loop_gains)
    buffer = [0] * BUFFER_DEPTH
    active = 0
    active_next = 0
    symbols = []
    reads = []
    event_words = []
    position = 0
    for frame in range(frames):
        buffer[frame % BUFFER_DEPTH] = samples[frame]
        active = active_next
        here = []
        while position < len(events) and events[position][0] == frame:
            here.append(events[position])
            position += 1
        before = {}
        for event in here:
            if event[1] == EVENT_READ:
                before[event[3]] = tracker.state_word(event[3])
        for channel, soft in tracker.frame(buffer, active):
            symbols.append((frame << 9) | (channel << 4) | soft)
        for event in here:
            kind = event[1]
            if kind in (EVENT_INIT, EVENT_INIT_GAP):
                channel, target = event[2], event[3]
                nco = round(target.frequency / burst_model.SAMPLE_RATE * 65536) + generator.randrange(-32, 33)
                lag = min(frame, generator.randrange(BUFFER_DEPTH))
                pointer = (frame - lag) % BUFFER_DEPTH
                tracker.init(channel, nco, pointer)
                active_next |= 1 << channel
                event_words.append((frame << 44) | (kind << 40) | (channel << 32)
                                   | ((nco & 0xFFFF) << 16) | pointer)
            elif kind == EVENT_STOP:
                active_next &= ~(1 << event[2])
                event_words.append((frame << 44) | (kind << 40) | (event[2] << 32))
            elif kind == EVENT_READ:
                address = event[3]
                reads.append((before[address], tracker.state_word(address)))
                event_words.append((frame << 44) | (kind << 40) | (address << 32) | event[2])
            else:
                address = event[3]
                word = tracker.state_word(address)
                reads.append((word, word))
                event_words.append((frame << 44) | (kind << 40) | (address << 32))

    # Write the case
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "config.hex"), "w") as handle:
        for value in (decimation, loop_gains, frames, len(event_words), len(symbols), len(reads)):
            handle.write(f"{value:08x}\n")
    with open(os.path.join(directory, "samples.hex"), "w") as handle:
        handle.write("".join(f"{word:06x}\n" for word in samples))
    with open(os.path.join(directory, "events.hex"), "w") as handle:
        handle.write("".join(f"{word:016x}\n" for word in event_words))
    with open(os.path.join(directory, "symbols.hex"), "w") as handle:
        handle.write("".join(f"{word:08x}\n" for word in symbols))
    with open(os.path.join(directory, "reads.hex"), "w") as handle:
        for old, new in reads:
            handle.write(f"{old:016x}\n{new:016x}\n")
    print(f"case {directory}: D {decimation}, {frames} frames, {len(event_words)} events, "
          f"{len(symbols)} symbols, {len(reads)} reads")


def main():
    print(f"LOOP_GAINS default 0x{LOOP_GAINS:04X}, DECIMATION {DECIMATION}")
    cases = [
        (2, 30), (2, 300), (2, 2000), (10, 30), (10, 300), (10, 2000),
    ]
    failures = 0
    for decimation, amplitude in cases:
        for offset_hz in (-187.5, 0.0, 187.5):
            results = []
            for seed in range(4):
                results.append(run_case(amplitude, decimation, offset_hz, seed))
            lost = sum(result is None for result in results)
            errors = sum(result[0] for result in results if result is not None)
            symbols = sum(result[1] for result in results if result is not None)
            failures += lost
            print(f"D {decimation:2d}  amplitude {amplitude:4d}  offset {offset_hz:+7.1f} Hz  "
                  f"sync lost {lost}/4  symbol errors {errors}/{symbols}")
    print("PASS" if failures == 0 else f"FAIL: {failures} bursts without sync")


if __name__ == "__main__":
    if len(sys.argv) >= 3 and sys.argv[1] == "--bench":
        bench_case(sys.argv[2], *(int(argument) for argument in sys.argv[3:]))
    else:
        main()
