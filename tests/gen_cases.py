#!/usr/bin/env python3
"""Case files of the chip testbench."""

import math
import os
import random
import sys
import time

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import burst as burst_model  # noqa: E402
from model import chip as chip_model  # noqa: E402
from model import channel_manager  # noqa: E402
from model import message  # noqa: E402
from model import tracker  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
NOISE = 20.0

# Event codes, as in tb/dongola_tb.sv
PPS = 0x01
WRITE = 0x02
CHECK = 0x03
IDLE = 0x05
READY = 0x06
CHIP_RESET = 0x07
DATAPATH_RESET = 0x08
SAMPLE_RESET = 0x09
SIZED_WRITE = 0x0A
BIST = 0x0B
DOUBLE_STROBE = 0x0C
EARLY_STROBE = 0x0D
SAMPLE_PERIOD = 0x0E
BACK_TO_BACK = 0x0F
FLUSH = 0x10
DRAIN = 0x11
IRQ = 0x12
STATE = 0x14
REUSE = 0x15
WINDOW = 0x16
HEADER = 0xF0
SETTING = 0xF1

# Events that the bench runs right after the previous strobe
AFTER_STROBE = (CHIP_RESET, DOUBLE_STROBE, EARLY_STROBE)

# Receiver ready patterns
READY_HIGH = 0
READY_RANDOM = 1
READY_LOW = 2
READY_MID_CHUNK_DROP = 3
READY_STOP_IN_CHUNK = 4

# Power window marks
WINDOW_START = 0
WINDOW_END = 1

# Sample-interface reset placements
RESET_BEFORE_STROBE = 0
RESET_AT_FRAME_START = 1

# Registers that the bench's configure task writes in every run, then per run
COMMON_SETTINGS = {
    chip_model.DWELL: 0x0008,
    chip_model.DECIMATION: 0x0002,
    chip_model.MESSAGE_WORDS: 0x0001,
    chip_model.SYNC_TIMEOUT: 0x00C0,
    chip_model.THRESHOLD: 0x0060,
    chip_model.NEIGHBOURS: 0x0008,
}
RUN_SETTINGS = {
    "workload": {chip_model.NEIGHBOURS: 0x000A, chip_model.THRESHOLD: 0x0030, chip_model.SYNC_TIMEOUT: 0x00A0,
                 chip_model.MESSAGE_WORDS: 0x0002},
    "partial": {chip_model.THRESHOLD: 0x0080},
    "idle": {chip_model.THRESHOLD: 0x00FF},
    "bist": {chip_model.THRESHOLD: 0x0070},
    "resets": {chip_model.THRESHOLD: 0x00C0},
    "review": {chip_model.THRESHOLD: 0x00C0},
    "reuse": {chip_model.SYNC_TIMEOUT: 0x0024},
}
RUN_CONTROL = chip_model.DETECT_EN | chip_model.TRACK_EN

SAMPLES_PER_SYMBOL = 8
FRAME_HWM = 0x0F
STATE_ADDRESS = 0x19
STROBE_DROPS = 0x10
IRQ_STATUS = 0x03


