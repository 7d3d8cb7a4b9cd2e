# ============================================================================
# qrr_model.py : reference model of the q-ring reducer
# ============================================================================
"""Reference model of nogging-qrr at the level of link words and readout beats.

Link words go in per link, in the order in which each link delivers them,
together with the events that the words alone cannot show (losses, link
resets, core resets, barrier timeouts). Readout beats and status flags come
out. The model keeps no time. Where the outcome depends on timing, the caller
states it with an event.
"""

from collections import deque
from fractions import Fraction

# ---------------------------------------------------------------------------
# Constants
# ---------------------------------------------------------------------------

LINKS = 4
RINGS = 32
LAGS = 64
BINS = RINGS * LAGS
PIXELS = 8192
MAP_ROWS = 512

FRAME_IDLE = 0
FRAME_CONFIG = 1
FRAME_DATA = 2
FRAME_START = 3

OP_MAP_LOAD = 1
OP_BATCH_START = 2
OP_BIN_CLEAR = 3
OP_READOUT = 4

MARKER_BATCH_START = 2
MARKER_BIN_CLEAR = 3
MARKER_READOUT = 4

RUN_WIDTHS = (29, 45, 25, 25)
BIN_WIDTHS = (30, 46, 26, 26)
BIN_LSBS = (0, 30, 76, 102)

COUNT_MAX = (1 << 16) - 1
RING_LIMIT = 16384

FP32_NAN = 0x7FC00000


# ---------------------------------------------------------------------------
# Word packing
# ---------------------------------------------------------------------------

def data_word(product, past, future):
    """Data word with P in [15:0], Ip in [27:16] and If in [39:28]."""
    assert 0 <= product < 1 << 16 and 0 <= past < 1 << 12 and 0 <= future < 1 << 12
    return product | (past << 16) | (future << 28)


def split_data_word(word):
    return word & 0xFFFF, (word >> 16) & 0xFFF, (word >> 28) & 0xFFF


def header_word(opcode, fields=0):
    return (opcode << 36) | fields


def map_load_header(first_row, rows):
    return header_word(OP_MAP_LOAD, first_row | ((rows - 1) << 9))


def batch_start_header(number, pixels):
    return header_word(OP_BATCH_START, (number & 0xFF) | (pixels << 8))


def bin_clear_header(number):
    return header_word(OP_BIN_CLEAR, number & 0xFF)


def readout_header(number):
    return header_word(OP_READOUT, number & 0xFF)


def map_row_words(codes):
    """Three payload words for the 16 ring codes of one map row."""
    assert len(codes) == 16
    row = 0
    for slot, code in enumerate(codes):
        assert 0 <= code < 64
        row |= code << (6 * slot)
    return [(row >> (32 * k)) & 0xFFFFFFFF for k in range(3)]


def pack_bank_word(fields):
    word = 0
    for value, width, lsb in zip(fields, BIN_WIDTHS, BIN_LSBS):
        word |= (value & ((1 << width) - 1)) << lsb
    return word


# ---------------------------------------------------------------------------
# FP32 rounding
# ---------------------------------------------------------------------------

def round_half_even(value):
    """Nearest integer to a non-negative Fraction, ties to even."""
    whole = value.numerator // value.denominator
    rest = value - whole
    half = Fraction(1, 2)
    if rest > half or (rest == half and whole & 1):
        whole += 1
    return whole


def fp32_quotient(numerator, denominator):
    """FP32 bits of numerator / denominator, rounded once to nearest even."""
    assert denominator != 0
    if numerator == 0:
        return 0
    sign = 1 if (numerator < 0) != (denominator < 0) else 0
    value = Fraction(abs(numerator), abs(denominator))

    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    assert Fraction(2) ** exponent <= value < Fraction(2) ** (exponent + 1)

    # subnormal range
    if exponent < -126:
        mantissa = round_half_even(value * Fraction(2) ** 149)
        return (sign << 31) | mantissa

    mantissa = round_half_even(value * Fraction(2) ** (23 - exponent))
    if mantissa == 1 << 24:
        mantissa >>= 1
        exponent += 1
    if exponent > 127:
        return (sign << 31) | 0x7F800000
    return (sign << 31) | ((exponent + 127) << 23) | (mantissa - (1 << 23))


def normalize(sums, count, flag, frame_pairs):
    """(variance, g2) FP32 bits of one bin."""
    product, square, past, future = sums
    if flag:
        return FP32_NAN, FP32_NAN
    if count == 0:
        return 0, 0
    variance = fp32_quotient(count * square - product * product, count * count)
    denominator = past * future
    if denominator == 0:
        return variance, 0
    assert frame_pairs is not None, "lag table read before it was loaded"
    return variance, fp32_quotient(frame_pairs * count * product, denominator)


