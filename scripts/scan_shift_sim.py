#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py : scan chain trace and shift simulation
# ============================================================================

import argparse
import fnmatch
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "tests" / "scan"))

import cell_models
import netlist

RESULTS = ROOT / "build" / "flow" / "results" / "asap7"
TILE = "pcu_tile"
TOP = "pcu_top"
TILE_COUNT = 12
CLOCKS = ("clk", "cfg_clk")

# Flops left off the chains on purpose, as (name pattern, reason). Scan is
# full, so there are none: every flop off a traced chain is an error.
UNCHAINED = []

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.parity = 0
        self.own_flops = 0
        self.tiles = []
        self.complete = False


# ============================================================================
# Structure
# ============================================================================

class Level:
    def __init__(self, name, modules, library, netlists):
        self.name = name
        self.modules = modules
        self.module = modules[name]
        self.library = library
        self.netlists = netlists
        self.pins = {}
        for instance in self.module.instances.values():
            master = instance.master
            if master in self.pins:
                continue
            if master in modules:
                macro = modules[master]
                self.pins[master] = {port: (macro.ports[port][0], macro.port_bits(port))
                                     for port in macro.port_order}
            else:
                cell_pins = library.cell_pins(master)
                if cell_pins is not None:
                    self.pins[master] = cell_pins
        self.connectivity = netlist.Connectivity(self.module, self.pins)
        unknown = {instance.master for instance in self.module.instances.values()
                   if instance.pins and instance.master in self.connectivity.unknown}
        if unknown:
            raise RuntimeError(f"{name}: no model for " + ", ".join(sorted(unknown)))
        for port in ("scan_in", "scan_out", "scan_en"):
            if port not in self.module.ports:
                raise RuntimeError(f"{name} has no port {port}")
        self.errors = []
        self.unchained = []

    def kind(self, instance):
        master = self.module.instances[instance].master
        base = netlist.vt_free(master)
        if master == TILE:
            return "tile"
        if SCAN_FLOP.match(base):
            return "flop"
        if BUFFER.match(base):
            return "buffer"
        if INVERTER.match(base):
            return "inverter"
        return "other"

    def output_net(self, instance):
        for pin, (direction, bits) in self.pins[self.module.instances[instance].master].items():
            if direction == "output":
                return self.connectivity.net_of.get((instance, bits[0]))
        return None

    def input_net(self, instance):
        for pin, (direction, bits) in self.pins[self.module.instances[instance].master].items():
            if direction == "input":
                return self.connectivity.net_of.get((instance, bits[0]))
        return None

    def scan_ends(self, net, scan_out):
        """Scan inputs and scan outputs reached from net through buffers and inverters."""
        ends = []
        stack = [(net, 0)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for instance, pin in self.connectivity.loads.get(net, []):
                if instance == "":
                    if pin in scan_out:
                        ends.append((None, pin, parity))
                    continue
                kind = self.kind(instance)
                if kind in ("buffer", "inverter"):
                    stack.append((self.output_net(instance), parity ^ (kind == "inverter")))
                elif (kind == "flop" and pin == "SI") or (kind == "tile" and pin == "scan_in"):
                    ends.append((instance, pin, parity))
        return ends

    def trace(self, scan_in, scan_out, tile_chain):
        chains = []
        owner = {}
        for index, (input_bit, output_bit) in enumerate(zip(scan_in, scan_out)):
            chain = Chain(index)
            chains.append(chain)
            net = self.connectivity.net_of.get(("", input_bit))
            while True:
                ends = self.scan_ends(net, scan_out)
                if len(ends) != 1:
                    where = f"after {chain.length} flops at net {net}"
                    if ends:
                        names = ", ".join(f"{end[0] or 'port'}.{end[1]}" for end in ends[:4])
                        self.errors.append(f"chain {index} forks {where} into {names}")
                    else:
                        self.errors.append(f"chain {index} stops {where}")
                    break
                instance, pin, path_parity = ends[0]
                if instance is None:
                    if pin != output_bit:
                        self.errors.append(f"chain {index} ends on port {pin}, not {output_bit}")
                    else:
                        chain.parity ^= path_parity
                        chain.complete = True
                    break
                if instance in owner:
                    self.errors.append(f"chain {index} enters {instance}, already on chain {owner[instance]}")
                    break
                owner[instance] = index
                if pin == "SI":
                    chain.length += 1
                    chain.own_flops += 1
                    chain.parity ^= path_parity ^ 1
                    net = self.connectivity.net_of.get((instance, "QN"))
                else:
                    chain.length += tile_chain.length
                    chain.parity ^= path_parity ^ tile_chain.parity
                    chain.tiles.append(instance)
                    net = self.connectivity.net_of.get((instance, "scan_out"))
        return chains, owner

    def check_unchained(self, owner):
        unchained = []
        for name, instance in self.module.instances.items():
            if name in owner or CLOCK_GATE.match(netlist.vt_free(instance.master)):
                continue
            kind = self.kind(name)
            if kind == "tile" or kind == "flop" or self.library.is_sequential(instance.master):
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern, reason in UNCHAINED):
                    unchained.append(name)
        self.unchained = sorted(unchained)
        if unchained:
            listed = "\n    ".join(self.unchained[:40])
            more = f"\n    and {len(unchained) - 40} more" if len(unchained) > 40 else ""
            self.errors.append(f"{len(unchained)} flops or tiles on no traced chain:\n    {listed}{more}")

    def check_scan_enable(self):
        """SE of every flop and clock gate, and the tiles' scan_en, on port scan_en."""
        wrong = []
        for name, instance in self.module.instances.items():
            kind = self.kind(name)
            base = netlist.vt_free(instance.master)
            if kind == "flop" or CLOCK_GATE.match(base):
                pin = "SE"
            elif kind == "tile":
                pin = "scan_en"
            else:
                continue
            net = self.connectivity.net_of.get((name, pin))
            parity = 0
            while True:
                driver = self.connectivity.driver.get(net)
                if driver is None or driver[0] == "":
                    break
                kind = self.kind(driver[0])
                if kind not in ("buffer", "inverter"):
                    break
                parity ^= kind == "inverter"
                net = self.input_net(driver[0])
            if driver != ("", "scan_en") or parity:
                wrong.append(f"{name}.{pin}")
        if wrong:
            listed = "\n    ".join(sorted(wrong)[:20])
            self.errors.append(f"{len(wrong)} scan enables not driven by port scan_en:\n    {listed}")