class Case:
    """Samples, events and expected chunks of one bench run."""

    def __init__(self, name, length, seed):
        self.name = name
        self.length = length
        self.seed = seed
        self.random = random.Random(seed)
        self.parts = []
        self.events = []
        self.bursts = []
        self.override = {}
        self.noisy = None
        self.decodes = None
        self.settings = dict(COMMON_SETTINGS)
        self.settings.update(RUN_SETTINGS.get(name, {}))

    # Stimulus

    def burst(self, bin_number, start, amplitude, tone=512, phase=None, cut=None):
        """A burst whose preamble lasts tone samples; cut ends it early at that sample."""
        count = self.settings[chip_model.MESSAGE_WORDS]
        message_words = [self.random.getrandbits(32) for _ in range(count)]
        if phase is None:
            phase = self.random.uniform(0.0, 2 * math.pi)
        frequency = bin_number * burst_model.BIN_HZ
        preamble = burst_model.Burst([], 2, frequency, phase, start, amplitude, preamble=0, pattern=0)
        preamble.bits = [0] * (tone // SAMPLES_PER_SYMBOL)
        data_start = start + tone
        data_phase = phase + 2 * math.pi * frequency * tone / burst_model.SAMPLE_RATE
        data = burst_model.Burst(message_words, 2, frequency, data_phase, data_start, amplitude, preamble=0)
        if cut is not None:
            data.bits = data.bits[:max(0, (cut - data_start) // SAMPLES_PER_SYMBOL)]
        self.parts += [preamble, data]
        if cut is None:
            self.bursts.append({"bin": bin_number, "start": start, "words": message_words, "end": data.end,
                                "coded": data.bits[data.pattern + 16:]})
        return data.end

    def event(self, sample, code, argument=0, detail=0):
        self.events.append((sample, code, argument, detail))

    def check(self, sample, address, mask=0xFFFF):
        """Register check whose value the model fills in."""
        self.events.append((sample, CHECK, address, ("model", mask)))

    def check_state(self, sample, channel):
        """Words A and B of a channel's state, read through STATE_ADDRESS."""
        for word in (0, 1):
            for half in (0, 1):
                self.events.append((sample, STATE, (half << 8) | (8 * channel + word), ("state",)))

    def check_every_state(self, sample):
        """State of all 32 channels, once every burst has ended.

        A channel that has ended holds the state of the sample that ended it,
        whichever frame it was started in, so the model's latest start frame
        does not matter here.
        """
        for channel in range(32):
            self.check_state(sample, channel)

    def samples(self):
        sample_i, sample_q = burst_model.stream(self.parts, self.length, NOISE, self.seed)
        if self.noisy is not None:
            first, last, sigma, seed, bin_number = self.noisy
            extra = band_noise(last - first, sigma, seed, bin_number, first)
            sample_i[first:last] = np.clip(sample_i[first:last] + np.rint(extra.real).astype(np.int64),
                                           burst_model.SAMPLE_MIN, burst_model.SAMPLE_MAX)
            sample_q[first:last] = np.clip(sample_q[first:last] + np.rint(extra.imag).astype(np.int64),
                                           burst_model.SAMPLE_MIN, burst_model.SAMPLE_MAX)
        words = burst_model.words(sample_i, sample_q)
        for index, word in self.override.items():
            words[index] = word
        return words

    # Model run

    def run_model(self, words):
        chip = chip_model.Chip()
        configure(chip, self.settings)
        ordered = sorted(range(len(self.events)), key=lambda k: (self.events[k][0], k))
        resolved = list(self.events)
        position = 0
        n = 0
        while n <= self.length:
            while position < len(ordered) and self.events[ordered[position]][0] == n:
                k = ordered[position]
                position += 1
                sample, code, argument, detail = self.events[k]
                if code == CHIP_RESET:
                    chip.reset_chip()
                    chip.frame(words[n])
                    configure(chip, self.settings)
                    n += 1
                    continue
                resolved[k] = apply_event(chip, self.events[k])
            if n == self.length:
                break
            chip.frame(words[n])
            n += 1
        self.events = resolved
        self.chip = chip
        return chip.finish()

    # Files

    def write(self, words, chunks):
        note = f"// Generated by tests/gen_cases.py, case {self.name}; do not edit."
        with open(os.path.join(CASES, f"{self.name}_samples.hex"), "w") as handle:
            handle.write(note + "\n")
            handle.write("\n".join(f"{w:06x}" for w in words) + "\n")
        with open(os.path.join(CASES, f"{self.name}_chunks.hex"), "w") as handle:
            handle.write(note + "\n")
            for chunk in chunks:
                data = message.chunk_bytes(chunk)
                handle.write(f"{data.hex():0<16}\n")
            handle.write("0" * 16 + "\n")
        with open(os.path.join(CASES, f"{self.name}_events.hex"), "w") as handle:
            handle.write(note + "\n")
            handle.write(event_line(0, HEADER, self.length, len(chunks)))
            for address, value in sorted(self.settings.items()):
                handle.write(event_line(0, SETTING, address, value))
            for sample, code, argument, detail in sorted(self.events, key=lambda e: (e[0], e[1] not in AFTER_STROBE)):
                handle.write(event_line(sample, code, argument, detail))
            handle.write(event_line(0, 0, 0, 0))


def band_noise(length, sigma, seed, bin_number, first):
    """Complex Gaussian noise of sigma in each component, NOISY_BINS wide around a bin."""
    generator = np.random.default_rng(seed)
    white = generator.standard_normal(length) + 1j * generator.standard_normal(length)
    inside = np.abs(np.fft.fftfreq(length)) <= NOISY_BINS / 2 / 1024
    noise = np.fft.ifft(np.fft.fft(white) * inside) * sigma / np.sqrt(inside.mean())
    return noise * np.exp(2j * math.pi * bin_number / 1024 * np.arange(first, first + length))


def event_line(sample, code, argument, detail):
    return f"{sample:06x}{code:02x}{argument & 0xFFFFFFFF:08x}{detail & 0xFFFFFFFF:08x}\n"


def configure(chip, settings):
    for address, value in settings.items():
        chip.write(address, value)
    chip.write(chip_model.CONTROL, RUN_CONTROL)


def apply_event(chip, event):
    """Act on the model between frames and return the event with its expected values."""
    sample, code, argument, detail = event
    if code == PPS:
        chip.pps()
    elif code == WRITE:
        chip.write(argument, detail)
    elif code == STATE:
        word = chip.tracker.state_word(argument & 0xFF)
        return (sample, code, argument, (word >> (32 * (argument >> 8))) & 0xFFFFFFFF)
    elif code == CHECK and isinstance(detail, tuple):
        mask = detail[1]
        return (sample, code, argument, (mask << 16) | (chip.read(argument) & mask))
    elif code == READY:
        stop = (detail or 3) if argument == READY_STOP_IN_CHUNK else None
        chip.set_ready(argument != READY_LOW, stop)
    elif code in (DATAPATH_RESET, BIST):
        chip.reset_datapath()
    elif code == DRAIN:
        return (sample, code, argument, chip.delivered_count())
    elif code == FLUSH:
        return (sample, code, chip.flushed, 0)
    return event


def whole_bins(case, chunks):
    """Bins of the bursts whose message comes out whole."""
    words = {}
    messages = []
    for chunk in chunks:
        if chunk.kind == message.HEADER:
            words[chunk.channel] = []
        elif chunk.kind == message.DATA:
            words.setdefault(chunk.channel, []).append(chunk.word)
        else:
            messages.append(words.pop(chunk.channel, []))
    return [burst["bin"] for burst in case.bursts if burst["words"] in messages]


def whole_messages(case, chunks):
    """Number of bursts whose message comes out whole."""
    return len(whole_bins(case, chunks))


def report(case, chunks):
    """Print what the model expects and count the bursts whose message comes out whole."""
    good = whole_messages(case, chunks)
    headers = sum(1 for chunk in chunks if chunk.kind == message.HEADER)
    print(f"  {len(chunks)} chunks, {headers} headers, {good} of {len(case.bursts)} messages whole, "
          f"channel drops {case.chip.channel_drops}, chunk drops {case.chip.chunk_drops}, "
          f"last chunk made in frame {case.chip.last_event_frame}")
    return good


def symbol_errors(case, words):
    """Print the hard-decision errors that each message's channel makes after its sync word."""
    sample_i = [tracker.signed(word >> 12, 12) for word in words]
    sample_q = [tracker.signed(word, 12) for word in words]
    decimation = case.settings[chip_model.DECIMATION]
    for burst in case.bursts:
        started = [(channel, bin_number, first) for channel, bin_number, first in case.chip.starts
                   if channel_manager.distance(bin_number, int(burst["bin"])) <= 1 and first <= burst["start"] + 512]
        if not started:
            print(f"  burst at bin {burst['bin']} not found")
            continue
        channel, bin_number, first = started[-1]
        frequency = channel_manager.bin_frequency(bin_number)
        softs = tracker.track(sample_i[first:], sample_q[first:], frequency, decimation)
        found = tracker.find_sync(softs)
        if found is None:
            print(f"  channel {channel}: no sync word")
            continue
        index, polarity = found
        coded = burst["coded"]
        received = [(soft >> 3) ^ polarity for soft in softs[index:index + len(coded)]]
        errors = sum(a != b for a, b in zip(received, coded))
        print(f"  channel {channel}: {errors} of {len(coded)} coded symbols wrong before decoding")


# Runs


def workload(seed=35, edge=(60.0, 60.0)):
    """32 channels busy while detection runs, four of them with two-word messages."""
    case = Case("workload", 0, seed)
    ends = []
    for bin_number in FIRST_GROUP:
        if bin_number == LAST_BIN:
            ends.append(case.burst(bin_number, 0, 150, tone=1024 + LAST_DELAY))
        elif bin_number in MESSAGE_BINS:
            ends.append(case.burst(bin_number, 0, 150, tone=1024))
        else:
            case.burst(bin_number, 0, 150, tone=512, cut=512)
    for bin_number in SECOND_GROUP:
        if bin_number in MESSAGE_BINS:
            ends.append(case.burst(bin_number, 512, 150, tone=512))
        else:
            case.burst(bin_number, 512, 150, tone=256, cut=768)
    for bin_number in THIRD_GROUP:
        if bin_number in MESSAGE_BINS:
            ends.append(case.burst(bin_number, 768, 150, tone=256))
        else:
            case.burst(bin_number, 768, 150, tone=256, cut=1024)
    case.length = int(max(ends)) + 280
    case.noisy = (int(max(ends)) - NOISY_LENGTH, int(max(ends)), NOISY_SIGMA, seed, NOISY_BIN)
    case.decodes = len(ends) - 1

    # Put two bursts on either side of the threshold once every channel is taken
    above, below = edge
    case.burst(EDGE_BINS[0], 768, above, tone=256, cut=1024)
    case.burst(EDGE_BINS[1], 768, below, tone=256, cut=1024)

    # Put a pps edge inside the second group's dwell
    case.event(600, PPS)
    case.check(640, chip_model.SECONDS)
    case.check(640, chip_model.TIME_LOW)

    # Raise the threshold once every channel is taken
    case.event(1030, WRITE, chip_model.THRESHOLD, 0x00FF)
    case.check(1100, chip_model.STATUS, 0x3F00)
    case.check(1100, chip_model.BUSY_LOW)
    case.check(1100, chip_model.BUSY_HIGH)
    case.check(1100, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.CHUNK_DROPS)
    case.event(case.length, CHECK, STROBE_DROPS, 0xFFFF0000)
    case.check_every_state(case.length)
    return case


# Bursts of the workload by the dump that finds them. Each lane's list holds 4
# candidates, the messages' preambles among them, and every bin is more than
# NEIGHBOURS away from a busy channel. The messages lie 256 bins apart with
# their sync words nearly aligned, because closer or shifted ones spoil each
# other at 8 samples a symbol. They take channels 7, 11, 19 and 31, one in
# each survivor bank. The message of channel 11 starts its sync word a few
# symbols late, so it is the last channel tracked, with 8 to 10 idle.
FIRST_GROUP = (20, 84, 148.5, 228, 276, 340, 404.5, 468, 532, 596.5, 660, 724, 788.5, 852, 916, 932)
SECOND_GROUP = (52, 116, 180, 212, 308.5, 372, 436, 564, 628, 692.5, 820, 884.5, 948, 1012)
THIRD_GROUP = (244, 980)
MESSAGE_BINS = (212, 468, 724, 980)
LAST_BIN = 724
LAST_DELAY = 16

# Noise over channel 19's coded symbols, in a band that leaves the other
# messages alone. It makes so many hard decisions wrong that the decoder's
# soft metrics decide the words, which then come out partly wrong. A channel
# of the first group near that band may also find a sync word in the noise.
NOISY_BIN = 212
NOISY_BINS = 128
NOISY_LENGTH = 1120
NOISY_SIGMA = 100.0

# Bins of the two bursts at the threshold, last in the list order of the third
# dump and clear of every busy channel
EDGE_BINS = (996, 964)


def edge_margins(case):
    """Magnitudes of the threshold bursts over the level of their dump, as fractions."""
    for frame, level, words in case.chip.dumps:
        if frame == 1024:
            margins = []
            for bin_number in EDGE_BINS:
                i, q = words[bin_number]
                margins.append(channel_manager.magnitude(i, q) / max(level, 1) - 1.0)
            return margins
    return None


def tune_workload():
    """Workload case with its threshold bursts 1 to 3% above and below the level.

    The tracking loops react to every burst in the stream, so a change of the
    threshold bursts can spoil a message. Seeds are tried in turn until every
    message is found, all but the noisy one come out whole, the noisy one
    gives its words, right or wrong, and channel 11 ends last.
    """
    for seed in range(35, 80):
        amplitudes = [60.0, 60.0]
        for attempt in range(4):
            case = workload(seed, tuple(amplitudes))
            words = case.samples()
            chunks = case.run_model(words)
            above, below = edge_margins(case)
            if 0.01 <= above <= 0.03 and -0.03 <= below <= -0.01:
                break
            amplitudes = [a * (1 + goal) / (1 + margin)
                          for a, goal, margin in zip(amplitudes, (0.02, -0.02), (above, below))]
        last = max(case.chip.ends)[1] if case.chip.ends else None
        whole = whole_bins(case, chunks)
        clean = all(bin_number in whole for bin_number in MESSAGE_BINS if bin_number != NOISY_BIN)
        noisy = [channel for channel, bin_number, _ in case.chip.starts if bin_number == NOISY_BIN]
        decoded = sum(1 for chunk in chunks if chunk.kind == message.DATA and chunk.channel in noisy)
        found = sum(1 for bin_number in MESSAGE_BINS
                    if any(channel_manager.distance(b, bin_number) <= 1 for _, b, _ in case.chip.starts))
        print(f"  seed {seed}: threshold bursts at {amplitudes[0]:.2f} and {amplitudes[1]:.2f} give "
              f"{100 * above:+.2f}% and {100 * below:+.2f}% of the level, "
              f"{found} messages found, {len(whole)} whole, channel {last} ends last")
        settled = 0.01 <= above <= 0.03 and -0.03 <= below <= -0.01
        words_each = case.settings[chip_model.MESSAGE_WORDS]
        if settled and found == len(MESSAGE_BINS) and clean and decoded == words_each and last == 11:
            return case, words, chunks
    raise RuntimeError("no workload seed meets the threshold, message and last-channel goals")


def partial():
    """Four channels, one a lane, tracking after detection is switched off."""
    case = Case("partial", 0, 2)
    for bin_number, amplitude in ((100, 400), (356.5, 400), (612, 400), (868, 400)):
        case.burst(bin_number, 0, amplitude, tone=512, cut=1000)
    case.length = 1000
    case.event(0, READY, READY_RANDOM)

    # Stop detection once the four are assigned, and clear the interrupt
    case.event(560, IRQ, 1)
    case.event(560, WRITE, chip_model.CONTROL, chip_model.TRACK_EN)
    case.event(560, WRITE, IRQ_STATUS, 0x003F)
    case.event(560, IRQ, 0)
    case.check(560, chip_model.STATUS, 0x3F00)
    case.check(560, chip_model.BUSY_LOW)

    # Mark the power window from the first frame with detection off to the last sample
    # The detector takes DETECT_EN in frame cycle -1, so frame 560 already runs without it. Every
    # frame of the window must then end before the sweep's earliest end in cycle 263.
    case.event(560, WRITE, FRAME_HWM, 0)
    case.event(560, WINDOW, WINDOW_START)
    case.event(case.length, WINDOW, WINDOW_END)
    case.event(case.length, CHECK, FRAME_HWM, 0xFF000000)

    # Check the register path and the first channel's state at the end
    # The reads stop the strobe, so they come after the window.
    case.event(case.length, BACK_TO_BACK, 4)
    case.check(case.length, chip_model.NOISE_FLOOR)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.STATUS, 0x3F00)
    case.check_state(case.length, 0)
    return case


def idle():
    """A strong burst at a half-bin offset, tracked across an idle gap."""
    case = Case("idle", 0, 31)
    case.burst(700.5, 0, 1900, tone=768, cut=800)
    case.length = 790

    # Stop the strobe, then send a full-scale sample straight after the gap
    case.check_state(600, 0)
    case.check(600, chip_model.SECONDS)
    case.check(600, chip_model.TIME_LOW)
    case.event(600, IDLE, 150)
    case.override[600] = 0x7FF800
    case.check_state(601, 0)
    case.check(601, chip_model.TIME_LOW)
    case.check(770, chip_model.NOISE_FLOOR)
    case.check(770, chip_model.STATUS, 0x3F00)
    case.check_state(770, 0)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    return case


def bist():
    """BIST in mid-traffic and from idle, around a weak burst."""
    case = Case("bist", 0, 41)

    # Weak burst, 30 dB under the strong one of the idle case. The pps edge
    # gives its header a time tag whose last byte is not 0, so that msg_data
    # shows whether BIST's datapath reset clears it.
    case.burst(812, 0, 60, tone=512, cut=700)
    case.event(100, PPS)
    case.check(600, chip_model.STATUS, 0x3F00)
    case.event(600, BIST, 12)
    case.check(601, chip_model.STATUS, 0x3F00)
    case.check(601, chip_model.SECONDS)
    case.check(601, chip_model.TIME_LOW)
    case.length = 680
    case.event(650, BIST, 0)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.TIME_LOW)
    return case


def resets():
    """Chip, sample-interface and datapath resets while bursts are tracked."""
    case = Case("resets", 0, 53)

    # Chip reset while the first burst is tracked, with a pps edge that makes
    # the last byte of its header, left on msg_data, not 0
    case.burst(150, 0, 400, tone=512, cut=700)
    case.event(100, PPS)
    case.event(600, CHIP_RESET)
    case.event(602, SIZED_WRITE, chip_model.THRESHOLD | (20 << 8), (0x00C0 << 16) | 0x00AA)

    # Sample-interface reset while the second burst is tracked, which must not disturb it.
    # Its header stops after five bytes, leaving the sample count's middle byte on msg_data.
    case.event(1100, READY, READY_STOP_IN_CHUNK, 5)
    case.burst(400, 601, 400, tone=512, cut=1400)
    case.event(1120, WRITE, chip_model.CONTROL, chip_model.DETECT_EN)
    case.event(1121, SAMPLE_RESET)
    case.check(1125, chip_model.TIME_LOW)

    # Reset the sample interface on the edge that starts a frame, which must still end with its own sample
    case.event(1250, SAMPLE_RESET, RESET_AT_FRAME_START)
    case.check(1251, chip_model.STATUS, 0x3F08)
    case.event(1252, CHECK, STROBE_DROPS, 0xFFFF0000)
    case.check(1372, chip_model.NOISE_FLOOR)
    case.check_state(1372, 0)

    # Datapath reset in mid-burst, then the first dwell after it
    case.event(1380, DATAPATH_RESET)
    case.event(1381, FLUSH)
    case.event(1381, READY, READY_HIGH)
    case.check(1381, chip_model.STATUS, 0x3F00)
    case.length = 1640
    case.check(case.length, chip_model.NOISE_FLOOR)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.SECONDS)
    case.check(case.length, chip_model.TIME_LOW)
    return case


