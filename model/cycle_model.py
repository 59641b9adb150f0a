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
"""

import argparse
import random
import sys
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
from pcu_model import project, window_hits

# Chosen depths. Without any stall the sweep needs a tile queue of 8 and a
# mask FIFO of 9 (at most 5 occupied entries); 12 leaves three entries spare.
TILE_QUEUE_DEPTH = 8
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
            passed = interval <= TARGET_INTERVAL
            result = "pass" if passed else "MISS"
            print(f"{name:<24} {keys:>6.1f} {windows:>4} {most:>4} {interval:>9.3f} {model.stall_cycles:>7} "
                  f"{model.max_queue:>6} {model.max_mask:>5} {full:>8.2f}  {result}")
        except FlowError as error:
            passed = False
            print(f"{name:<24} {keys:>6.1f} {windows:>4} {most:>4}  ERROR {error}")
        failures += not passed
    return failures


def run_depth_sweep(tile_rows, streams):
    print(f"\nTILE_ROWS = {tile_rows}: worst interval over all streams by depth")
    header = f"{'queue':>6} {'mask':>5} {'worst':>8} {'stalls':>7} {'max queue':>10} {'max mask':>9}"
    print(header)
    print("-" * len(header))
    for queue_depth, mask_depth in ((6, 12), (7, 12), (8, 8), (8, 9), (8, 10), (8, 12), (8, 16)):
        worst, stalls, max_queue, max_mask = 0.0, 0, 0, 0
        for stream in streams.values():
            try:
                model = CycleModel(stream, queue_depth=queue_depth, mask_depth=mask_depth).run()
            except FlowError:
                worst = float("inf")
                continue
            worst = max(worst, model.interval())
            stalls += model.stall_cycles
            max_queue = max(max_queue, model.max_queue)
            max_mask = max(max_mask, model.max_mask)
        print(f"{queue_depth:>6} {mask_depth:>5} {worst:>8.3f} {stalls:>7} {max_queue:>10} {max_mask:>9}")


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
    parser.add_argument("--sweep", action="store_true", help="also print the depth and latency sweeps")
    args = parser.parse_args()

    failures = 0
    for tile_rows in args.tile_rows:
        pool = bound_pool(tile_rows, 200, 10 + tile_rows)
        streams = named_streams(tile_rows, args.length, pool)
        failures += run_rate_table(tile_rows, streams, queue_depth=args.queue_depth, mask_depth=args.mask_depth,
                                   candidates=args.candidates)
        if args.sweep:
            run_depth_sweep(tile_rows, streams)
            failures += run_latency_sweep(tile_rows, streams)
        failures += run_backpressure(tile_rows, pool)

    print(f"\n{'FAIL' if failures else 'PASS'}: {failures} failing runs")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