def scan_ports(module):
    return module.port_bits("scan_in")[::-1], module.port_bits("scan_out")[::-1]


def structure(level, tile_chain):
    scan_in, scan_out = scan_ports(level.module)
    chains, owner = level.trace(scan_in, scan_out, tile_chain)
    level.check_unchained(owner)
    level.check_scan_enable()
    if level.name == TOP:
        for chain in chains:
            expected = [f"g_tile[{chain.index}].u_tile"] if chain.index < TILE_COUNT else []
            if chain.complete and chain.tiles != expected:
                level.errors.append(f"chain {chain.index} passes tiles {chain.tiles}, expected {expected}")
    return chains


# ============================================================================
# Simulation
# ============================================================================

def declaration(module, port):
    direction, msb, lsb = module.ports[port]
    width = "" if msb is None else f" [{msb}:{lsb}]"
    kind = "wire" if direction == "output" else "logic"
    return f"  {kind}{width} {port};\n"


def write_testbench(path, module, cycles, width):
    inputs = [port for port in module.port_order if module.ports[port][0] == "input"]
    clocks = [port for port in CLOCKS if port in inputs]
    lines = [f"// Generated by scripts/scan_shift_sim.py for {module.name}. Do not edit.\n",
             "`timescale 1ns/1ps\n",
             "module scan_shift_tb;\n"]
    lines.extend(declaration(module, port) for port in module.port_order)
    lines.append(f"  logic [{width - 1}:0] pattern [0:{cycles - 1}];\n")
    lines.append("  integer record;\n\n")
    connections = ",\n".join(f"    .{port}({port})" for port in module.port_order)
    lines.append(f"  {module.name} dut (\n{connections}\n  );\n\n")
    lines.append("  initial begin\n")
    for port in inputs:
        lines.append(f"    {port} = '0;\n")
    lines.append("    scan_en = 1'b1;\n")
    lines.append('    $readmemh("pattern.hex", pattern);\n')
    lines.append('    record = $fopen("scan_out.hex", "w");\n')
    lines.append("    #1;\n")
    lines.append(f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin\n")
    lines.append("      scan_in = pattern[cycle];\n")
    lines.append("      #0.4;\n")
    lines.append('      $fdisplay(record, "%h", scan_out);\n')
    lines.append("".join(f"      {clock} = 1'b1;\n" for clock in clocks))
    lines.append("      #0.5;\n")
    lines.append("".join(f"      {clock} = 1'b0;\n" for clock in clocks))
    lines.append("      #0.1;\n")
    lines.append("    end\n")
    lines.append("    $fclose(record);\n")
    lines.append("    $finish;\n")
    lines.append("  end\n")
    lines.append("endmodule\n")
    Path(path).write_text("".join(lines))


def run(command, log, cwd):
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode:
        tail = Path(log).read_text().splitlines()[-15:]
        raise RuntimeError(f"{command[0]} failed ({result.returncode}), log {log}:\n" + "\n".join(tail))


def simulate(work, sources, module, chains, arguments):
    # Pattern and testbench
    width = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = longest + arguments.pattern + arguments.margin
    generator = random.Random(arguments.seed)
    pattern = [generator.getrandbits(width) for _ in range(cycles)]
    digits = (width + 3) // 4
    (work / "pattern.hex").write_text("".join(f"{word:0{digits}x}\n" for word in pattern))
    write_testbench(work / "scan_shift_tb.sv", module, cycles, width)

    # Build and run
    build = work / "obj"
    if build.exists():
        shutil.rmtree(build)
    (work / "scan_out.hex").unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "-j", str(arguments.jobs), "-CFLAGS", "-O1",
               "-Mdir", str(build), "-o", "scan_shift_sim",
               str(work / "scan_shift_tb.sv")] + [str(source) for source in sources]
    start = time.time()
    run(command, work / "verilator.log", work)
    compiled = time.time()
    run([str(build / "scan_shift_sim")], work / "simulation.log", work)
    finished = time.time()

    # Recorded scan_out words
    lines = (work / "scan_out.hex").read_text().split()
    if len(lines) != cycles:
        raise RuntimeError(f"simulation wrote {len(lines)} of {cycles} scan_out words")
    if any(re.search(r"[^0-9a-fA-F]", line) for line in lines):
        raise RuntimeError("scan_out carries X or Z")
    observed = [int(line, 16) for line in lines]
    return pattern, observed, cycles, compiled - start, finished - compiled


