#!/usr/bin/env python3
# ============================================================================
# cycle_model.py : cycle-accurate flow control of the top
# ============================================================================
"""Cycle model of the key path: projection, sequencer, tiles, crossbar, ports.

Timing, per clock edge (every register is loaded from the state of the
cycle before the edge):

  projection   gin_ready is 1 while the input register is empty. Four
               stages of 10 cycles each, elastic: a stage passes its
               Gaussian on at the edge where the next stage empties, the last
               stage into the two-entry sequencer queue. The input register
               is not frozen by the stall; everything after it is.
  sequencer    At an unstalled edge it loads the next window into the
               broadcast register, taking the next Gaussian from its queue
               at that same edge when the current one is finished, so windows
               of consecutive Gaussians follow without a gap.
  tiles        A window loaded into the broadcast register at edge e pushes
               its keys into the tile queues at edge e + latency (9: capture
               register plus eight stages). Frozen while the stall is 1.
               hit <= push at this edge; queue_full <= free after this
               edge's push and pop < 3.
  mask FIFO    Pushed with the 16 hit registers when any is 1. full <= free
               entries after this edge's push and pops < 4.
  stall        stall <= OR(queue_full) | mask full.
  grant        From the mask FIFO and the port credits of the cycle:
               candidates are the four oldest windows with pending bits; a
               bit is eligible when no older candidate has that tile pending;
               the first eligible bits in window then tile order go to the
               ports with credit (credit = 3 - buffer count - grants in the
               grant register for that port), n-th bit to n-th such port.
               Granted bits are cleared at the edge; empty entries leave the
               FIFO at the head.
  key path     The grant register pops each granted tile queue at the next
               edge and writes the head key into the port buffer.
  ports        Three entries per bank, popped at an edge when key_valid and
               key_ready.

The model checks every key for identity, loss, duplication and overflow.
A stream within the 10-window, 40-key bound passes only if it never stalls.
Without a stall the depths change nothing, so one run with unbounded
queues gives the smallest depths that run a stream without a stall: the
tile queue must exceed its worst occupancy by 3 and the mask FIFO by 4.
"""

import argparse
import json
import math
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from pcu_model import Config, Gaussian, project, window_hits

SEARCH_FILE = Path(__file__).resolve().parent / "search_streams.json"

# Chosen depths. The worst occupancies without a stall are 7 keys and 6
# mask entries, so both run every stream from a depth of 10.
TILE_QUEUE_DEPTH = 12
MASK_FIFO_DEPTH = 12
TILE_LATENCY = 9
TARGET_INTERVAL = 10.0
STAGE_CYCLES = 10
STAGES = 4
SEQUENCER_QUEUE = 2
PORTS = 4
PORT_BUFFER = 3
QUEUE_SKID = 3
MASK_SKID = 4
UNBOUNDED = 1000
MIX_SEEDS = 6
MIX_LENGTH = 3000


class FlowError(Exception):
    pass


def always_ready(cycle, port):
    return True