def review():
    """FIFO full, channel reuse, pairing and polarity, sidelobes, ready drops and strobe spacing."""
    case = Case("review", 0, 67)

    # Three bursts while msg_ready is held low, so two lose a data chunk
    for bin_number in (300, 641, 982):
        case.burst(bin_number, 0, 400, tone=512)
    case.event(500, READY, READY_LOW)
    case.event(530, WRITE, chip_model.CONTROL, chip_model.TRACK_EN)
    case.check(800, chip_model.STATUS, 0x3F00)
    case.check(1800, chip_model.CHUNK_DROPS)
    case.event(1800, WRITE, chip_model.CHUNK_DROPS, 0)
    case.check(1800, chip_model.CHUNK_DROPS)
    case.check(1800, chip_model.STATUS, 0x3F00)
    case.event(1800, READY, READY_MID_CHUNK_DROP)
    case.event(1810, DRAIN, 100)
    case.check(1810, chip_model.STATUS, 0x3F00)

    # Strobe spacing at 305 and 307 core cycles, a double strobe and one during a frame,
    # all while the detector makes every frame full length
    case.event(100, SAMPLE_PERIOD, 32445)
    case.event(200, SAMPLE_PERIOD, 32657)
    case.event(300, SAMPLE_PERIOD, 0)
    case.event(350, DOUBLE_STROBE, 0x7FF800)
    case.event(420, EARLY_STROBE, 0x7FF800)
    case.event(430, CHECK, STROBE_DROPS, 0xFFFF0001)

    # Register path between the groups: back-to-back reads, a write frame of
    # 40 bits whose last 16 are ignored, a clear and the time registers
    case.event(1410, BACK_TO_BACK, 3)
    case.event(1410, SIZED_WRITE, STATE_ADDRESS | (40 << 8), (0x0008 << 16) | 0x0008)
    case.event(1410, WRITE, FRAME_HWM, 0)
    case.check(1410, chip_model.LOOP_GAINS)
    case.check(1410, chip_model.SECONDS)
    case.check(1410, chip_model.TIME_LOW)
    case.check(1410, chip_model.TIME_HIGH)

    # Bursts on the freed channels, two of them one symbol apart and half a turn apart in carrier phase
    case.event(1536, WRITE, chip_model.CONTROL, RUN_CONTROL)
    case.burst(150, 1536, 400, tone=512, phase=0.4)
    case.burst(491, 1544, 400, tone=512, phase=0.4 + math.pi)
    end = case.burst(832, 1536, 400, tone=512)
    case.event(2060, WRITE, chip_model.CONTROL, chip_model.TRACK_EN)

    # Strong burst in the last quarter of that dwell, whose lower sidelobes
    # come ahead of its peak in lane 1. A lower threshold lets four of them
    # through, and a wider neighbourhood keeps them from taking channels.
    case.event(1536, WRITE, chip_model.THRESHOLD, 0x0030)
    case.event(1536, WRITE, chip_model.NEIGHBOURS, 0x0018)
    case.burst(SIDELOBE_BIN, 1984, 1900, tone=64, cut=2048)
    case.length = int(end) + 280
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.STATUS, 0x3F00)

    # Two of the first three bursts lose a data chunk to the full FIFO
    case.decodes = 4
    return case