def compare(chain, pattern, observed, window):
    # Each word is sampled before its cycle's clock edge, so a chain of
    # length L shows in cycle c the bit sent in cycle c - L
    sent = [(word >> chain.index) & 1 for word in pattern]
    seen = [(word >> chain.index) & 1 for word in observed]
    wrong = [cycle for cycle in range(chain.length, len(seen))
             if seen[cycle] != sent[cycle - chain.length] ^ chain.parity]
    if not wrong:
        return None
    found = "no shift of the pattern matches"
    for lag in range(0, len(seen) - window + 1):
        for parity in (0, 1):
            if all(seen[lag + step] == sent[step] ^ parity for step in range(window)):
                found = f"the pattern arrives after {lag} cycles with parity {parity}"
                break
        else:
            continue
        break
    return (f"chain {chain.index}: {len(wrong)} wrong bits from cycle {wrong[0]} "
            f"(traced length {chain.length}, parity {chain.parity}); {found}")


# ============================================================================
# Main
# ============================================================================

def load(name, netlists, library):
    modules = {}
    for path in netlists:
        for module_name, module in netlist.read(path).items():
            modules.setdefault(module_name, module)
    if name not in modules:
        raise RuntimeError(f"module {name} not found in {', '.join(map(str, netlists))}")
    return Level(name, modules, library, netlists)


