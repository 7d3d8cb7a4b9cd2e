#!/usr/bin/env python3
# ============================================================================
# gen_latency.py : stimulus of the marker latency runs
# ============================================================================
"""Command streams of the marker latency runs.

Usage: gen_latency.py DIR

The streams go to DIR/tests/cases/, and DIR/runs.txt lists one run a line:
name, operation, markers to be measured and plusargs. Every run loads the
maps, clears the bins, starts a batch and then sends the measured operation
as operation 2. Its packet carries stamp 3 on its last word on every link.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases as gc  # noqa: E402
import qrr_model as qm  # noqa: E402

KINDS = ("batch", "clear", "readout")
PIXELS = 32
MAP_LENGTH = PIXELS + 16
RINGS = (0, 8, 16, 24)
DATA_SEED = 5

# Under +rx_locked, link 1 leaves a synchronization point one RX cycle ahead
# of the others. It idles one cycle longer, so skew 0 puts the last words of
# all four packets on one capture edge.
LOCKED_LEAD = (0, 1, 0, 0)

# idle links one after the other, 1 us apart
IDLE_SKEW_PS = (0, 1000000, 2000000, 3000000)


# ---------------------------------------------------------------------------
# Scenarios
# ---------------------------------------------------------------------------

def scenario(name, kind, mode="end", gap=0, skews=(0, 0, 0, 0), maps=None,
             idle_skew_ps=None, locked=True, seed=None):
    """One run. Link n idles skews[n] core cycles before its first pixel.

    Odd skews shift the link's RX clock by one core cycle, so the RX idle
    count is skews[n] // 2 with +rx_offsetN=1.
    """
    if maps is None:
        maps = [[RINGS[pixel % len(RINGS)] for pixel in range(MAP_LENGTH)]] * qm.LINKS
    plusargs = []
    if locked:
        plusargs.append("+rx_locked")
        plusargs += ["+rx_offset%d=%d" % (link, skews[link] % 2) for link in range(qm.LINKS)]
        idles = [LOCKED_LEAD[link] + skews[link] // 2 for link in range(qm.LINKS)]
    else:
        plusargs.append("+seed=%d" % seed)
        idles = [0] * qm.LINKS
    return dict(name=name, kind=kind, mode=mode, gap=gap, idles=idles, maps=maps,
                idle_skew_ps=idle_skew_ps, plusargs=plusargs)


def step_scenario(kind, mode, skew, gap=0, rotated=False):
    """Link n starts n * skew core cycles after link 0, all maps alike or
    each map rotated by one ring per link."""
    maps = None
    if rotated:
        maps = [[RINGS[(pixel + link) % len(RINGS)] for pixel in range(MAP_LENGTH)]
                for link in range(qm.LINKS)]
    name = "step%d_gap%d_%s_%s_%s" % (skew, gap, kind, mode, "rotated" if rotated else "same")
    return scenario(name, kind, mode, gap, [link * skew for link in range(qm.LINKS)], maps)


def free_scenario(kind, mode, seed):
    """RX clocks at their own rates and random phases."""
    return scenario("free%d_%s_%s" % (seed, kind, mode), kind, mode, locked=False, seed=seed)


def ring_sequence(rng, residue_only):
    """Rings of consecutive pixels, never the same twice in a row."""
    rings = []
    while len(rings) < MAP_LENGTH:
        ring = 8 * rng.randrange(4) if residue_only else rng.randrange(32)
        if not rings or ring != rings[-1]:
            rings.append(ring)
    return rings


def random_scenario(index):
    """Random maps of one of five styles, random skews and a random gap."""
    rng = random.Random(1000 + index)
    kind = rng.choice(["clear", "readout"]) if index % 5 else "batch"
    mode = rng.choice(["end", "cut"])
    # A depth is drawn and not used, so that each index keeps its maps. Every
    # run is made at each depth.
    rng.choice([4, 8, 16])
    style = rng.choice(["res0", "res_any", "same_res0", "same_any", "offset"])
    maps = []
    base = None
    for link in range(qm.LINKS):
        rings = []
        for _ in range(MAP_LENGTH):
            while True:
                if style in ("res0", "same_res0"):
                    ring = 8 * rng.randrange(4)
                elif style == "offset":
                    ring = (8 * rng.randrange(4) + link) % 32
                else:
                    ring = rng.randrange(32)
                if not rings or ring != rings[-1]:
                    break
            rings.append(ring)
        if style.startswith("same"):
            if base is None:
                base = rings
            rings = list(base)
        if style == "offset" and base is not None:
            rings = [(ring + link) % 32 for ring in base]
        elif style == "offset":
            base = rings
        maps.append(rings)
    skews = [rng.randrange(0, 24) for _ in range(qm.LINKS)]
    gap = rng.choice([0, 0, 0, 1, 2, 3, 5, 8])
    name = "random%04d_%s_%s" % (index, kind, mode)
    return scenario(name, kind, mode, gap, skews, maps)


def offset_scenario(index):
    """One ring sequence on every link, moved by a ring offset per link,
    against random skews. Odd indices clear, even ones read out."""
    rng = random.Random(5000 + index)
    kind = "clear" if index % 2 else "readout"
    mode = rng.choice(["end", "cut"])
    base = ring_sequence(rng, rng.random() < 0.5)
    offsets = [0] + [rng.randrange(8) for _ in range(qm.LINKS - 1)]
    maps = [[(ring + offsets[link]) % 32 for ring in base] for link in range(qm.LINKS)]
    skews = [rng.randrange(0, 32) for _ in range(qm.LINKS)]
    name = "offset%04d_%s_%s" % (index, kind, mode)
    return scenario(name, kind, mode, 0, skews, maps)


def idle_scenarios(kind):
    """An idle partition: packets of all links within one RX cycle, 1 us
    apart, and 1 us apart on free-running RX clocks."""
    return [scenario("idle_together_%s" % kind, kind, "idle", idle_skew_ps=(0, 0, 0, 0)),
            scenario("idle_apart_%s" % kind, kind, "idle", idle_skew_ps=IDLE_SKEW_PS),
            scenario("idle_free_%s" % kind, kind, "idle", idle_skew_ps=IDLE_SKEW_PS,
                     locked=False, seed=8)]


def scenarios():
    runs = []

    # highest latencies found: batch start with all links in step, and the
    # bin clears and readouts of ring offsets against skews
    for mode in ("end", "cut"):
        runs.append(step_scenario("batch", mode, 0))
    runs += [offset_scenario(index) for index in (171, 212, 400, 443)]
    runs += [random_scenario(index) for index in (46, 107)]

    # lowest latencies, an idle partition
    for kind in KINDS:
        runs += idle_scenarios(kind)

    # links in step and skewed
    for kind in KINDS:
        for mode in ("end", "cut"):
            for skew in (1, 3, 8, 24, 128):
                runs.append(step_scenario(kind, mode, skew))
            runs.append(step_scenario(kind, mode, 0, rotated=True))
            runs.append(step_scenario(kind, mode, 3, gap=16))
            runs.append(free_scenario(kind, mode, 7))
    for kind in ("clear", "readout"):
        runs.append(step_scenario(kind, "end", 0))

    # random maps and ring offsets
    runs += [random_scenario(index) for index in range(1, 150, 12)]
    runs += [offset_scenario(index) for index in range(1, 450, 29)]
    return runs


# ---------------------------------------------------------------------------
# Streams
# ---------------------------------------------------------------------------

def build(spec):
    """Bin clear (operation 0), batch start (1) with one-pixel runs at full
    rate, then the measured operation (2) right after the last pixel or
    gap RX cycles later.

    Mode end ends the batch with its last pixel. In mode cut the batch is
    8 pixels longer, so the measured packet cuts it and closes the open run.
    Mode idle sends no pixels, and the links send the measured packet
    idle_skew_ps after a synchronization point.
    """
    case = gc.Case(spec["name"], DATA_SEED)
    case.power_up(watchdog_us=400)
    for link in range(qm.LINKS):
        case.load_map(link, spec["maps"][link])
    case.bin_clear()

    # batch
    if spec["mode"] == "idle":
        case.batch_start(4, case.random_frame_pairs())
        case.sync()
    else:
        count = PIXELS if spec["mode"] == "end" else PIXELS + 8
        case.batch_start(count, case.random_frame_pairs())
        case.sync()
        for link in range(qm.LINKS):
            case.idle(link, spec["idles"][link])
            for _ in range(PIXELS):
                case.pixel(link, case.random_pixel())
            case.idle(link, spec["gap"])

    # measured operation
    number = case.number
    stamp = number + 1
    case.number = (number + 1) & 0xFF
    pairs = case.random_frame_pairs()
    readouts = len(case.model.readouts) + 1
    for link in range(qm.LINKS):
        if spec["idle_skew_ps"] is not None:
            case.after(link, spec["idle_skew_ps"][link])
        if spec["kind"] == "batch":
            case.send(link, qm.FRAME_CONFIG, qm.batch_start_header(number, 16))
            for lag, value in enumerate(pairs):
                case.send(link, qm.FRAME_CONFIG, value, stamp if lag == qm.LAGS - 1 else 0)
        elif spec["kind"] == "clear":
            case.send(link, qm.FRAME_CONFIG, qm.bin_clear_header(number), stamp)
        else:
            case.send(link, qm.FRAME_CONFIG, qm.readout_header(number), stamp)
        if spec["kind"] == "readout":
            case.wait_readout_end(link, readouts)
        else:
            case.idle(link, gc.QUIET_SYNCED[spec["kind"]])

    case.end()
    return case


def main(argv):
    if len(argv) != 2:
        sys.exit("usage: gen_latency.py DIR")
    directory = argv[1]
    cases = os.path.join(directory, "tests", "cases")
    runs = scenarios()
    names = [spec["name"] for spec in runs]
    assert len(set(names)) == len(names), "run names repeat"
    with open(os.path.join(directory, "runs.txt"), "w") as listing:
        for spec in runs:
            build(spec).write(cases)
            listing.write("%s %s %d %s\n" % (spec["name"], spec["kind"], qm.LINKS,
                                             " ".join(spec["plusargs"])))
    print("%d runs in %s" % (len(runs), directory))


if __name__ == "__main__":
    main(sys.argv)