class CycleModel:
    """One run of a stream of Gaussians, each a list of 16-bit window hit masks."""

    def __init__(self, stream, queue_depth=TILE_QUEUE_DEPTH, mask_depth=MASK_FIFO_DEPTH, latency=TILE_LATENCY,
                 ready=always_ready,
                 skip_empty=True, candidates=4):
        self.stream = stream
        self.queue_depth = queue_depth
        self.mask_depth = mask_depth
        self.latency = latency
        self.ready = ready
        self.skip_empty = skip_empty
        self.candidates = candidates

        # Projection and sequencer
        self.next_gaussian = 0
        self.input_register = None
        self.stages = [None] * STAGES
        self.sequencer_queue = deque()
        self.current = None
        self.accepts = []
        self.gin_ready = True

        # Tiles
        self.pipeline = [None] * latency
        self.queues = [deque() for _ in range(16)]
        self.queue_full = [False] * 16
        self.hit = [None] * 16
        self.stall = False

        # Crossbar and ports
        self.mask_fifo = deque()
        self.mask_full = False
        self.grant = []
        self.buffers = [deque() for _ in range(PORTS)]

        # Accounting
        self.expected = {}
        for gaussian, windows in enumerate(stream):
            for window, mask in enumerate(windows):
                for tile in range(16):
                    if (mask >> tile) & 1:
                        self.expected[(gaussian, window, tile)] = 0
        self.delivered = 0
        self.cycle = 0
        self.stall_cycles = 0
        self.max_queue = 0
        self.max_mask = 0
        self.grant_histogram = [0] * (PORTS + 1)
        self.max_buffer = 0

    # ------------------------------------------------------------------------
    def done(self):
        return (self.next_gaussian == len(self.stream) and self.input_register is None
                and all(stage is None for stage in self.stages) and not self.sequencer_queue
                and self.current is None and all(item is None for item in self.pipeline)
                and not any(self.queues) and not self.mask_fifo and not self.grant
                and not any(self.buffers) and not any(self.hit))

    def step(self):
        cycle = self.cycle
        stall = self.stall
        if stall:
            self.stall_cycles += 1

        # Credits of this cycle
        credit = [PORT_BUFFER - len(self.buffers[port]) - sum(1 for entry in self.grant if entry[1] == port)
                  for port in range(PORTS)]

        # Port buffers: pop, then write the keys of the grant register
        for port in range(PORTS):
            if self.buffers[port] and self.ready(cycle, port):
                key = self.buffers[port].popleft()
                if self.expected.get(key) != 1:
                    raise FlowError(f"cycle {cycle}: key {key} delivered twice or unknown")
                self.expected[key] = 2
                self.delivered += 1
        for tile, port, window_id in self.grant:
            if not self.queues[tile]:
                raise FlowError(f"cycle {cycle}: pop of empty tile queue {tile}")
            key = self.queues[tile].popleft()
            if key[:2] != window_id:
                raise FlowError(f"cycle {cycle}: tile {tile} head {key} is not from window {window_id}")
            self.buffers[port].append(key)
            self.max_buffer = max(self.max_buffer, len(self.buffers[port]))
            if len(self.buffers[port]) > PORT_BUFFER:
                raise FlowError(f"cycle {cycle}: port buffer {port} overflow")

        # Grant from this cycle's mask FIFO and credits
        new_grant = self.compute_grant(credit)
        self.grant_histogram[len(new_grant)] += 1
        while self.mask_fifo and self.mask_fifo[0][1] == 0:
            self.mask_fifo.popleft()

        # Mask FIFO push from the hit registers
        flags = [window for window in self.hit if window is not None]
        if flags:
            window_id = flags[0]
            bits = sum(1 << tile for tile in range(16) if self.hit[tile] is not None)
            if len(self.mask_fifo) >= self.mask_depth:
                raise FlowError(f"cycle {cycle}: mask FIFO overflow")
            self.mask_fifo.append([window_id, bits])
        self.max_mask = max(self.max_mask, len(self.mask_fifo))
        next_mask_full = self.mask_depth - len(self.mask_fifo) < MASK_SKID

        # Tile pipelines and queue pushes
        next_hit = [None] * 16
        if not stall:
            leaving = self.pipeline[-1]
            if leaving is not None:
                gaussian, window, mask = leaving
                for tile in range(16):
                    if (mask >> tile) & 1:
                        if len(self.queues[tile]) >= self.queue_depth:
                            raise FlowError(f"cycle {cycle}: tile queue {tile} overflow")
                        key = (gaussian, window, tile)
                        self.queues[tile].append(key)
                        self.expected[key] = 1
                        next_hit[tile] = (gaussian, window)
            self.pipeline = [self.sequence()] + self.pipeline[:-1]
            self.advance_projection()
        next_queue_full = [self.queue_depth - len(queue) < QUEUE_SKID for queue in self.queues]
        self.max_queue = max(self.max_queue, max(len(queue) for queue in self.queues))

        # Input register is not frozen by the stall
        if self.input_register is None and self.gin_ready and self.next_gaussian < len(self.stream):
            self.input_register = self.next_gaussian
            self.accepts.append(cycle)
            self.next_gaussian += 1

        # Registers
        self.stall = any(self.queue_full) or self.mask_full
        self.queue_full = next_queue_full
        self.mask_full = next_mask_full
        self.hit = next_hit
        self.grant = new_grant
        self.gin_ready = self.input_register is None
        self.cycle += 1

    # ------------------------------------------------------------------------
    def compute_grant(self, credit):
        """Grant of this cycle; clears the granted bits."""
        ports = [port for port in range(PORTS) if credit[port] > 0]
        if not ports:
            return []
        if self.skip_empty:
            windows = [entry for entry in self.mask_fifo if entry[1]][:self.candidates]
        else:
            windows = list(self.mask_fifo)[:self.candidates]
        grant = []
        seen = 0
        for entry in windows:
            eligible = entry[1] & ~seen
            seen |= entry[1]
            for tile in range(16):
                if len(grant) == len(ports):
                    break
                if (eligible >> tile) & 1:
                    grant.append((tile, ports[len(grant)], tuple(entry[0])))
                    entry[1] &= ~(1 << tile)
        return grant

    def sequence(self):
        """Next window for the broadcast register, or None."""
        if self.current is None and self.sequencer_queue:
            gaussian = self.sequencer_queue.popleft()
            self.current = [gaussian, 0]
        if self.current is None:
            return None
        gaussian, position = self.current
        window = (gaussian, position, self.stream[gaussian][position])
        if position + 1 == len(self.stream[gaussian]):
            self.current = None
        else:
            self.current[1] = position + 1
        return window

    def advance_projection(self):
        """Elastic four-stage projection; runs only on unstalled edges."""
        last = self.stages[-1]
        if last is not None and last[1] <= 1 and len(self.sequencer_queue) < SEQUENCER_QUEUE:
            if self.stream[last[0]]:
                self.sequencer_queue.append(last[0])
            self.stages[-1] = None
        for stage in range(STAGES - 2, -1, -1):
            item = self.stages[stage]
            if item is not None and item[1] <= 1 and self.stages[stage + 1] is None:
                self.stages[stage + 1] = [item[0], STAGE_CYCLES + 1]
                self.stages[stage] = None
        if self.input_register is not None and self.stages[0] is None:
            self.stages[0] = [self.input_register, STAGE_CYCLES + 1]
            self.input_register = None
        for item in self.stages:
            if item is not None and item[1] > 1:
                item[1] -= 1

    # ------------------------------------------------------------------------
    def run(self, limit=None):
        limit = limit or 200 * (len(self.stream) + 10) + 10000
        while not self.done():
            self.step()
            if self.cycle > limit:
                raise FlowError(f"no progress after {limit} cycles")
        lost = [key for key, state in self.expected.items() if state != 2]
        if lost:
            raise FlowError(f"{len(lost)} keys lost, first {lost[0]}")
        return self

    def interval(self):
        if len(self.accepts) < 2:
            return 0.0
        return (self.accepts[-1] - self.accepts[0]) / (len(self.accepts) - 1)