# ---------------------------------------------------------------------------
# Updates
# ---------------------------------------------------------------------------

class BinUpdate:
    __slots__ = ("ring", "lag", "sums")

    def __init__(self, ring, lag, sums):
        self.ring = ring
        self.lag = lag
        self.sums = sums


class CountUpdate:
    __slots__ = ("ring", "pixels")

    def __init__(self, ring, pixels):
        self.ring = ring
        self.pixels = pixels


class LagWrite:
    __slots__ = ("lag", "frame_pairs")

    def __init__(self, lag, frame_pairs):
        self.lag = lag
        self.frame_pairs = frame_pairs


class Marker:
    __slots__ = ("kind", "number")

    def __init__(self, kind, number):
        self.kind = kind
        self.number = number


# ---------------------------------------------------------------------------
# Channel partition
# ---------------------------------------------------------------------------

class Partition:
    """Stream parser, ring map and ring-run accumulator of one link."""

    def __init__(self, index, emit):
        self.index = index
        self.emit = emit
        self.ring_map = [None] * PIXELS
        self.seq_error = False
        self.overflow = False
        self.core_reset()

    def core_reset(self):
        """State after a core reset, including the loss of the FIFO clear."""
        self.seq_error = False
        self.overflow = False
        self.in_batch = False
        self.pixel_open = False
        self.pixel_ring = None
        self.pixel = 0
        self.pixels = 0
        self.lag = 0
        self.run = None
        self.packet = None
        self.discarding = True

    # errors and losses

    def _abandon(self):
        self.run = None
        self.packet = None
        self.discarding = True
        self.in_batch = False
        self.pixel_open = False

    def sequence_error(self):
        self.seq_error = True
        self._abandon()

    def loss(self, overflow=False):
        if overflow:
            self.overflow = True
        self._abandon()

    # runs

    def _close_run(self):
        if self.run is None:
            return
        ring, pixels, sums = self.run
        for lag in range(LAGS):
            self.emit(self.index, BinUpdate(ring, lag, tuple(sums[lag])))
        self.emit(self.index, CountUpdate(ring, pixels))
        self.run = None

    def _accumulate(self, word):
        if self.pixel_ring is None:
            return
        product, past, future = split_data_word(word)
        sums = self.run[2][self.lag]
        sums[0] += product
        sums[1] += product * product
        sums[2] += past
        sums[3] += future

    # words

    def word(self, code, word):
        if code == FRAME_CONFIG:
            self._config(word)
        elif code == FRAME_DATA:
            self._data(word)
        elif code == FRAME_START:
            self._pixel_start(word)
        else:
            raise ValueError("idle words never reach the parser")

    def _config(self, word):
        if self.packet is not None:
            self._payload(word)
            return

        assert not self.pixel_open, "configuration header inside a pixel"
        opcode = (word >> 36) & 0xF
        if opcode == OP_MAP_LOAD:
            first = word & 0x1FF
            rows = ((word >> 9) & 0x1FF) + 1
            if first + rows - 1 >= MAP_ROWS:
                self.sequence_error()
                return
            self._close_run()
            self.in_batch = False
            self.packet = ["map", first, rows * 3, []]
        elif opcode == OP_BATCH_START:
            pixels = (word >> 8) & 0x3FFF
            if pixels == 0 or pixels > PIXELS:
                self.sequence_error()
                return
            self._close_run()
            self.in_batch = False
            self.packet = ["batch", word & 0xFF, LAGS, pixels, 0]
        elif opcode in (OP_BIN_CLEAR, OP_READOUT):
            self._close_run()
            self.in_batch = False
            self.emit(self.index, Marker(opcode, word & 0xFF))
        else:
            self.sequence_error()

    def _payload(self, word):
        packet = self.packet
        if packet[0] == "map":
            packet[3].append(word & 0xFFFFFFFF)
            packet[2] -= 1
            if len(packet[3]) == 3:
                row = packet[3][0] | (packet[3][1] << 32) | (packet[3][2] << 64)
                base = packet[1] * 16
                for slot in range(16):
                    self.ring_map[base + slot] = (row >> (6 * slot)) & 0x3F
                packet[1] += 1
                packet[3] = []
            if packet[2] == 0:
                self.packet = None
        else:
            lag = packet[4]
            self.emit(self.index, LagWrite(lag, word & 0xFFFF))
            packet[4] += 1
            if packet[4] == LAGS:
                self.emit(self.index, Marker(MARKER_BATCH_START, packet[1]))
                self.packet = None
                self.discarding = False
                self.in_batch = True
                self.pixels = packet[3]
                self.pixel = 0
                self.pixel_open = False

    def _data(self, word):
        if self.discarding:
            return
        if not self.in_batch or not self.pixel_open:
            self.sequence_error()
            return
        self._accumulate(word)
        self.lag += 1
        if self.lag == LAGS:
            self._end_pixel()

    def _pixel_start(self, word):
        if self.discarding:
            return
        if not self.in_batch or self.pixel_open:
            self.sequence_error()
            return
        code = self.ring_map[self.pixel]
        assert code is not None, "pixel %d of link %d has no map entry" % (self.pixel, self.index)
        if code >= RINGS:
            self.pixel_ring = None
        else:
            if self.run is not None and self.run[0] == code:
                self.run[1] += 1
            else:
                self._close_run()
                self.run = [code, 1, [[0, 0, 0, 0] for _ in range(LAGS)]]
            self.pixel_ring = code
        self.pixel_open = True
        self.lag = 0
        self._accumulate(word)
        self.lag = 1

    def _end_pixel(self):
        self.pixel_open = False
        self.pixel += 1
        if self.pixel == self.pixels:
            self._close_run()
            self.in_batch = False


# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------

class Top:
    """Bin banks, ring counts, lag table, barrier and normalizer."""

    def __init__(self):
        self.bins = [None] * BINS
        self.frame_pairs = [None] * LAGS
        self.readouts = []
        self.operations = []
        self.core_reset()

    def core_reset(self, settled=False):
        # SRAM contents survive a reset, but the updates in flight are lost.
        # A settled reset finds every update written back, so the bank and
        # lag table contents stay known.
        if not settled:
            self.bins = [None] * BINS
            self.frame_pairs = [None] * LAGS
        self.counts = [0] * RINGS
        self.flags = [False] * RINGS
        self.queues = [deque() for _ in range(LINKS)]
        self.in_step = [True] * LINKS
        self.last_completed = 255
        self.arrived = []
        self.operation = None
        self.timeout = [False] * LINKS
        self.marker_error = False

    def forget_bins(self):
        """Bins and ring counts left unknown by a loss at an open position."""
        self.bins = [None] * BINS
        self.counts = [None] * RINGS

    # update arrival

    def accept(self, link, update):
        self.queues[link].append(update)

    def _apply(self, update):
        if isinstance(update, BinUpdate):
            index = (update.ring << 6) | update.lag
            old = self.bins[index]
            if old is None:
                return
            self.bins[index] = tuple(
                (a + b) & ((1 << w) - 1) for a, b, w in zip(old, update.sums, BIN_WIDTHS))
        elif isinstance(update, CountUpdate):
            if self.counts[update.ring] is None:
                return
            total = self.counts[update.ring] + update.pixels
            if total > RING_LIMIT:
                self.flags[update.ring] = True
            self.counts[update.ring] = min(total, COUNT_MAX)
        elif isinstance(update, LagWrite):
            self.frame_pairs[update.lag] = update.frame_pairs
        else:
            raise TypeError(update)

    def _arrive(self, link, marker):
        if not self.arrived:
            self.operation = (marker.kind, marker.number)
        elif (marker.kind, marker.number) != self.operation:
            self.marker_error = True
        self.arrived.append(link)

    def _marker(self, link, marker):
        # While no port is in step, a marker 2 to 128 ahead opens an idle
        # barrier, and the operations in between are skipped.
        ahead = (marker.number - self.last_completed) & 0xFF
        if not self.arrived and 2 <= ahead <= 128 and not any(self.in_step):
            self.last_completed = (marker.number - 1) & 0xFF
            self.in_step[link] = True
            self._arrive(link, marker)
            return

        # A port in step with any number but the next one raises the marker
        # error and falls out of step, and the out-of-step rules then decide
        # on the same marker.
        joining = marker.number == (self.last_completed + 1) & 0xFF
        if self.in_step[link] and not joining:
            self.marker_error = True
            self.in_step[link] = False
        if joining:
            self.in_step[link] = True
            self._arrive(link, marker)
        elif marker.number == self.last_completed:
            self.in_step[link] = True

    def process(self):
        while True:
            for link in range(LINKS):
                queue = self.queues[link]
                while queue and link not in self.arrived:
                    update = queue.popleft()
                    if isinstance(update, Marker):
                        self._marker(link, update)
                    elif self.in_step[link]:
                        self._apply(update)
            waiting = [k for k in range(LINKS) if self.in_step[k] and k not in self.arrived]
            if self.arrived and not waiting:
                self._operate()
            else:
                return

    def expire(self):
        """Barrier timeout: start without the partitions still missing."""
        assert self.arrived, "timeout with no marker waiting"
        for link in range(LINKS):
            if self.in_step[link] and link not in self.arrived:
                self.timeout[link] = True
                self.in_step[link] = False
        self._operate()
        self.process()

    def _operate(self):
        kind, number = self.operation
        if kind == MARKER_BIN_CLEAR:
            self.bins = [(0, 0, 0, 0)] * BINS
            self.counts = [0] * RINGS
            self.flags = [False] * RINGS
        elif kind == MARKER_READOUT:
            beats = []
            for index in range(BINS):
                sums = self.bins[index]
                assert sums is not None, "readout of bin %d before a bin clear" % index
                ring = index >> 6
                assert self.counts[ring] is not None, "readout of ring %d before a bin clear" % ring
                lag = index & 63
                variance, g2 = normalize(sums, self.counts[ring], self.flags[ring],
                                         self.frame_pairs[lag])
                beats.append((variance << 32) | g2)
            self.readouts.append(beats)
            self.bins = [(0, 0, 0, 0)] * BINS
            self.counts = [0] * RINGS
            self.flags = [False] * RINGS
        self.operations.append((kind, number, tuple(self.arrived)))
        self.last_completed = number
        self.arrived = []
        self.operation = None


