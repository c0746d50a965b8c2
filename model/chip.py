"""Frame-level model of the whole chip."""

import sys

from model import burst as burst_model
from model import message
from model.channel_manager import ChannelManager
from model.decoder import Decoder
from model.detector import Detector
from model.sample_buffer import SampleBuffer, unpack
from model.timebase import Timebase
from model.tracker import LOOP_GAINS as TRACKER_LOOP_GAINS
from model.tracker import Tracker

# Register addresses
CONTROL = 0x01
DWELL = 0x05
THRESHOLD = 0x06
NEIGHBOURS = 0x07
DECIMATION = 0x08
MESSAGE_WORDS = 0x09
SYNC_TIMEOUT = 0x0A
SYNC_WORD = 0x0B
LOOP_GAINS = 0x0C
STATUS = 0x02
NOISE_FLOOR = 0x0E
CHANNEL_DROPS = 0x11
CHUNK_DROPS = 0x12
SECONDS = 0x13
TIME_LOW = 0x14
TIME_HIGH = 0x15
BUSY_LOW = 0x17
BUSY_HIGH = 0x18

DETECT_EN = 0x0001
TRACK_EN = 0x0002
READ_CLEARS = 0x0004

RESET_VALUES = {
    CONTROL: 0x0000,
    DWELL: 0x000A,
    THRESHOLD: 0x0060,
    NEIGHBOURS: 0x0008,
    DECIMATION: 0x000A,
    MESSAGE_WORDS: 0x0008,
    SYNC_TIMEOUT: 0x0100,
    SYNC_WORD: 0xEB90,
    LOOP_GAINS: TRACKER_LOOP_GAINS,
}

# Bytes that leave the message port in one frame (306 clk cycles, 4 a byte)
BYTES_PER_FRAME = 76