def print_chains(level, chains):
    print(f"{level.name}: {sum(chain.own_flops for chain in chains)} own flops on {len(chains)} chains")
    print(f"  {'chain':>5}  {'length':>6}  {'parity':>6}  {'own':>5}  tile")
    for chain in chains:
        tiles = " ".join(chain.tiles) if chain.tiles else "-"
        state = "" if chain.complete else "  (not traced)"
        print(f"  {chain.index:>5}  {chain.length:>6}  {chain.parity:>6}  {chain.own_flops:>5}  {tiles}{state}")


def shift(level, chains, library, arguments):
    work = arguments.out / level.name
    work.mkdir(parents=True, exist_ok=True)
    masters = set()
    physical = set()
    for module in level.modules.values():
        for instance in module.instances.values():
            if instance.master not in level.modules:
                masters.add(instance.master)
                if not instance.pins:
                    physical.add(instance.master)
    library.write(work / "cells.v", masters, two_state=True, physical=physical)

    if not any(chain.complete for chain in chains):
        level.errors.append("no chain is traced, so nothing was simulated")
        return
    pattern, observed, cycles, compile_time, run_time = simulate(
        work, [work / "cells.v"] + list(level.netlists), level.module, chains, arguments)
    for chain in chains:
        if chain.complete:
            message = compare(chain, pattern, observed, arguments.pattern)
            if message:
                level.errors.append(message)
    print(f"  {cycles} shift cycles, Verilator build {compile_time:.0f} s, simulation {run_time:.0f} s")


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation of the final netlists.")
    parser.add_argument("--tile-netlist", type=Path, default=RESULTS / TILE / "base" / "6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=RESULTS / TOP / "base" / "6_final.v")
    parser.add_argument("--levels", nargs="+", choices=(TILE, TOP), default=[TILE, TOP])
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "scan" / "shift")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pattern", type=int, default=256, help="compared bits per chain")
    parser.add_argument("--margin", type=int, default=64, help="extra cycles to locate a wrong length")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    for name in ("tile_netlist", "top_netlist", "out"):
        setattr(arguments, name, getattr(arguments, name).absolute())

    # Inputs and tools
    needed = [arguments.tile_netlist] + ([arguments.top_netlist] if TOP in arguments.levels else [])
    absent = [str(path) for path in needed if not path.is_file()]
    if absent:
        print("FAIL  missing netlist " + ", ".join(absent))
        return 1
    if shutil.which("verilator") is None:
        print("FAIL  verilator is not on PATH")
        return 1

    # The top's chains run through the tile's own chain, so the tile is
    # traced even when only the top is asked for
    levels = []
    try:
        library = cell_models.CellLibrary()
        tile = load(TILE, [arguments.tile_netlist], library)
        tile_chain = structure(tile, None)[0]
        levels.append(tile)
        if TILE in arguments.levels:
            print_chains(tile, [tile_chain])
            shift(tile, [tile_chain], library, arguments)
        if TOP in arguments.levels and not tile_chain.complete:
            tile.errors.append("the tile chain is not traced, so the top was not checked")
        elif TOP in arguments.levels:
            top = load(TOP, [arguments.top_netlist, arguments.tile_netlist], library)
            chains = structure(top, tile_chain)
            levels.append(top)
            print_chains(top, chains)
            shift(top, chains, library, arguments)
    except (netlist.NetlistError, cell_models.ModelError, RuntimeError, OSError) as error:
        print(f"FAIL  {error}")
        return 1

    # Verdict
    failed = False
    for level in levels:
        if level.unchained:
            listing = arguments.out / f"{level.name}_unchained.txt"
            listing.parent.mkdir(parents=True, exist_ok=True)
            listing.write_text("".join(name + "\n" for name in level.unchained))
            level.errors.append(f"every flop on no chain is listed in {listing}")
        for error in level.errors:
            print(f"FAIL  {level.name}: {error}")
            failed = True
    if not failed:
        print("PASS  every chain shifts its pattern after its traced length")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