# ---------------------------------------------------------------------------
# Whole block
# ---------------------------------------------------------------------------

class Model:
    """Four partitions and the top, driven word by word."""

    def __init__(self):
        self.top = Top()
        self.partitions = [Partition(k, self._emit) for k in range(LINKS)]

    def _emit(self, link, update):
        self.top.accept(link, update)

    # inputs

    def word(self, link, code, word):
        self.partitions[link].word(code, word)
        self.top.process()

    def loss(self, link, overflow=False):
        """A word lost on the link: by FIFO overflow, or by a link reset."""
        self.partitions[link].loss(overflow)
        self.top.process()

    def link_reset(self, link):
        self.loss(link)

    def core_reset(self, settled=False):
        self.top.core_reset(settled)
        for partition in self.partitions:
            partition.core_reset()

    def expire(self):
        self.top.expire()

    def forget_bins(self):
        self.top.forget_bins()

    def forget_map(self, link):
        self.partitions[link].ring_map = [None] * PIXELS

    # outputs

    @property
    def readouts(self):
        return self.top.readouts

    def status(self):
        """Status bits {marker_error, timeout[3:0], overflow[3:0], seq_error[3:0]}."""
        value = 0
        for link in range(LINKS):
            value |= int(self.partitions[link].seq_error) << link
            value |= int(self.partitions[link].overflow) << (4 + link)
            value |= int(self.top.timeout[link]) << (8 + link)
        value |= int(self.top.marker_error) << 12
        return value


# ---------------------------------------------------------------------------
# Self-check
# ---------------------------------------------------------------------------

def _self_check():
    assert fp32_quotient(1, 1) == 0x3F800000
    assert fp32_quotient(-3, 2) == 0xBFC00000
    assert fp32_quotient(1, 3) == 0x3EAAAAAB
    assert fp32_quotient(2 ** 24 + 1, 1) == 0x4B800000
    assert fp32_quotient(2 ** 24 + 3, 1) == 0x4B800002
    assert fp32_quotient(1, 2 ** 149) == 0x00000001

    # two pixels of P 60,000 and 60,010 give a variance of exactly 25.0
    sums = (120010, 60000 ** 2 + 60010 ** 2, 2, 2)
    variance, _ = normalize(sums, 2, False, 1)
    assert variance == 0x41C80000

    # one pixel of two photons per frame over 100 pairs gives g2 of 1.0
    _, g2 = normalize((400, 160000, 200, 200), 1, False, 100)
    assert g2 == 0x3F800000

    # every marker of operation 1 lost: the markers of operation 2 put every
    # port out of step, and operation 3 opens by a leap, while a marker
    # behind the last operation opens nothing
    top = Top()
    for link in range(LINKS):
        top.accept(link, Marker(MARKER_BIN_CLEAR, 0))
    for link in range(LINKS):
        top.accept(link, Marker(MARKER_BATCH_START, 2))
    top.process()
    assert [op[1] for op in top.operations] == [0] and top.marker_error
    assert not any(top.in_step)
    top.accept(0, Marker(MARKER_READOUT, 200))
    top.process()
    assert top.arrived == [] and not any(top.in_step)
    for link in range(LINKS):
        top.accept(link, Marker(MARKER_BATCH_START, 3))
    top.process()
    assert [op[1] for op in top.operations] == [0, 3] and all(top.in_step)
    print("qrr_model self-check passed")


if __name__ == "__main__":
    _self_check()