class Chip:
    """The chip seen frame by frame: one call for every strobe that starts a frame.

    Chunks are produced in the frame in which their unit produces them and
    leave the port in the same frame while msg_ready is high. The model
    knows nothing of cycles, so a case must keep its resets, BIST requests
    and msg_ready changes clear of the frames in which chunks are made.
    """

    def __init__(self):
        self.channel_drops = 0
        self.chunk_drops = 0
        self.frames = 0
        self.delivered = []
        self.flushed = 0
        self.ready = True
        self.stream = bytearray()
        self.port = b""
        self.stop_after = None
        self.time_copy = 0
        self.starts = []
        self.dumps = []
        self.ends = []
        self.last_event_frame = 0
        self.reset_chip()

    # Resets

    def reset_chip(self):
        self.registers = dict(RESET_VALUES)
        self.timebase = Timebase()
        self.channel_drops = 0
        self.chunk_drops = 0
        self._cut_stream()
        self.reset_datapath()

    def reset_datapath(self):
        """Units behind the datapath reset; memory contents survive."""
        if not hasattr(self, "buffer"):
            self.buffer = SampleBuffer()
            self.detector = Detector()
        self.buffer.reset()
        self.detector.reset()
        self.manager = ChannelManager()
        self.tracker = Tracker(self._decimation(), self.registers[LOOP_GAINS])
        self.decoder = Decoder(self._message_words(), self.registers[SYNC_TIMEOUT] & 0xFFF,
                               self.registers[SYNC_WORD])
        self.decoder_events = 0
        self.fifo = message.MessageFifo()
        self.active = 0
        self.pending = []
        self.dwell_frames = [0, 0]
        self._cut_stream()
        self._apply_registers()

    def _cut_stream(self):
        """A reset empties the FIFO and loses a chunk that was partly sent."""
        self.port = b""
        if self.stream:
            chunks, rest = message.parse_stream(bytes(self.stream), allow_partial=True)
            self.delivered += chunks
            self.flushed += len(rest)
        self.stream = bytearray()

    # Registers

    def _decimation(self):
        return max(1, self.registers[DECIMATION] & 0xF)

    def _message_words(self):
        return max(1, self.registers[MESSAGE_WORDS] & 0x3F)

    def _apply_registers(self):
        control = self.registers[CONTROL]
        self.manager.threshold = self.registers[THRESHOLD] & 0xFF
        self.manager.neighbours = self.registers[NEIGHBOURS] & 0x3F
        self.manager.track_enable = bool(control & TRACK_EN)
        self.tracker.decimation = self._decimation()
        self.tracker.loop_gains = self.registers[LOOP_GAINS]
        self.decoder.message_words = self._message_words()
        self.decoder.sync_timeout = self.registers[SYNC_TIMEOUT] & 0xFFF
        self.decoder.sync_word = self.registers[SYNC_WORD]

    def write(self, address, value):
        """SPI write between frames."""
        if address == CONTROL:
            if value & 0x0100:
                self.reset_datapath()
            self.registers[CONTROL] = value & (DETECT_EN | TRACK_EN | READ_CLEARS)
        elif address == CHANNEL_DROPS:
            self.channel_drops = 0
        elif address == CHUNK_DROPS:
            self.chunk_drops = 0
        elif address in self.registers:
            self.registers[address] = value
        self._apply_registers()

    def pps(self):
        self.timebase.pps()

    def read(self, address):
        """A status register between frames, as an SPI read returns it.

        With CONTROL.READ_CLEARS set, a read of a drop counter returns its
        count and clears it, as a write does.
        """
        clears = bool(self.registers[CONTROL] & READ_CLEARS)
        if address == SECONDS:
            self.time_copy = self.timebase.samples
            return self.timebase.seconds
        if address == TIME_LOW:
            return self.time_copy & 0xFFFF
        if address == TIME_HIGH:
            return self.time_copy >> 16
        if address == NOISE_FLOOR:
            return self.manager.floor
        if address == CHANNEL_DROPS:
            count = min(self.channel_drops, 0xFFFF)
            if clears:
                self.channel_drops = 0
            return count
        if address == CHUNK_DROPS:
            count = min(self.chunk_drops, 0xFFFF)
            if clears:
                self.chunk_drops = 0
            return count
        if address == STATUS:
            return self.manager.busy_count() << 8
        busy = sum(1 << c for c in range(32) if self.manager.busy[c])
        if address == BUSY_LOW:
            return busy & 0xFFFF
        if address == BUSY_HIGH:
            return busy >> 16
        return self.registers.get(address, 0)

    def delivered_count(self):
        """Whole chunks that have left the port so far."""
        chunks, _ = message.parse_stream(bytes(self.stream), allow_partial=True)
        return len(self.delivered) + len(chunks)

    def set_ready(self, high, stop_after=None):
        """msg_ready level; with stop_after, it falls after that many bytes of the next chunk."""
        self.ready = high or stop_after is not None
        self.stop_after = stop_after
        self._drain()

    # One frame

    def frame(self, word):
        sample_i, sample_q = unpack(word)
        control = self.registers[CONTROL]
        seconds, samples = self.timebase.frame()
        self.buffer.write(sample_i, sample_q)

        # Headers of earlier assignments, and channels that become active in this frame
        for entry in [p for p in self.pending if p[0] <= self.frames + 1 and p[4] is not None]:
            self._offer(entry[4])
            self.decoder.assign(entry[1])
            entry[4] = None
        for entry in [p for p in self.pending if p[0] <= self.frames]:
            _, channel, frequency, pointer, _ = entry
            self.tracker.init(channel, frequency, pointer)
            self.active |= 1 << channel
            self.pending.remove(entry)

        # Detector and channel manager
        result = self.detector.frame(sample_i, sample_q, bool(control & DETECT_EN),
                                     self.registers[DWELL] & 0xF)
        if result.dwell_start:
            self.manager.dwell_start(result.dwell_buffer_index, seconds, samples)
            self.dwell_frames = [self.dwell_frames[1], self.frames]
        if result.dump:
            words = list(zip(result.dump_i.tolist(), result.dump_q.tolist()))
            dump = self.manager.dump(words, self.frames)
            self.dumps.append((self.frames, dump.threshold, words))
            self.channel_drops += dump.drops
            for assignment in dump.assignments:
                self._assign(assignment)

        # Tracker and decoder
        symbols = self.tracker.frame(self.buffer.words, self.active)
        for channel, soft in symbols:
            self.decoder.symbol(channel, soft)
        self._decoder_events()

        self.frames += 1
        self._drain()

    def _assign(self, assignment):
        """The header goes out one frame before the channel's first update."""
        channel = assignment.channel
        self.starts.append((channel, assignment.bin, self.dwell_frames[0]))
        header = message.Chunk(message.HEADER, channel, bin=assignment.bin,
                               seconds=assignment.seconds, samples=assignment.samples)
        self.active &= ~(1 << channel)
        self.pending.append([assignment.active_frame, channel, assignment.frequency, assignment.pointer, header])

    def _decoder_events(self):
        while self.decoder_events < len(self.decoder.events):
            kind, channel, value = self.decoder.events[self.decoder_events]
            self.decoder_events += 1
            self.last_event_frame = self.frames
            if kind == "end":
                self.ends.append((self.frames, channel))
            if kind == "data":
                self._offer(message.Chunk(message.DATA, channel, word=value))
            else:
                self.active &= ~(1 << channel)
                self.manager.end(channel)
                self.fifo.end(channel, bool(value))
                self._release()

    def _offer(self, chunk):
        before = self.fifo.chunk_drops
        self.fifo.offer(chunk)
        self.chunk_drops += self.fifo.chunk_drops - before
        self._release()

    def _release(self):
        for channel in self.fifo.released:
            self.manager.release(channel)
        self.fifo.released = []

    def _drain(self):
        """Send bytes while msg_ready is high.

        The port's output register takes the FIFO's first byte even while
        msg_ready is low, which frees one more byte of the FIFO.
        """
        if self.ready and self.stop_after is not None:
            if self.fifo.bytes:
                self.stream += self.fifo.take(self.stop_after)
                self.ready = False
                self.stop_after = None
        elif self.ready:
            self.stream += self.port
            self.port = b""
            self.stream += self.fifo.take(BYTES_PER_FRAME)
        if not self.ready and not self.port:
            self.port = self.fifo.take(1)
        self._release()

    # Results

    def finish(self):
        """Chunks that left the port, whole, in order."""
        self.set_ready(True)
        while self.fifo.bytes or self.fifo.pending:
            self.stream += self.fifo.take(BYTES_PER_FRAME)
            self._release()
        self._cut_stream()
        return self.delivered


def _self_check():
    chip = Chip()
    for address, value in ((DWELL, 8), (DECIMATION, 2), (MESSAGE_WORDS, 1), (SYNC_TIMEOUT, 0xC0),
                           (CONTROL, DETECT_EN | TRACK_EN)):
        chip.write(address, value)
    burst = burst_model.Burst([0x12345678], decimation=2, frequency=100.5 * burst_model.BIN_HZ,
                              phase=0.3, start=256, amplitude=800)
    length = int(burst.end) + 900
    sample_i, sample_q = burst_model.stream([burst], length, noise=20.0, seed=3)
    for word in burst_model.words(sample_i, sample_q):
        chip.frame(word)
    chunks = chip.finish()
    for chunk in chunks:
        print(f"  {chunk}")
    ok = any(chunk.kind == message.DATA and chunk.word == 0x12345678 for chunk in chunks)
    print("chip model:", "PASS" if ok else "FAIL")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(_self_check())