SIDELOBE_BIN = 400.3


def reuse():
    """Every channel used twice, its first trailer mostly flagged as dropped, its second not."""
    case = Case("reuse", 0, 79)

    # Four waves of tones, one dwell each, 16 a wave so that every lane keeps all of its own
    for wave, offset in enumerate(REUSE_OFFSETS):
        start = 256 * (wave + 1)
        for lane in range(4):
            for step in range(4):
                case.burst(256 * lane + 64 * step + offset, start, 150, tone=256, cut=start + 256)

    # Hold msg_ready low until the second wave's headers have been offered.
    # The FIFO keeps the first four headers and drops the other 28, so those
    # channels end their first burst with the drop flag set.
    case.event(0, READY, READY_LOW)
    case.event(0, REUSE, 2)
    case.check(700, chip_model.BUSY_LOW)
    case.check(700, chip_model.BUSY_HIGH)
    case.check(REUSE_READY, chip_model.STATUS, 0x3F00)
    case.check(REUSE_READY, chip_model.CHUNK_DROPS)
    case.event(REUSE_READY, READY, READY_HIGH)

    # First wave's channels free before the third dump, second wave's before the fourth
    case.check(1000, chip_model.BUSY_LOW)
    case.check(1000, chip_model.BUSY_HIGH)
    case.check(1250, chip_model.BUSY_LOW)
    case.check(1250, chip_model.BUSY_HIGH)
    case.length = REUSE_LENGTH
    case.check(case.length, chip_model.STATUS, 0x3F00)
    case.check(case.length, chip_model.CHANNEL_DROPS)
    case.check(case.length, chip_model.CHUNK_DROPS)

    # Phase and frequency of every channel, which show where its pointer started
    for channel in range(32):
        case.events.append((case.length, STATE, 8 * channel, ("state",)))
    return case