# ============================================================================
# Streams
# ============================================================================

def hit_masks(gaussian, config, tile_rows):
    """Window hit masks of one Gaussian from the reference model ([] if culled)."""
    result = project(gaussian, config)
    if result.reason != "kept":
        return []
    return [sum(1 << tile for tile in hits) for _, hits in window_hits(result.proj, tile_rows)]


def key_count(profile):
    return sum(bin(mask).count("1") for mask in profile)


def bound_pool(tile_rows, size, seed, low_keys=36):
    """Random ellipses within 10 windows and 40 keys, each with at least low_keys keys."""
    case = gen_cases.Case("pool", gen_cases.default_config(), 0)
    values = case.config_values()
    rng = random.Random(seed)
    pool = []
    while len(pool) < size:
        major = rng.uniform(6.0, 40.0)
        minor = rng.uniform(0.3, major)
        xx, xy, yy = gen_cases.ellipse_covariance(major, minor, rng.uniform(0.0, 180.0))
        gaussian = gen_cases.screen_gaussian(values, rng.uniform(50, 1870), rng.uniform(50, 1030), xx, xy, yy)
        profile = hit_masks(gaussian, case.config, tile_rows)
        if profile and len(profile) <= 10 and low_keys <= key_count(profile) <= 40:
            pool.append(profile)
    return pool


