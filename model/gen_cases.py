#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench stimulus and expected readouts
# ============================================================================
"""Command streams and expected readout beats of the bench runs.

Each run NAME gets one command stream per link (NAME.link0.hex to
NAME.link3.hex), one for the core side (NAME.core.hex) and its expected beats
(NAME.expect.hex) in tests/cases/. The reference model is fed the same words
in the same order, so the expected beats and status values follow from the
specification alone. Named runs on the command line are written alone.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import qrr_model as qm  # noqa: E402

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

# ---------------------------------------------------------------------------
# Command encoding, shared with tb/qrr_tb.sv
# ---------------------------------------------------------------------------

# Every command is one 64-bit entry with its code in [63:60].
#
#   link WORD        [59:52] stamp, [41:40] frame code, [39:0] word
#   link IDLE        [31:0] RX cycles
#   link SYNC        [31:0] synchronization point
#   link RESET       [59:56] edges, [55:40] delay ps, [39:28] release ps,
#                    [27] probe, [23:16] probe operation number,
#                    [15:0] edges of a long reset, in place of [59:56]
#   link LOOP        [47:32] entries, [31:0] repetitions
#   link AFTER       [39:0] ps after the last synchronization point
#   link READOUT     [31:0] readouts to see completed
#   core WAIT        [31:0] core cycles
#   core SYNC        [31:0] synchronization point
#   core RESET       [59:56] edges, [55:40] delay ps, [39:28] release ps,
#                    [27] probe, [26] abort, [23:16] probe operation number,
#                    [15:8] stamp, [1:0] stamp link
#   core ALL_RESET   [59:56] edges, [55:32] delay ps, [27] probe, [26] abort,
#                    [23:16] probe operation number, [8] common release
#   core CLOCK       [55:40] delay ps, [15:8] stamp, [6] run, [5:4] link,
#                    [1:0] stamp link
#   core TREADY      [1:0] mode
#   core STATUS      [12:0] {marker_error, timeout, overflow, seq_error}
#   core READOUT     [31:0] readouts to see completed
#   core BEATS       [15:0] beats into the current readout
#   core FIGURE      [55:32] updates, [31:24] and [23:16] stamps,
#                    [15:8] and [7:0] readouts
#   core WATCHDOG    [39:0] ns
#   core ALLOW       [31:0] readouts that may start

LINK_END = 0
LINK_WORD = 1
LINK_IDLE = 2
LINK_SYNC = 3
LINK_RESET = 4
LINK_LOOP = 5
LINK_AFTER = 6
LINK_READOUT = 7

CORE_END = 0
CORE_WAIT = 1
CORE_SYNC = 2
CORE_RESET = 3
CORE_ALL_RESET = 4
CORE_CLOCK = 5
CORE_TREADY = 6
CORE_STATUS = 7
CORE_READOUT = 8
CORE_BEATS = 9
CORE_ABORT = 10
CORE_FIGURE = 11
CORE_WATCHDOG = 12
CORE_ALLOW = 13

TREADY_ALWAYS = 0
TREADY_ONE_IN_16 = 1
TREADY_RANDOM = 2
TREADY_STALL = 3

# quiet times in RX cycles, and the barrier timeout in core cycles
QUIET = {"batch": 2400, "clear": 2500, "readout": 18900}
BARRIER_TIMEOUT = 4400

# Links released from one synchronization point send their markers within a
# few RX cycles of each other. Their quiet time follows from that skew in the
# same way as the specified one follows from the largest skew, rounded up
# generously. After a readout they resume once its last beat has left the
# port. The specified quiet times are kept wherever markers are skewed.
QUIET_SYNCED = {"batch": 400, "clear": 400}
READOUT_MARGIN = 200
MAX_SKEW_NS = 4096

# words in flight between the pins and the parser are kept clear of pixel
# boundaries, so a reset lands inside one pixel whatever its exact phase
RESET_LAG = 30

# nominal RX periods in ps, as the bench drives them
RX_PERIOD_PS = (2000, 1992, 2008, 1996)


def field(value, lsb, width):
    assert 0 <= value < 1 << width, (value, width)
    return value << lsb


# ---------------------------------------------------------------------------
# Case builder
# ---------------------------------------------------------------------------

class Case:
    """Command streams of one run, with the model fed alongside."""

    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        # Cases inserted into a run draw from a generator of their own, so
        # the data of the cases around them stays the same.
        self.inserted = random.Random(seed + 1000)
        self.model = qm.Model()
        self.links = [[] for _ in range(qm.LINKS)]
        self.core = []
        self.syncs = 0
        self.number = 0
        self.allowed = 0
        self.waited = 0
        self.modelled = True

    # stream primitives

    def send(self, link, code, word, stamp=0):
        self.links[link].append(
            field(LINK_WORD, 60, 4) | field(stamp, 52, 8) | field(code, 40, 2) | word)
        if self.modelled:
            self.model.word(link, code, word)
            self.allow()

    def idle(self, link, count):
        if count > 0:
            self.links[link].append(field(LINK_IDLE, 60, 4) | count)

    def after(self, link, delay_ps):
        self.links[link].append(field(LINK_AFTER, 60, 4) | field(delay_ps, 0, 40))

    def sync(self):
        self.syncs += 1
        for stream in self.links:
            stream.append(field(LINK_SYNC, 60, 4) | self.syncs)
        self.core.append(field(CORE_SYNC, 60, 4) | self.syncs)

    def core_wait(self, cycles):
        self.core.append(field(CORE_WAIT, 60, 4) | cycles)

    def tready(self, mode):
        self.core.append(field(CORE_TREADY, 60, 4) | mode)

    def allow(self):
        """Lets the monitor take every readout that the model has produced."""
        if len(self.model.readouts) > self.allowed:
            self.allowed = len(self.model.readouts)
            self.core.append(field(CORE_ALLOW, 60, 4) | self.allowed)

    def wait_readouts(self):
        self.allow()
        if self.allowed > self.waited:
            self.waited = self.allowed
            self.core.append(field(CORE_READOUT, 60, 4) | self.waited)

    def check_status(self, settle=400):
        self.sync()
        self.core_wait(settle)
        self.core.append(field(CORE_STATUS, 60, 4) | self.model.status())
        self.sync()

    def figure(self, first, second, first_stamp, second_stamp, updates):
        self.core.append(field(CORE_FIGURE, 60, 4) | field(updates, 32, 24)
                         | field(second_stamp, 24, 8) | field(first_stamp, 16, 8)
                         | field(second, 8, 8) | field(first, 0, 8))

    # resets and clocks

    def link_reset(self, link, delay_ps, edges=4, release_ps=300, probe=True):
        """Link reset timed from the capture edge of the last word sent.

        In the first RX cycle after release the link sends a readout header
        with the next operation number, which the block must discard.
        """
        short_edges, long_edges = (edges, 0) if edges < 16 else (0, edges)
        self.links[link].append(
            field(LINK_RESET, 60, 4) | field(short_edges, 56, 4) | field(delay_ps, 40, 16)
            | field(release_ps, 28, 12) | field(int(probe), 27, 1)
            | field(self.number, 16, 8) | field(long_edges, 0, 16))
        if self.modelled:
            self.model.link_reset(link)

    def core_reset(self, delay_ps, edges=4, release_ps=300, stamp=0, stamp_link=0,
                   probe=True, abort=False, settled=False):
        self.core.append(
            field(CORE_RESET, 60, 4) | field(edges, 56, 4) | field(delay_ps, 40, 16)
            | field(release_ps, 28, 12) | field(int(probe), 27, 1) | field(int(abort), 26, 1)
            | field(0, 16, 8) | field(stamp, 8, 8) | field(stamp_link, 0, 2))
        self.model.core_reset(settled)
        self.number = 0

    def all_resets(self, delay_ps, together=False, probe=True, abort=True):
        self.core.append(
            field(CORE_ALL_RESET, 60, 4) | field(4, 56, 4) | field(delay_ps, 32, 24)
            | field(int(probe), 27, 1) | field(int(abort), 26, 1)
            | field(0, 16, 8) | field(int(together), 8, 1))
        self.model.core_reset()
        self.number = 0

    def clock(self, link, run, delay_ps=0, stamp=0, stamp_link=0):
        self.core.append(
            field(CORE_CLOCK, 60, 4) | field(delay_ps, 40, 16) | field(stamp, 8, 8)
            | field(int(run), 6, 1) | field(link, 4, 2) | field(stamp_link, 0, 2))

    def resync(self, links=range(qm.LINKS), settle=64):
        """Idle until a FIFO clear has finished, then one harmless data word.

        The first word written after a FIFO clear carries the loss mark. A
        data word takes it, so no header ever does.
        """
        for link in links:
            self.idle(link, settle)
            self.send(link, qm.FRAME_DATA, 0)

    # packets

    def load_map(self, link, codes, first_row=0):
        codes = list(codes)
        while len(codes) % 16:
            codes.append(63)
        rows = len(codes) // 16
        self.send(link, qm.FRAME_CONFIG, qm.map_load_header(first_row, rows))
        for row in range(rows):
            for word in qm.map_row_words(codes[16 * row:16 * row + 16]):
                self.send(link, qm.FRAME_CONFIG, word)

    def wait_readout_end(self, link, readouts):
        self.links[link].append(field(LINK_READOUT, 60, 4) | readouts)
        self.idle(link, READOUT_MARGIN)

    def packet(self, link, kind, number, pixels=None, frame_pairs=None):
        if kind == "batch":
            self.send(link, qm.FRAME_CONFIG, qm.batch_start_header(number, pixels))
            for value in frame_pairs:
                self.send(link, qm.FRAME_CONFIG, value)
        elif kind == "clear":
            self.send(link, qm.FRAME_CONFIG, qm.bin_clear_header(number))
        else:
            self.send(link, qm.FRAME_CONFIG, qm.readout_header(number))

    def reset_across(self, link, kind, number, edges, lead=8, pixels=None, frame_pairs=None):
        """A long link reset across one operation packet, which is lost.

        The link first idles for 32 RX cycles, so its last word has left the
        FIFO before the reset. The reset is asserted in the next idle cycle
        and holds for edges RX cycles. The packet follows lead idle cycles
        later, so the block discards every word of it.
        """
        assert edges > 1 + lead + (qm.LAGS + 1 if kind == "batch" else 1) + 16
        self.idle(link, 32)
        self.idle(link, 1)
        self.link_reset(link, delay_ps=500, edges=edges)
        self.modelled = False
        self.idle(link, lead)
        self.packet(link, kind, number, pixels, frame_pairs)
        self.modelled = True

    def operation(self, kind, links=range(qm.LINKS), pixels=None, frame_pairs=None,
                  skew_ps=None, quiet=True, sync=True, extra_quiet=0):
        """One operation packet on each link, then its quiet time.

        quiet is True for the quiet time of synchronized links, "spec" for
        the specified one, and False for none.
        """
        number = self.number
        self.number = (number + 1) & 0xFF
        if sync:
            self.sync()
        readouts = len(self.model.readouts) + 1
        order = list(links)
        if skew_ps is not None:
            order.sort(key=lambda link: skew_ps[link])
        for link in order:
            if skew_ps is not None:
                self.after(link, skew_ps[link])
            self.packet(link, kind, number, pixels, frame_pairs)
            if quiet == "spec":
                self.idle(link, QUIET[kind] + extra_quiet)
            elif quiet and kind == "readout":
                self.wait_readout_end(link, readouts)
            elif quiet:
                self.idle(link, QUIET_SYNCED[kind] + extra_quiet)
        return number

    def bin_clear(self, **options):
        return self.operation("clear", **options)

    def batch_start(self, pixels, frame_pairs, **options):
        return self.operation("batch", pixels=pixels, frame_pairs=frame_pairs, **options)

    def readout(self, **options):
        number = self.operation("readout", **options)
        self.wait_readouts()
        return number

    def pixel(self, link, values, stamp=0, gaps=0.0, stamp_lag=0, drop_lag=None,
              reset=None):
        """One pixel of 64 (P, Ip, If) words, with optional idle gaps."""
        for lag, (product, past, future) in enumerate(values):
            if drop_lag == lag:
                continue
            if gaps and self.rng.random() < gaps:
                self.idle(link, self.rng.randint(1, 4))
            code = qm.FRAME_START if lag == 0 else qm.FRAME_DATA
            self.send(link, code, qm.data_word(product, past, future),
                      stamp if lag == stamp_lag else 0)
            if reset is not None and lag == RESET_LAG:
                self.link_reset(link, **reset)

    def loop_pixels(self, link, count, values):
        """count identical pixels, sent as one loop of 64 words."""
        self.links[link].append(field(LINK_LOOP, 60, 4) | field(64, 32, 16) | count)
        for lag, (product, past, future) in enumerate(values):
            code = qm.FRAME_START if lag == 0 else qm.FRAME_DATA
            self.links[link].append(field(LINK_WORD, 60, 4) | field(code, 40, 2)
                                    | qm.data_word(product, past, future))
        for _ in range(count):
            for lag, (product, past, future) in enumerate(values):
                code = qm.FRAME_START if lag == 0 else qm.FRAME_DATA
                self.model.word(link, code, qm.data_word(product, past, future))
        self.allow()

    # run frame

    def power_up(self, watchdog_us):
        self.core.append(field(CORE_WATCHDOG, 60, 4) | watchdog_us * 1000)
        self.tready(TREADY_ALWAYS)
        self.resync()

    def end(self):
        self.check_status()
        self.wait_readouts()
        for stream in self.links:
            stream.append(field(LINK_END, 60, 4))
        self.core.append(field(CORE_END, 60, 4))

    # data

    def random_pixel(self, product_max=0xFFFF, intensity_max=0xFFF, rng=None):
        rng = rng or self.rng
        return [(rng.randint(0, product_max), rng.randint(0, intensity_max),
                 rng.randint(0, intensity_max)) for _ in range(qm.LAGS)]

    def random_frame_pairs(self, low=1, high=4000, rng=None):
        rng = rng or self.rng
        return [rng.randint(low, high) for _ in range(qm.LAGS)]

    def random_map(self, pixels, rings, run_max=5, masked=0.1):
        codes = []
        while len(codes) < pixels:
            ring = self.rng.choice(rings)
            for _ in range(self.rng.randint(1, run_max)):
                if self.rng.random() < masked:
                    codes.append(self.rng.randint(32, 63))
                else:
                    codes.append(ring)
        return codes[:pixels]

    # output

    def write(self, directory):
        os.makedirs(directory, exist_ok=True)
        banner = "// generated by model/gen_cases.py, run %s" % self.name
        files = {"link%d" % k: self.links[k] for k in range(qm.LINKS)}
        files["core"] = self.core
        files["expect"] = [beat for readout in self.model.readouts for beat in readout]
        total = 0
        for suffix, entries in files.items():
            path = os.path.join(directory, "%s.%s.hex" % (self.name, suffix))
            with open(path, "w") as handle:
                handle.write(banner + "\n")
                for entry in entries:
                    handle.write("%016x\n" % entry)
            total += os.path.getsize(path)
        return total


# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

def run_workload():
    """Sustained workload on the hardest pattern for the banks.

    Every link carries the same map, every pixel starts a new run, and the
    rings 0, 8, 16 and 24 all start their flush on bank 0. Two batches of
    different length are timed from their first pixel to their first readout
    beat, and the difference gives the steady-state rate. Only the start of
    the first readout is needed, so a core reset cuts it short.
    """
    case = Case("workload", 11)
    case.power_up(watchdog_us=200)
    rings = [0, 8, 16, 24]
    codes = [rings[pixel % 4] for pixel in range(64)]
    for link in range(qm.LINKS):
        case.load_map(link, codes)

    lengths = (8, 48)
    for stamp, pixels in enumerate(lengths, start=1):
        case.bin_clear()
        case.batch_start(pixels, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(pixels):
                case.pixel(link, case.random_pixel(), stamp=stamp if pixel == 0 else 0)
        if stamp == 1:
            case.operation("readout", sync=False, quiet=False)
            case.allow()
            case.core.append(field(CORE_BEATS, 60, 4) | 64)
            case.core_reset(300, release_ps=400, probe=False)
            case.core.append(field(CORE_ABORT, 60, 4))
            case.sync()
            case.resync()
        else:
            case.readout(sync=False)
        case.check_status()

    updates = qm.LINKS * (qm.LAGS + 1) * (lengths[1] - lengths[0])
    case.figure(1, 2, 1, 2, updates)
    workload_partition_checks(case)
    case.end()
    return case


def slot_cover_map():
    """Three map rows in which each slot takes a ring, its complement and a mask.

    Over the three rows every code bit of every slot is seen at 0 and at 1
    on a ring, and every slot once masked.
    """
    rows = [[(7 * slot + 3) % 32 for slot in range(16)]]
    rows.append([31 - code for code in rows[0]])
    rows.append([32 | (5 * slot) % 32 for slot in range(16)])
    return [code for row in rows for code in row]


def workload_partition_checks(case):
    """Partition cases after the measured batches, kept in this run.

    The partition's sign-off check runs this run alone, so it also holds
    the cases that reach partition 0 in other runs. Link 0 first opens a
    barrier alone and overflows its held RX FIFO. Identical maps on every
    link then keep the flush queues full while rings of every residue pass
    through them, and a batch start follows at once, so its last lag word
    meets the drain of four runs of one ring. Last, link 0 breaks a pixel
    of an open run ahead of a readout.
    """
    codes = slot_cover_map()
    for link in range(qm.LINKS):
        case.load_map(link, codes[:32])
        case.send(link, qm.FRAME_CONFIG, qm.map_load_header(2, 1))
        for word in qm.map_row_words(codes[32:48]):
            case.send(link, qm.FRAME_CONFIG, word)

    # Held partition 0 takes pixels inside its quiet time. Its parser stops
    # at a pixel start while the FIFO read pointer is at a position whose
    # full test needs write pointer bit 0.
    skew = 1500 * 1000
    case.batch_start(16, case.random_frame_pairs(), skew_ps=[0, skew, skew, skew], quiet=False)
    for link in (1, 2, 3):
        case.idle(link, QUIET_SYNCED["batch"])
    case.modelled = False
    for pixel in range(16):
        case.pixel(0, case.random_pixel())
    case.modelled = True
    case.sync()
    case.model.loss(0, overflow=True)
    case.model.forget_bins()
    case.resync([0])
    case.check_status()

    case.bin_clear()
    case.batch_start(48, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(48):
            case.pixel(link, case.random_pixel())

    # link 0 sends a data word where pixel 4 should start, which discards
    # its open run before the readout header closes it
    case.batch_start(8, case.random_frame_pairs())
    for link in range(qm.LINKS):
        for pixel in range(8 if link else 4):
            case.pixel(link, case.random_pixel())
    case.send(0, qm.FRAME_DATA, qm.data_word(3, 3, 3))
    case.readout()
    case.check_status()


def run_results():
    """Model comparison over several batches, maps and lag tables.

    The first batch is cleared away. The next three share one readout, each
    with its own map and lag table, so g2 takes M from the last of them.
    """
    case = Case("results", 101)
    rng = case.rng
    case.power_up(watchdog_us=200)
    case.tready(TREADY_RANDOM)
    gaps = 0.03
    common = list(range(0, 27))

    maps = [case.random_map(64, common) for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    case.bin_clear()
    case.batch_start(12, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(12):
            case.pixel(link, case.random_pixel(), gaps=gaps)
    case.bin_clear()

    # two pixels alone in ring 30, with P 60,000 and 60,010, and two alone
    # in ring 31, with P 1,000 and 1,001 (variance 0.25)
    maps[0][5] = 30
    maps[2][9] = 30
    maps[1][7] = 31
    maps[3][11] = 31
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    products = {(0, 5): 60000, (2, 9): 60010, (1, 7): 1000, (3, 11): 1001}
    case.batch_start(24, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(24):
            values = case.random_pixel()
            if (link, pixel) in products:
                product = products[(link, pixel)]
                values = [(product, past, future) for _, past, future in values]
            case.pixel(link, values, gaps=gaps)

    # ring 27 has no past intensity on lags 10 to 12, so those g2 have a
    # zero denominator; the last batch ends early on link 1
    maps = [case.random_map(64, common + [27, 27, 27]) for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    for batch, pixels in enumerate((20, 16)):
        frame_pairs = case.random_frame_pairs(0, 0xFFFF)
        frame_pairs[7] = 0
        frame_pairs[8] = 0xFFFF
        case.batch_start(pixels, frame_pairs)
        case.sync()
        for link in range(qm.LINKS):
            sent = 6 if (batch, link) == (1, 1) else pixels
            for pixel in range(sent):
                if rng.random() < 0.2:
                    values = [(0xFFFF, 0xFFF, 0xFFF)] * qm.LAGS
                else:
                    values = case.random_pixel()
                if maps[link][pixel] == 27:
                    values = [(p, 0 if 10 <= lag <= 12 else i, f)
                              for lag, (p, i, f) in enumerate(values)]
                case.pixel(link, values, gaps=gaps)
    # The second half of the readout runs with long stalls of rdo_tready, so
    # results are held in the divide stage and its rounding registers.
    case.operation("readout", sync=False)
    case.allow()
    case.core.append(field(CORE_BEATS, 60, 4) | qm.BINS // 2)
    case.tready(TREADY_STALL)
    case.wait_readouts()
    variance_25 = 0x41C80000
    variance_quarter = 0x3E800000
    for lag in range(qm.LAGS):
        beat = case.model.readouts[-1][(30 << 6) | lag]
        assert beat >> 32 == variance_25, "ring 30 variance is not 25.0"
        beat = case.model.readouts[-1][(31 << 6) | lag]
        assert beat >> 32 == variance_quarter, "ring 31 variance is not 0.25"
    case.end()
    return case


def run_edges():
    """Batch ends, sequence errors and marker errors, in one readout (R1).

    Links 0 and 3 map wholly to ring 5, so their runs end only where a batch
    ends or a configuration packet arrives.
    """
    case = Case("edges", 21)
    case.power_up(watchdog_us=200)
    maps = [
        [5] * 64,
        [40 if pixel % 7 == 6 or pixel == 19 else 6 for pixel in range(64)],
        [12 if pixel < 10 else 13 for pixel in range(64)],
        [5] * 64,
    ]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    case.bin_clear()

    # batch 1 ends after its last pixel, batch 2 early at the next batch
    # start on links 0 and 3, batch 3 also after its last pixel
    for pixels, early in ((20, None), (30, 10), (12, None)):
        case.batch_start(pixels, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            sent = early if early is not None and link in (0, 3) else pixels
            for pixel in range(sent):
                case.pixel(link, case.random_pixel())
    edges_out_of_step(case, maps)

    # link 0: data past the pixel count; link 1: data where a pixel start
    # is due; link 2: a header with an unknown opcode between pixels, which
    # discards its open run
    case.batch_start(12, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(12):
            case.pixel(link, case.random_pixel())
            if link == 1 and pixel == 3:
                case.send(1, qm.FRAME_DATA, qm.data_word(1, 1, 1))
            if link == 2 and pixel == 8:
                case.send(2, qm.FRAME_CONFIG, qm.header_word(7, 0))
    case.send(0, qm.FRAME_DATA, qm.data_word(2, 2, 2))
    case.check_status()

    # link 3: a map load past row 511
    case.send(3, qm.FRAME_CONFIG, qm.map_load_header(500, 16))
    case.check_status()

    # Every link starts again at the next batch. Links 0 to 2 send the
    # readout header right after their last word; link 3 sends a bin clear
    # with the same number later.
    case.batch_start(8, case.random_frame_pairs())
    case.sync()
    number = case.number
    case.number = (number + 1) & 0xFF
    readouts = len(case.model.readouts) + 1
    for link in range(qm.LINKS):
        for pixel in range(8):
            case.pixel(link, case.random_pixel())
        if link == 3:
            case.idle(3, 300)
            case.send(3, qm.FRAME_CONFIG, qm.bin_clear_header(number))
        else:
            case.send(link, qm.FRAME_CONFIG, qm.readout_header(number))
        case.wait_readout_end(link, readouts)
    case.wait_readouts()
    case.end()
    return case


def edges_out_of_step(case, maps):
    """A batch of masked pixels alone, then a marker with a wrong number.

    Link 2's batch opens no run, so its last word closes none. In the next
    batch link 2 numbers its batch start five ahead. The marker error is
    raised, the operation starts without waiting for partition 2, whose
    data is discarded, and the following operation takes it back in step.
    """
    rng = case.inserted
    case.load_map(2, [32 + slot for slot in range(16)])
    case.batch_start(2, case.random_frame_pairs(rng=rng))
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(2):
            case.pixel(link, case.random_pixel(rng=rng))
    case.load_map(2, maps[2][:16])

    number = case.number
    case.number = (number + 1) & 0xFF
    pairs = case.random_frame_pairs(rng=rng)
    case.sync()
    for link in range(qm.LINKS):
        sent = (number + 5) & 0xFF if link == 2 else number
        case.send(link, qm.FRAME_CONFIG, qm.batch_start_header(sent, 4))
        for value in pairs:
            case.send(link, qm.FRAME_CONFIG, value)
        case.idle(link, QUIET_SYNCED["batch"])
    for link in range(qm.LINKS):
        for pixel in range(4):
            case.pixel(link, case.random_pixel(rng=rng))
    assert not case.model.top.in_step[2] and case.model.top.marker_error
    case.check_status()


def reset_offset_ps(step):
    """Assertion delay of sweep step k, one core cycle apart with varied phase."""
    return 600 + 1000 * step + 150 * (step % 3)


def run_link_reset():
    """Each link reset alone, mid-pixel, over every cycle of a FIFO transfer (R3)."""
    case = Case("link_reset", 31)
    case.power_up(watchdog_us=150)
    maps = [case.random_map(16, list(range(32)), run_max=3, masked=0.05)
            for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    case.bin_clear()

    # every offset at the minimum length, then two longer resets
    sweep = [(step, 4) for step in range(10)] + [(3, 7), (8, 12)]
    for index, (step, edges) in enumerate(sweep):
        target = index % qm.LINKS
        case.batch_start(3, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(3):
                reset = None
                if link == target and pixel == 1:
                    reset = dict(delay_ps=reset_offset_ps(step), edges=edges,
                                 release_ps=200 + 157 * step)
                case.pixel(link, case.random_pixel(), reset=reset)
        case.resync([target])
    case.check_status()

    # a word dropped inside pixel 2 of link 1
    case.batch_start(4, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(4):
            drop = 37 if (link, pixel) == (1, 2) else None
            case.pixel(link, case.random_pixel(), drop_lag=drop)
    case.readout()
    case.end()
    return case


def run_core_reset():
    """Core reset alone: mid-data over a transfer, mid-readout, stopped clock (R4).

    The last reset falls between two batches without a bin clear.
    """
    case = Case("core_reset", 41)
    case.power_up(watchdog_us=200)
    maps = [case.random_map(16, list(range(32)), run_max=3, masked=0.05)
            for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])

    # Sweep over the cycles of one word's transfer into the core, at the
    # minimum length at every offset, then at lengths of 5 to 9 edges.
    sweep = [(step, 4) for step in range(10)]
    sweep += [(1, 6), (3, 9), (5, 7), (7, 5), (9, 8)]
    for index, (step, edges) in enumerate(sweep):
        target = index % qm.LINKS
        stamp = index + 1
        case.batch_start(3, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(3):
                case.pixel(link, case.random_pixel(),
                           stamp=stamp if link == target and pixel == 1 else 0,
                           stamp_lag=RESET_LAG)
        case.core_reset(reset_offset_ps(step), edges=edges, release_ps=100 + 83 * step,
                        stamp=stamp, stamp_link=target)
        case.resync()
        case.check_status()

    # a reset in the middle of a readout
    case.bin_clear()
    case.batch_start(6, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(6):
            case.pixel(link, case.random_pixel())
    case.operation("readout", sync=False, quiet=False)
    case.allow()
    case.core.append(field(CORE_BEATS, 60, 4) | 300)
    case.core_reset(700, edges=4, release_ps=450)
    case.core.append(field(CORE_ABORT, 60, 4))
    case.sync()
    case.resync()
    case.check_status()

    # a reset while link 2 has no clock: its FIFO holds a readout header and
    # must stay empty until the clock returns
    case.bin_clear()
    case.batch_start(3, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(3):
            case.pixel(link, case.random_pixel())
    case.send(2, qm.FRAME_CONFIG, qm.readout_header(case.number), stamp=100)
    case.idle(2, 2)
    case.sync()
    case.clock(2, False, delay_ps=20000, stamp=100, stamp_link=2)
    case.core_wait(20)
    case.core_reset(300, edges=4, release_ps=500, probe=False)
    case.core_wait(3000)
    case.core.append(field(CORE_STATUS, 60, 4) | case.model.status())
    case.clock(2, True)
    case.sync()
    case.resync()

    # Everything works after the last reset. The bins keep their sums over
    # one more reset, taken with every update written back, while the ring
    # counts restart. The batch after it has no bin clear, so each ring
    # reads out with the sums of both batches over the count of the second
    # alone, and most variance numerators are negative. Every pixel starts
    # a new ring here, so each batch keeps the banks busy.
    for link in range(qm.LINKS):
        case.load_map(link, [(5 * pixel + 9 * link) % 32 for pixel in range(16)])
    case.bin_clear()
    case.batch_start(8, case.random_frame_pairs(rng=case.inserted))
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(8):
            case.pixel(link, case.random_pixel(rng=case.inserted))
    case.sync()
    case.core_wait(1000)
    case.core_reset(300, edges=4, release_ps=400, settled=True)
    case.sync()
    case.resync()

    # Three more resets meet bin updates in the bank pipelines. Their
    # batches carry only zeros, so every bin must still hold the sums of
    # the first batch, whichever updates the resets cut off.
    zero = [(0, 0, 0)] * qm.LAGS
    for step in range(3):
        stamp = 20 + step
        case.batch_start(8, case.random_frame_pairs(rng=case.inserted))
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(8):
                case.pixel(link, zero, stamp=stamp if (link, pixel) == (step, 3 + step) else 0,
                           stamp_lag=RESET_LAG)
        case.core_reset(reset_offset_ps(3 * step), stamp=stamp, stamp_link=step, settled=True)
        case.sync()
        case.resync()

    case.batch_start(8, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(8):
            case.pixel(link, case.random_pixel())
    case.readout(sync=False)
    negative = [beat for beat in case.model.readouts[-1] if beat >> 63]
    assert negative, "no negative variance after the reset"
    case.end()
    return case


def run_all_resets(seed):
    """Every reset at once, at a random point of mixed traffic."""
    case = Case("all_resets", seed)
    rng = case.rng
    case.power_up(watchdog_us=150)
    maps = [case.random_map(32, list(range(32))) for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])

    for together in (False, True):
        case.bin_clear()
        case.batch_start(6, case.random_frame_pairs())

        # traffic that the resets cut short: data, a map load and a marker
        case.sync()
        case.modelled = False
        for link in range(qm.LINKS):
            for pixel in range(6):
                case.pixel(link, case.random_pixel())
        case.load_map(3, maps[3])
        case.send(1, qm.FRAME_CONFIG, qm.readout_header(case.number))
        case.all_resets(rng.randint(100, 1500) * 1000 + rng.randint(0, 999),
                        together=together)
        case.modelled = True
        case.sync()
        case.model.forget_map(3)
        case.resync()
        case.check_status()
        case.load_map(3, maps[3])

    # The core reset and one link reset, both at their minimum lengths, over
    # the cycles of a word's transfer into the core. The link reset comes one
    # RX cycle later at each step, from the core reset's assertion to 38 ns
    # after it, which spans the FIFO clear that the core reset started.
    for step in range(20):
        target = step % qm.LINKS
        stamp = step + 1
        case.batch_start(3, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(3):
                reset = None
                if link == target and pixel == 1:
                    reset = dict(delay_ps=reset_offset_ps(step) + 2000 * step)
                case.pixel(link, case.random_pixel(), reset=reset,
                           stamp=stamp if reset else 0, stamp_lag=RESET_LAG)
        case.core_reset(reset_offset_ps(step), stamp=stamp, stamp_link=target)
        case.resync()
        case.check_status()

    case.bin_clear()
    case.batch_start(10, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(10):
            case.pixel(link, case.random_pixel())
    case.readout(sync=False)
    case.end()
    return case


def run_barrier():
    """Skewed markers, slow readout, quiet time broken, silent links (R2).

    After a core reset each, a timeout against the quiet time of the links
    that kept it, and an operation whose markers were all lost.
    """
    case = Case("barrier", 51)
    case.power_up(watchdog_us=900)
    maps = [case.random_map(16, list(range(32)), run_max=4) for _ in range(qm.LINKS)]

    # every pixel of link 1 closes the run of the pixel before it
    maps[1] = [(5 * pixel) % 32 for pixel in range(16)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])

    # markers at the largest skew, in both link orders, with the specified
    # quiet times
    widest = MAX_SKEW_NS * 1000 - 2 * max(RX_PERIOD_PS)
    forward = [0, widest // 3, 2 * widest // 3, widest]
    backward = forward[::-1]
    case.bin_clear(skew_ps=forward, quiet="spec")
    case.batch_start(16, case.random_frame_pairs(), skew_ps=backward, quiet="spec")
    for link in range(qm.LINKS):
        for pixel in range(16):
            case.pixel(link, case.random_pixel())

    # slowest readout, every link keeping its quiet time
    case.tready(TREADY_ONE_IN_16)
    case.operation("readout", skew_ps=forward, quiet="spec")
    case.wait_readouts()
    case.tready(TREADY_ALWAYS)

    # Link 1 opens the next batch start and sends 16 pixels inside its quiet
    # time, while the other markers are still a full skew away. Its
    # partition is held, so the pixels overflow its RX FIFO whatever it can
    # absorb. Where the loss lands is left open, so the bins are cleared
    # before the next readout.
    pairs = case.random_frame_pairs()
    case.batch_start(16, pairs, skew_ps=[widest, 0, widest, widest], quiet=False)
    for link in (0, 2, 3):
        case.idle(link, QUIET["batch"])
    case.modelled = False
    for pixel in range(16):
        case.pixel(1, case.random_pixel())
    case.modelled = True
    case.sync()
    case.model.loss(1, overflow=True)
    case.model.forget_bins()
    case.resync([1])
    case.check_status()
    case.bin_clear()
    held_parser_waits(case, maps)

    # The next batch start misses link 1, which is silent until the
    # readout, and link 3, which is silent until the barrier has timed out.
    # Link 3 then sends it late with the number of the completed operation
    # and is back in step. Link 1 joins the readout with the next number.
    timeout_quiet = (BARRIER_TIMEOUT + 1000) // 2
    number = case.batch_start(8, pairs, links=(0, 2), extra_quiet=timeout_quiet)
    case.model.expire()
    case.idle(3, QUIET_SYNCED["batch"] + timeout_quiet)
    case.send(3, qm.FRAME_CONFIG, qm.batch_start_header(number, 8))
    for value in pairs:
        case.send(3, qm.FRAME_CONFIG, value)
    case.idle(3, QUIET_SYNCED["batch"])
    for link in (0, 2, 3):
        for pixel in range(8):
            case.pixel(link, case.random_pixel())
    case.check_status()
    case.readout()
    timeout_against_quiet(case)
    every_marker_lost(case)
    case.end()
    return case


def held_parser_waits(case, maps):
    """Parsers of held partitions that wait on a busy drain.

    Links 0 to 2 send their batch start 2.5 us ahead of link 3. Once the
    top has taken their lag writes, which share one control path, they go
    on inside their quiet time. Their partitions are held with full flush
    queues, and each parser stops where a run or packet must close while
    the other set still drains. Link 0 stops at the last lag word of a
    second batch start, link 1 at the last word of its batch, and link 2
    at a map load header inside its batch, which waits to close the open
    run. What each link sends after the stop overflows its FIFO. The model
    takes only the header at or right after the stop, which the FIFO is
    sure to hold, and then a loss.
    """
    rng = case.inserted
    rings = {0: [4, 4, 4], 1: [9, 17, 17], 2: [2, 10]}
    for link, codes in rings.items():
        case.load_map(link, codes)
    pairs = case.random_frame_pairs(rng=rng)
    number = case.number
    case.number = (number + 2) & 0xFF

    def batch_start(link, operation):
        case.send(link, qm.FRAME_CONFIG, qm.batch_start_header(operation, 3))
        for value in pairs:
            case.send(link, qm.FRAME_CONFIG, value)

    def spare_rows(link):
        case.send(link, qm.FRAME_CONFIG, qm.map_load_header(100, 40))
        case.modelled = False
        for row in range(40):
            for word in qm.map_row_words([63] * 16):
                case.send(link, qm.FRAME_CONFIG, word)
        case.modelled = True

    case.sync()
    case.after(3, 2500 * 1000)
    batch_start(3, number)
    case.idle(3, QUIET_SYNCED["batch"])
    for pixel in range(3):
        case.pixel(3, case.random_pixel(rng=rng))
    for link, codes in rings.items():
        batch_start(link, number)
        case.idle(link, 300)
        for _ in codes:
            case.pixel(link, case.random_pixel(rng=rng))
    batch_start(0, (number + 1) & 0xFF)
    case.modelled = False
    for pixel in range(2):
        case.pixel(0, case.random_pixel(rng=rng))
    case.modelled = True
    spare_rows(1)
    spare_rows(2)
    case.sync()
    for link in rings:
        case.model.loss(link, overflow=True)
    case.resync(list(rings))

    # the second batch start, which link 0 has already sent
    case.sync()
    for link in (1, 2, 3):
        batch_start(link, (number + 1) & 0xFF)
        case.idle(link, QUIET_SYNCED["batch"])
    for link in (1, 2, 3):
        for pixel in range(3):
            case.pixel(link, case.random_pixel(rng=rng))
    case.check_status()
    for link in rings:
        case.load_map(link, maps[link])


def run_ring_limit():
    """A ring over the whole chip: the count limit, its flag and NaN (R6).

    A batch of 4,096 pixels per link in ring 9 brings the ring count to the
    limit of 16,384, and a second batch of one pixel per link takes it past.
    The first batch also reaches rows 256 to 258 in the second map SRAM,
    whose slots hold on each link a ring, its complement and a mask. The
    bench runs it with every RX clock locked to twice the core period,
    because the counts and not the crossings are under test here.
    """
    case = Case("ring_limit", 61)
    case.power_up(watchdog_us=650)
    per_link = qm.RING_LIMIT // qm.LINKS
    # rows 256 to 258 of each link, with ring 9 kept out of them
    upper = []
    for link in range(qm.LINKS):
        first = [(7 * slot + 3 + 5 * link) % 32 for slot in range(16)]
        first = [{9: 25, 22: 6}.get(code, code) for code in first]
        upper.append(first + [31 - code for code in first]
                     + [32 | (3 * slot + link) % 32 for slot in range(16)])
    for link in range(qm.LINKS):
        case.load_map(link, [9] * per_link + upper[link])
    case.bin_clear()

    # Ring 9 reads out as NaN whatever its sums, so its pixels repeat one
    # word whose two halves are equal. The lanes then stay still and the
    # long batch costs the simulator little.
    patterns = []
    for link in range(qm.LINKS):
        product = case.rng.randint(0, 0xFFFF)
        low = case.rng.randint(0, 0xF)
        word = (product, ((product & 0xFF) << 4) | low, (low << 8) | (product >> 8))
        assert qm.data_word(*word) & 0xFFFFF == qm.data_word(*word) >> 20
        patterns.append([word] * qm.LAGS)

    case.batch_start(per_link + 48, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        case.loop_pixels(link, per_link, patterns[link])
        for pixel in range(48):
            case.pixel(link, case.random_pixel())
    case.batch_start(1, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        case.pixel(link, case.random_pixel())
    case.readout(sync=False)
    ring = case.model.readouts[-1][9 << 6:10 << 6]
    assert all(beat == (qm.FP32_NAN << 32 | qm.FP32_NAN) for beat in ring)
    case.end()
    return case


def overflow_setup(case):
    """Power-up, ring map, bin clear and the numbers of the overflow runs."""
    case.power_up(watchdog_us=80)
    codes = [(3 * pixel + 7 * link) % 32 for link in range(qm.LINKS) for pixel in range(16)]
    for link in range(qm.LINKS):
        case.load_map(link, codes[16 * link:16 * link + 16])
    case.bin_clear()

    readout, batch, clear = case.number, (case.number + 1) & 0xFF, (case.number + 2) & 0xFF
    case.number = (case.number + 3) & 0xFF
    pairs = case.random_frame_pairs()
    readouts = len(case.model.readouts) + 1
    return readout, batch, clear, pairs, readouts


def overflow_others(case, readout, batch, clear, pairs, readouts):
    """Links 0, 2 and 3 keep every rule: readout, batch start, one pixel, bin clear."""
    for link in (0, 2, 3):
        case.after(link, 1500 * 1000)
        case.send(link, qm.FRAME_CONFIG, qm.readout_header(readout))
        case.wait_readout_end(link, readouts)
    for link in (0, 2, 3):
        case.idle(link, 1500)
        case.send(link, qm.FRAME_CONFIG, qm.batch_start_header(batch, 1))
        for value in pairs:
            case.send(link, qm.FRAME_CONFIG, value)
        case.idle(link, QUIET_SYNCED["batch"])
        case.pixel(link, case.random_pixel())
        case.send(link, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
        case.idle(link, QUIET_SYNCED["clear"])
    case.wait_readouts()


def overflow_finish(case):
    """Every link works on: a batch, eight pixels a link and a readout."""
    case.batch_start(8, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(8):
            case.pixel(link, case.random_pixel())
    case.readout(sync=False)
    case.end()
    return case


def run_overflow_reset():
    """A drop at a full RX FIFO, then a link reset before the next word is read.

    Link 1 opens a readout alone and goes on at once with a batch start, one
    pixel, a bin clear header and more words, all inside its quiet time. Its
    partition is held, so the parser stops at the last word of the pixel and
    the FIFO fills behind the header. When the readout ends, the pixel's run
    closes and the header waits for the drain, now held by the batch start
    barrier, while link 1 sends a burst into the one freed entry. The first
    word written there is the one that reports the drop. It lies in FIFO
    entry 1 when a link reset clears the FIFO. After the reset link 1 sends
    the bin clear again, which waits in the FIFO output register behind the
    held drain while entry 1 still holds the unread word. Interface Section 4
    sets status_overflow[1] for the drop in any case.
    """
    case = Case("overflow_reset", 71)
    readout, batch, clear, pairs, readouts = overflow_setup(case)

    # The bin clear header must land in FIFO entry 1, which follows from the
    # words written since the power-up clear. Data words ahead of the readout
    # pad that count, and the parser discards them because no batch has
    # started.
    words = sum(1 for entry in case.links[1] if entry >> 60 == LINK_WORD)
    pad = (1 - (words + 1 + 65 + 64)) % 16
    case.sync()
    for _ in range(pad):
        case.send(1, qm.FRAME_DATA, qm.data_word(1, 1, 1))
    case.send(1, qm.FRAME_CONFIG, qm.readout_header(readout))
    case.send(1, qm.FRAME_CONFIG, qm.batch_start_header(batch, 1))
    for value in pairs:
        case.send(1, qm.FRAME_CONFIG, value)
    case.pixel(1, case.random_pixel())
    case.modelled = False
    case.send(1, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
    for lag in range(40):
        case.send(1, qm.FRAME_DATA, qm.data_word(lag, lag, lag))

    # burst after the readout, then the reset
    case.links[1].append(field(LINK_READOUT, 60, 4) | readouts)
    for lag in range(200):
        case.send(1, qm.FRAME_DATA, qm.data_word(lag, 0, 0))
    case.modelled = True
    case.model.loss(1, overflow=True)
    case.link_reset(1, delay_ps=20000)
    case.idle(1, 64)
    case.send(1, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
    case.idle(1, QUIET_SYNCED["clear"])

    # the other links keep every rule
    overflow_others(case, readout, batch, clear, pairs, readouts)
    assert case.model.partitions[1].overflow
    case.check_status()

    # every link works on after the reset
    return overflow_finish(case)


def run_overflow_early():
    """A drop at a full RX FIFO, then a link reset before any word is written.

    Link 1 opens a readout alone and goes on with a batch start, one pixel, a
    bin clear header and 40 data words inside its quiet time, so its held
    partition's FIFO fills and drops words. The link reset then comes while
    the FIFO is still full, so no word reports the drop. Interface Section 4
    reports it at the reset: status_overflow[1] must be set. The other links
    keep every rule, and every link works on after the reset.
    """
    case = Case("overflow_early", 72)
    readout, batch, clear, pairs, readouts = overflow_setup(case)

    case.sync()
    case.send(1, qm.FRAME_CONFIG, qm.readout_header(readout))
    case.send(1, qm.FRAME_CONFIG, qm.batch_start_header(batch, 1))
    for value in pairs:
        case.send(1, qm.FRAME_CONFIG, value)
    case.modelled = False
    case.pixel(1, case.random_pixel())
    case.send(1, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
    for lag in range(40):
        case.send(1, qm.FRAME_DATA, qm.data_word(lag, lag, lag))
    case.modelled = True

    # the reset comes while the partition is still held and the FIFO full
    case.model.loss(1, overflow=True)
    case.link_reset(1, delay_ps=20000)
    case.idle(1, 64)
    case.send(1, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
    case.idle(1, QUIET_SYNCED["clear"])

    overflow_others(case, readout, batch, clear, pairs, readouts)
    assert case.model.partitions[1].overflow
    case.check_status()

    return overflow_finish(case)


def run_overflow_core():
    """A drop reported by a written word, then a core reset.

    Link 1 fills its held partition's FIFO as in overflow_early, and a burst
    after the readout writes the word that reports the drop. A core reset
    then comes before the parser reads the burst. Interface Section 4 does
    not report a drop from before a core reset after it, so every status
    flag must be 0 after the reset, and every link works on.
    """
    case = Case("overflow_core", 73)
    readout, batch, clear, pairs, readouts = overflow_setup(case)

    case.sync()
    case.send(1, qm.FRAME_CONFIG, qm.readout_header(readout))
    case.send(1, qm.FRAME_CONFIG, qm.batch_start_header(batch, 1))
    for value in pairs:
        case.send(1, qm.FRAME_CONFIG, value)
    case.pixel(1, case.random_pixel())
    case.modelled = False
    case.send(1, qm.FRAME_CONFIG, qm.bin_clear_header(clear))
    for lag in range(40):
        case.send(1, qm.FRAME_DATA, qm.data_word(lag, lag, lag))
    case.links[1].append(field(LINK_READOUT, 60, 4) | readouts)
    for lag in range(200):
        case.send(1, qm.FRAME_DATA, qm.data_word(lag, 0, 0))
    case.modelled = True

    for link in (0, 2, 3):
        case.after(link, 1500 * 1000)
        case.send(link, qm.FRAME_CONFIG, qm.readout_header(readout))
        case.wait_readout_end(link, readouts)
    case.wait_readouts()
    case.sync()
    case.core_reset(300, release_ps=400)
    case.sync()
    case.resync()
    assert case.model.status() == 0
    case.check_status()

    case.bin_clear()
    return overflow_finish(case)


def restart(case):
    """A core reset between the parts of one run, which clears every flag."""
    case.sync()
    case.core_reset(300, edges=4, release_ps=400, probe=False)
    case.resync()


def timeout_against_quiet(case):
    """A barrier timeout against the quiet time of the links that kept it.

    Link 3 is in reset across its batch start packet, so the operation
    starts at the timeout without partition 3. Links 0 to 2 keep the
    specified quiet time and then send 300 one-pixel runs at full rate.
    The timeout must have released their partitions by then, or the held
    RX FIFOs overflow. Partition 3 rejoins at the readout, which holds the
    data of links 0 to 2 alone, and counts again in the next batch.
    """
    restart(case)
    pixels = 300
    for link in range(qm.LINKS):
        case.load_map(link, [(7 * pixel + 3 * link) % 32 for pixel in range(pixels)])
    case.bin_clear(quiet="spec")

    # batch start lost on link 3
    pairs = case.random_frame_pairs()
    number = case.number
    case.number = (number + 1) & 0xFF
    case.sync()
    case.reset_across(3, "batch", number, edges=100, pixels=pixels, frame_pairs=pairs)
    for link in range(3):
        case.packet(link, "batch", number, pixels, pairs)
        case.idle(link, QUIET["batch"])
    case.model.expire()
    for link in range(3):
        for pixel in range(pixels):
            case.pixel(link, case.random_pixel())
    case.sync()
    case.resync([3])
    assert case.model.status() == 0x800
    case.check_status()
    case.readout()

    case.batch_start(8, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(8):
            case.pixel(link, case.random_pixel())
    case.readout(sync=False)


def every_marker_lost(case):
    """Every marker of one readout lost, then a leap over it.

    Each link is in reset for 200 RX cycles across its readout packet, so
    no partition delivers a marker of that operation. After the readout
    quiet time the next batch start is two numbers ahead of the last
    completed operation, so each of its markers sets the marker error and
    puts its partition out of step, and that batch is discarded. With no
    partition left in step, the next readout opens its barrier by a leap
    and holds the first batch. The readout after it holds the last batch.
    """
    restart(case)
    first = len(case.model.top.operations)
    maps = [case.random_map(20, list(range(32)), run_max=3) for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    case.bin_clear()
    case.batch_start(20, case.random_frame_pairs())
    case.sync()
    for link in range(qm.LINKS):
        for pixel in range(20):
            case.pixel(link, case.random_pixel())

    # readout lost on every link
    number = case.number
    case.number = (number + 1) & 0xFF
    case.sync()
    hold = 200
    lead = 100
    settle = 64
    for link in range(qm.LINKS):
        case.reset_across(link, "readout", number, edges=hold, lead=lead)
        case.idle(link, hold - lead)
        case.resync([link], settle=settle)
        case.idle(link, QUIET["readout"] - (hold - lead) - settle - 1)
    case.check_status()

    for _ in range(2):
        case.batch_start(20, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            for pixel in range(20):
                case.pixel(link, case.random_pixel())
        case.check_status()
        case.readout(sync=False)
    assert [operation[1] for operation in case.model.top.operations[first:]] == [0, 1, 4, 5, 6]
    assert case.model.top.marker_error


def rejoin_round(case, link, lag, pixels):
    """A partition falls out of step, then rejoins at a batch start.

    The link is in reset across its batch start packet, so the operation
    starts at the timeout without its partition. Every link then sends the
    next batch start, this link lag RX cycles after the others. A marker
    that joins in the cycle in which the batch start starts and ends must
    be released with the others and raise no marker error.
    """
    others = [k for k in range(qm.LINKS) if k != link]
    pairs = case.random_frame_pairs()
    # BARRIER_TIMEOUT RX cycles last twice the timeout, so the operation
    # has started before the other links go on
    timeout_quiet = BARRIER_TIMEOUT
    number = case.number
    case.number = (number + 1) & 0xFF
    case.sync()
    case.reset_across(link, "batch", number, edges=100, pixels=2, frame_pairs=pairs)
    for k in others:
        case.packet(k, "batch", number, 2, pairs)
        case.idle(k, QUIET_SYNCED["batch"] + timeout_quiet)
    case.model.expire()
    for k in others:
        for pixel in range(2):
            case.pixel(k, case.random_pixel())
    case.sync()
    case.resync([link])

    # Links idle at a synchronization point that the core side passes last
    # leave it in the same RX cycle, which sets the lag exactly.
    case.sync()
    case.core_wait(100)
    number = case.number
    case.number = (number + 1) & 0xFF
    case.sync()
    case.idle(link, lag)
    for k in range(qm.LINKS):
        case.packet(k, "batch", number, pixels, pairs)
        case.idle(k, QUIET_SYNCED["batch"])
    for k in range(qm.LINKS):
        for pixel in range(pixels):
            case.pixel(k, case.random_pixel())
    case.check_status()


# (link, lag) of each round. With the RX clocks in phase, a lag of 1 RX
# cycle on links 1 to 3 and of 2 RX cycles on links 0, 1 and 3 brings the
# lagging marker to the top in the cycle in which the batch start runs.
# The other lags of link 2 are kept as neighbours of that cycle.
REJOIN_ROUNDS = ((2, 0), (2, 1), (2, 2), (2, 3), (0, 2), (1, 1), (1, 2), (3, 1), (3, 2))


def run_rejoin_start(rounds=REJOIN_ROUNDS, name="rejoin_start"):
    """Partitions rejoin at a batch start, their markers lagging the others."""
    case = Case(name, 83)
    case.power_up(watchdog_us=300)
    maps = [case.random_map(16, list(range(32)), run_max=3) for _ in range(qm.LINKS)]
    for link in range(qm.LINKS):
        case.load_map(link, maps[link])
    case.bin_clear()
    for link, lag in rounds:
        rejoin_round(case, link, lag, 5)
    assert case.model.status() == sum(1 << (8 + link) for link in set(k for k, _ in rounds))
    case.readout()
    case.end()
    return case


RUNS = {
    "workload": run_workload,
    "results": run_results,
    "edges": run_edges,
    "link_reset": run_link_reset,
    "core_reset": run_core_reset,
    "all_resets": lambda: run_all_resets(303),
    "barrier": run_barrier,
    "ring_limit": run_ring_limit,
    "overflow_reset": run_overflow_reset,
    "overflow_early": run_overflow_early,
    "overflow_core": run_overflow_core,
    "rejoin_start": run_rejoin_start,
}


def main(argv):
    names = argv[1:] or list(RUNS)
    total = 0
    for name in names:
        case = RUNS[name]()
        size = case.write(CASE_DIR)
        total += size
        print("%-14s %3d readouts  status %04x  %8d bytes" % (
            name, len(case.model.readouts), case.model.status(), size))
    print("total %d bytes" % total)


if __name__ == "__main__":
    main(sys.argv)