# Bin offsets of the reuse waves within each 64-bin step. A wave lies 16 or
# 32 bins from the wave before it, whose channels are still busy at its dump.
# The sync timeout of the run (36 symbols, 288 samples) ends the first wave's
# channels near frame 805, after the second dump and well before the third.
REUSE_OFFSETS = (24, 56, 40, 8)
REUSE_READY = 792
REUSE_LENGTH = 1590


def reuse_goals(case, chunks):
    """Count the channels that carry two bursts with a clean second trailer."""
    trailers = {}
    for chunk in chunks:
        if chunk.kind == message.TRAILER:
            trailers.setdefault(chunk.channel, []).append(chunk)
    reused = [c for c in range(32) if len(trailers.get(c, [])) >= 2
              and not any(t.dropped for t in trailers[c][1:])]
    flagged = [c for c in reused if trailers[c][0].dropped]
    print(f"  {len(reused)} channels reused with a clean second trailer, "
          f"{len(flagged)} of them after a dropped header")
    return len(reused) == 32 and case.chip.last_event_frame < case.length - 2


RUNS = {"workload": workload, "partial": partial, "idle": idle, "bist": bist, "resets": resets, "review": review,
        "reuse": reuse}


def main():
    names = sys.argv[1:] or list(RUNS)
    os.makedirs(CASES, exist_ok=True)
    failures = 0
    for name in names:
        began = time.time()
        print(f"case {name}")
        if name == "workload":
            case, words, chunks = tune_workload()
        else:
            case = RUNS[name]()
            words = case.samples()
            chunks = case.run_model(words)
        good = report(case, chunks)
        symbol_errors(case, words)
        needed = len(case.bursts) if case.decodes is None else case.decodes
        if good < needed:
            print(f"  FAIL: {good} bursts decode in the model, the case needs {needed}")
            failures += 1
        if name == "reuse" and not reuse_goals(case, chunks):
            print("  FAIL: some channel does not carry two bursts, or the last trailer comes too late")
            failures += 1
        case.write(words, chunks)
        print(f"  {case.length} samples, {len(case.events)} events, {time.time() - began:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