# Unit camera: with z = 1 and no z terms the mean lies at (x, y) px and the
# 2D covariance is the xy block. Gaussians below are the FP32 words of x, y,
# sxx, sxy and syy, then the opacity.
UNIT_CAMERA = Config(fx=0x3F800000, fy=0x3F800000, cx=0, cy=0, near=0x3F000000)
ONE = 0x3F800000


def unit_gaussian(entry):
    x, y, xx, xy, yy, opacity = entry
    return Gaussian(x, y, ONE, xx, xy, 0, yy, 0, 0, opacity, 0)


def unit_entry(u, v, xx, xy, yy, opacity=255):
    gaussian = gen_cases.screen_gaussian([1.0, 1.0, 0.0, 0.0], u, v, xx, xy, yy)
    return (gaussian.x, gaussian.y, gaussian.sxx, gaussian.sxy, gaussian.syy, opacity)


def within_bound(profile):
    return 0 < len(profile) <= 10 and key_count(profile) <= 40


def needle_pool(tile_rows, size, seed):
    """Needles one screen tile wide or high, of 5 to 10 windows within 40 keys."""
    rng = random.Random(seed)
    pool = []
    while len(pool) < size:
        vertical = rng.random() < 0.5
        length = rng.uniform(64.0, 16.0 * (10 * tile_rows if vertical else 40))
        xx, xy, yy = gen_cases.ellipse_covariance(length / 2 / gen_cases.LOG_255, rng.uniform(0.2, 1.2),
                                                  90.0 if vertical else 0.0)
        u = 16 * rng.randrange(2, 118) + 8 + rng.uniform(-3.0, 3.0)
        v = 16 * rng.randrange(2, 66) + 8 + rng.uniform(-3.0, 3.0)
        entry = unit_entry(u, v, xx, xy, yy)
        result = project(unit_gaussian(entry), UNIT_CAMERA)
        if result.reason != "kept" or (result.proj.tx0 != result.proj.tx1 and result.proj.ty0 != result.proj.ty1):
            continue
        profile = [sum(1 << tile for tile in hits) for _, hits in window_hits(result.proj, tile_rows)]
        if within_bound(profile) and len(profile) >= 5:
            pool.append((entry, profile))
    return pool


def ellipse_pool(tile_rows, size, seed, low_keys=30):
    """Rotated ellipses of 9 or 10 windows and low_keys to 40 keys, thin ones included."""
    rng = random.Random(seed)
    pool = []
    while len(pool) < size:
        major = rng.uniform(8.0, 70.0)
        minor = major * math.exp(rng.uniform(math.log(0.01), 0.0))
        xx, xy, yy = gen_cases.ellipse_covariance(major, minor, rng.uniform(0.0, 180.0))
        entry = unit_entry(rng.uniform(50, 1870), rng.uniform(50, 1030), xx, xy, yy,
                           rng.choice((255, 200, 100, 70, 40)))
        profile = hit_masks(unit_gaussian(entry), UNIT_CAMERA, tile_rows)
        if within_bound(profile) and len(profile) >= 9 and key_count(profile) >= low_keys:
            pool.append((entry, profile))
    return pool


def mixed_stream(needles, ellipses, length, seed, needle_share=0.3):
    rng = random.Random(seed)
    return [rng.choice(needles if rng.random() < needle_share else ellipses)[1] for _ in range(length)]


# A Gaussian of 10 windows leaves keys in the tiles that a needle one tile
# wide or high, sent right behind it, hits in every window
BACKLOG_GAUSSIANS = {
    3: [
        (0x44EA4AB7, 0x4428E1F3, 0x443572E5, 0xC468A175, 0x449EDB0D, 70),
        (0x44EB2BD2, 0x44160000, 0x3EB44A58, 0x00000000, 0x45160965, 255),
        (0x4309A325, 0x43A00000, 0x3E4A5533, 0x00000000, 0x44E0F593, 255),
        (0x44D961A1, 0x4473AF06, 0x44C85E6B, 0x43B50D64, 0x42A5C7F2, 255),
        (0x44B2FB0C, 0x44340000, 0x3ED7ED63, 0x00000000, 0x454F5B3D, 255),
        (0x43C80000, 0x443DC711, 0x461013CF, 0x00000000, 0x3E94259E, 255),
        (0x44600B57, 0x4429486E, 0x43413A5E, 0x4222FC95, 0x4270E977, 39),
        (0x44AE0000, 0x4329FA71, 0x45E9222C, 0x00000000, 0x3EBC8916, 255),
        (0x44F34E09, 0x4471EDFC, 0x44A074EC, 0x416F420E, 0x41E18EF9, 244),
        (0x448CB2F0, 0x43C824AD, 0x433350BD, 0x43A6B500, 0x441CD385, 255),
        (0x44E8E0DB, 0x43680000, 0x3EE5C4DC, 0x00000000, 0x44928B31, 255),
        (0x4401CEFF, 0x43CD8569, 0x434EDADE, 0xC3F1C583, 0x448EC673, 255),
        (0x44B6083E, 0x44403631, 0x4196D220, 0xC36F9ED7, 0x45499A5D, 255),
    ],
    4: [
        (0x43D62C96, 0x4487F089, 0x44C50E08, 0xC4AE1A10, 0x44A29EEB, 255),
        (0x44E60E80, 0x43B65F63, 0x438130D6, 0x44264908, 0x44DBB5A6, 167),
        (0x44340000, 0x44120699, 0x45DE9ED6, 0x00000000, 0x3EBFF826, 255),
        (0x44A40000, 0x44598903, 0x45E574E5, 0x00000000, 0x3EFDADEE, 255),
        (0x44071138, 0x4459E052, 0x42B06C32, 0xC2ED95FE, 0x43899443, 60),
        (0x4327AE2D, 0x444C3F43, 0x42A8BFD6, 0xC13DEFCA, 0x42363E9C, 242),
        (0x44B8EE87, 0x442254D1, 0x43824EC4, 0x442B93EF, 0x44E3506F, 255),
        (0x41CF14F1, 0x43D80000, 0x3EA05CB4, 0x00000000, 0x460DB47C, 255),
        (0x444C0000, 0x441677C6, 0x460E7175, 0x00000000, 0x3E2E2A36, 255),
        (0x44740000, 0x42B222D1, 0x460A3B00, 0x00000000, 0x3E486064, 255),
        (0x445C0000, 0x4435AE61, 0x45E87E0B, 0x00000000, 0x3E621FE1, 255),
        (0x44C7157C, 0x4464FA6F, 0x427EE03C, 0x40C2699B, 0x44020D6B, 255),
        (0x440C0000, 0x43C4D9E2, 0x460CCAEE, 0x00000000, 0x3EEAC211, 255),
        (0x4429ED4E, 0x43D00000, 0x3E1768E0, 0x00000000, 0x450776CE, 255),
    ],
}


def unit_stream(entries, tile_rows):
    return [hit_masks(unit_gaussian(entry), UNIT_CAMERA, tile_rows) for entry in entries]


def search_streams(tile_rows):
    """Streams written by --search."""
    if not SEARCH_FILE.exists():
        raise SystemExit(f"{SEARCH_FILE.name} is missing, run --search first")
    found = json.loads(SEARCH_FILE.read_text())["streams"][str(tile_rows)]
    return {name: unit_stream([[int(word, 16) for word in entry] for entry in entries], tile_rows)
            for name, entries in found.items()}


def named_streams(tile_rows, length, pool):
    """Adversarial streams of the review and the random sweep."""
    case = gen_cases.Case("streams", gen_cases.default_config(), 0)
    config = case.config
    dr2 = hit_masks(gen_cases.dr2_gaussian(case), config, tile_rows)
    skew = hit_masks(gen_cases.skew_gaussian(case), config, tile_rows)
    column = sum(1 << (4 * row) for row in range(tile_rows))
    streams = {
        "dr2 mean (1552, 760)": [dr2] * length,
        "87 x 20 px at 58 deg": [skew] * length,
        "both alternating": [dr2, skew] * (length // 2),
        "one hit per window": [[1] * 10] * length,
        "one hit, tile rotating": [[1 << (window % 16) for window in range(10)]] * length,
        "horizontal bar": [[0xF] * 10] * length,
        "vertical bar": [[column] * 10] * length,
    }
    for seed in range(4):
        rng = random.Random(seed)
        streams[f"bound sweep {seed}"] = [rng.choice(pool) for _ in range(length)]
    rng = random.Random(99)
    everything = [profile for stream in streams.values() for profile in stream]
    streams["all mixed"] = [rng.choice(everything) for _ in range(length)]
    workload = gen_cases.build_workload()
    streams["workload vectors"] = [hit_masks(gaussian, workload.config, tile_rows) for gaussian, _ in workload.entries]
    return streams


def backlog_streams(tile_rows, length):
    """Needles behind a backlog: the two found streams, the search's and random mixes."""
    streams = {"needle behind a backlog": unit_stream(BACKLOG_GAUSSIANS[tile_rows], tile_rows)}
    streams.update(search_streams(tile_rows))
    for name, stream in streams.items():
        if not all(within_bound(profile) for profile in stream):
            raise SystemExit(f"{name}: a Gaussian exceeds 10 windows or 40 keys")
    needles = needle_pool(tile_rows, 300, 20 + tile_rows)
    ellipses = ellipse_pool(tile_rows, 300, 30 + tile_rows)
    for seed in range(MIX_SEEDS):
        streams[f"needle mix {seed}"] = mixed_stream(needles, ellipses, length, seed)
    return streams


# ============================================================================
# Search
# ============================================================================

def occupancy_score(stream):
    """Worst tile queue occupancy with unbounded queues, then the summed squares of the backlog."""
    model = CycleModel(stream, queue_depth=UNBOUNDED, mask_depth=UNBOUNDED)
    backlog = 0
    while not model.done():
        model.step()
        backlog += sum(max(len(queue) - 3, 0) ** 2 for queue in model.queues)
    return model.max_queue, backlog


def search(tile_rows, iterations, seed):
    """Hill climb from the backlog stream towards the deepest tile queue."""
    needles = needle_pool(tile_rows, 300, 20 + tile_rows)
    ellipses = ellipse_pool(tile_rows, 600, 40 + tile_rows, low_keys=20)
    rng = random.Random(seed)

    def pick():
        return rng.choice(needles if rng.random() < 0.35 else ellipses)

    stream = list(zip(BACKLOG_GAUSSIANS[tile_rows], unit_stream(BACKLOG_GAUSSIANS[tile_rows], tile_rows)))
    stream += [pick() for _ in range(4)]
    best = occupancy_score([profile for _, profile in stream])
    for step in range(iterations):
        trial = list(stream)
        for _ in range(rng.randint(1, 2)):
            trial[rng.randrange(len(trial))] = pick()
        score = occupancy_score([profile for _, profile in trial])
        if score >= best:
            if score[0] > best[0]:
                print(f"TILE_ROWS = {tile_rows}, seed {seed}, step {step}: occupancy {score[0]}", flush=True)
            best, stream = score, trial
    return best, stream


def write_search(tile_rows_list, iterations, seeds):
    result = {"generator": f"model/cycle_model.py --search {iterations}", "streams": {}}
    for tile_rows in tile_rows_list:
        found = {}
        for seed in seeds:
            (occupancy, _), stream = search(tile_rows, iterations, seed)
            found[f"search {seed}"] = [[f"0x{word:08X}" for word in entry[:5]] + [f"0x{entry[5]:02X}"]
                                       for entry, _ in stream]
            print(f"TILE_ROWS = {tile_rows}, seed {seed}: worst occupancy {occupancy}")
        result["streams"][str(tile_rows)] = found
    write_search_file(result)


def write_search_file(result):
    """One Gaussian per line, as in BACKLOG_GAUSSIANS."""
    lines = ["{", f' "generator": {json.dumps(result["generator"])},', ' "streams": {']
    rows = list(result["streams"].items())
    for row_index, (tile_rows, found) in enumerate(rows):
        lines.append(f'  "{tile_rows}": {{')
        for stream_index, (name, entries) in enumerate(found.items()):
            lines.append(f'   "{name}": [')
            lines += [f"    {json.dumps(entry)}" + ("," if index + 1 < len(entries) else "")
                      for index, entry in enumerate(entries)]
            lines.append("   ]" + ("," if stream_index + 1 < len(found) else ""))
        lines.append("  }" + ("," if row_index + 1 < len(rows) else ""))
    lines += [" }", "}"]
    SEARCH_FILE.write_text("\n".join(lines) + "\n")


# ============================================================================
# Reports
# ============================================================================

def describe(stream):
    kept = [profile for profile in stream if profile]
    keys = sum(key_count(profile) for profile in kept) / max(len(kept), 1)
    return keys, max((len(profile) for profile in kept), default=0), max((key_count(p) for p in kept), default=0)


def run_rate_table(tile_rows, streams, **options):
    print(f"\nTILE_ROWS = {tile_rows}: tile queue {options.get('queue_depth', TILE_QUEUE_DEPTH)}, "
          f"mask FIFO {options.get('mask_depth', MASK_FIFO_DEPTH)}, tile latency {options.get('latency', TILE_LATENCY)}")
    header = (f"{'stream':<24} {'keys/G':>6} {'win':>4} {'max':>4} {'interval':>9} {'stalls':>7} "
              f"{'queue':>6} {'mask':>5} {'4-grant':>8}  result")
    print(header)
    print("-" * len(header))
    failures = 0
    for name, stream in streams.items():
        keys, windows, most = describe(stream)
        try:
            model = CycleModel(stream, **options).run()
            interval = model.interval()
            full = model.grant_histogram[PORTS] / max(model.cycle, 1)
            passed = interval <= TARGET_INTERVAL and model.stall_cycles == 0
            result = "pass" if passed else "MISS"
            print(f"{name:<24} {keys:>6.1f} {windows:>4} {most:>4} {interval:>9.3f} {model.stall_cycles:>7} "
                  f"{model.max_queue:>6} {model.max_mask:>5} {full:>8.2f}  {result}")
        except FlowError as error:
            passed = False
            print(f"{name:<24} {keys:>6.1f} {windows:>4} {most:>4}  ERROR {error}")
        failures += not passed
    return failures


def run_depth_table(tile_rows, streams):
    """Worst occupancies with unbounded queues, and the smallest depths without a stall."""
    print(f"\nTILE_ROWS = {tile_rows}: worst occupancy with unbounded queues, smallest depths without a stall")
    header = f"{'stream':<24} {'queue':>6} {'mask':>5} {'tile queue':>11} {'mask FIFO':>10}"
    print(header)
    print("-" * len(header))
    worst_queue, worst_mask = 0, 0
    for name, stream in streams.items():
        model = CycleModel(stream, queue_depth=UNBOUNDED, mask_depth=UNBOUNDED).run()
        worst_queue = max(worst_queue, model.max_queue)
        worst_mask = max(worst_mask, model.max_mask)
        print(f"{name:<24} {model.max_queue:>6} {model.max_mask:>5} {model.max_queue + QUEUE_SKID:>11} "
              f"{model.max_mask + MASK_SKID:>10}")
    print("-" * len(header))
    print(f"{'worst':<24} {worst_queue:>6} {worst_mask:>5} {worst_queue + QUEUE_SKID:>11} {worst_mask + MASK_SKID:>10}")


def run_latency_sweep(tile_rows, streams):
    print(f"\nTILE_ROWS = {tile_rows}: worst interval by tile latency, candidates rule")
    header = f"{'latency':>8} {'candidates':>24} {'worst':>8} {'max mask':>9}"
    print(header)
    print("-" * len(header))
    failures = 0
    for latency, skip_empty in ((5, True), (9, True), (13, True), (9, False)):
        worst, max_mask = 0.0, 0
        for stream in streams.values():
            model = CycleModel(stream, latency=latency, skip_empty=skip_empty).run()
            worst = max(worst, model.interval())
            max_mask = max(max_mask, model.max_mask)
        rule = "oldest four with pending" if skip_empty else "first four entries"
        print(f"{latency:>8} {rule:>24} {worst:>8.3f} {max_mask:>9}")
        failures += worst > TARGET_INTERVAL
    return failures


def run_backpressure(tile_rows, pool):
    """A bank held not ready, then random ready: no key may be lost or duplicated."""
    print(f"\nTILE_ROWS = {tile_rows}: key ports not always ready")
    header = f"{'pattern':<34} {'keys':>6} {'stalls':>7} {'queue':>6} {'mask':>5} {'buffer':>7}  result"
    print(header)
    print("-" * len(header))
    rng = random.Random(5)
    stream = [rng.choice(pool) for _ in range(200)]
    patterns = {
        "bank 2 not ready, cycles 200-1199": lambda cycle, port: not (port == 2 and 200 <= cycle < 1200),
        "all banks not ready, cycles 300-599": lambda cycle, port: not (300 <= cycle < 600),
        "random ready, 50% per bank": lambda cycle, port: random.Random(cycle * 4 + port).random() < 0.5,
    }
    failures = 0
    for name, ready in patterns.items():
        try:
            model = CycleModel(stream, ready=ready).run()
            passed = model.stall_cycles > 0 and model.delivered == len(model.expected)
            print(f"{name:<34} {model.delivered:>6} {model.stall_cycles:>7} {model.max_queue:>6} "
                  f"{model.max_mask:>5} {model.max_buffer:>7}  {'pass' if passed else 'FAIL'}")
        except FlowError as error:
            passed = False
            print(f"{name:<34}  ERROR {error}")
        failures += not passed
    return failures


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the key path.")
    parser.add_argument("--tile-rows", type=int, nargs="+", default=[4, 3])
    parser.add_argument("--length", type=int, default=400, help="Gaussians per stream")
    parser.add_argument("--queue-depth", type=int, default=TILE_QUEUE_DEPTH)
    parser.add_argument("--mask-depth", type=int, default=MASK_FIFO_DEPTH)
    parser.add_argument("--candidates", type=int, default=4, help="candidate windows of the grant")
    parser.add_argument("--mix-length", type=int, default=MIX_LENGTH, help="Gaussians per needle mix")
    parser.add_argument("--sweep", action="store_true", help="also print the depth table and latency sweep")
    parser.add_argument("--search", type=int, metavar="STEPS",
                        help=f"hill-climb for the deepest tile queue and write {SEARCH_FILE.name}")
    args = parser.parse_args()

    if args.search:
        write_search(args.tile_rows, args.search, (1, 2))
        return

    failures = 0
    for tile_rows in args.tile_rows:
        pool = bound_pool(tile_rows, 200, 10 + tile_rows)
        streams = named_streams(tile_rows, args.length, pool)
        every_stream = {**streams, **backlog_streams(tile_rows, args.mix_length)}
        failures += run_rate_table(tile_rows, every_stream, queue_depth=args.queue_depth,
                                   mask_depth=args.mask_depth, candidates=args.candidates)
        if args.sweep:
            run_depth_table(tile_rows, every_stream)
            failures += run_latency_sweep(tile_rows, streams)
        failures += run_backpressure(tile_rows, pool)

    print(f"\n{'FAIL' if failures else 'PASS'}: {failures} failing runs")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
