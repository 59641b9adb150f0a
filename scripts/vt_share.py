#!/usr/bin/env python3
# ============================================================================
# vt_share.py : threshold-voltage mix of each level's netlist
# ============================================================================
"""Count the cells of each level's netlist by threshold voltage and check the SLVT share."""

import argparse
import re
import sys

FLAVOURS = (("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"), ("SLVT", "_ASAP7_75t_SL"))
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\S", re.S)


class NetlistError(Exception):
    pass


def read_modules(path):
    """{module: {master: count}} for a structural Verilog netlist."""
    with open(path) as handle:
        text = handle.read()
    modules = {}
    current = None
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token == "endmodule":
            current = None
            statement = []
            continue
        if token != ";":
            statement.append(token)
            continue
        if statement and statement[0] == "module":
            current = statement[1].lstrip("\\")
            if current in modules:
                raise NetlistError(f"{path}: module {current} defined twice")
            modules[current] = {}
        elif statement and current is not None and statement[0] not in KEYWORDS:
            master = statement[0].lstrip("\\")
            modules[current][master] = modules[current].get(master, 0) + 1
        statement = []
    return modules


def flavour(master):
    for name, suffix in FLAVOURS:
        if master.endswith(suffix):
            return name
    return None


def share_line(label, counts):
    total = sum(counts.values())
    shares = "  ".join(f"{name} {100.0 * counts[name] / total:5.1f}%" for name, _ in FLAVOURS)
    return f"{label:<12} {total:>9,} cells  {shares}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile", required=True, help="final netlist of pcu_tile")
    parser.add_argument("--top", required=True, help="final netlist of pcu_top")
    parser.add_argument("--limit", required=True, type=float, help="largest SLVT share in percent")
    options = parser.parse_args()

    try:
        modules = read_modules(options.tile)
        for name, masters in read_modules(options.top).items():
            if name in modules:
                raise NetlistError(f"module {name} is in both netlists")
            modules[name] = masters

        levels = {}
        for level in ("pcu_tile", "pcu_top"):
            if level not in modules:
                raise NetlistError(f"no module {level} in the netlists")
            counts = {name: 0 for name, _ in FLAVOURS}
            for master, number in modules[level].items():
                if master in modules:
                    continue
                kind = flavour(master)
                if kind is None:
                    raise NetlistError(f"{level}: {number} instance{'' if number == 1 else 's'} of {master}, which is neither an ASAP7 cell nor a module of the netlists")
                counts[kind] += number
            if not sum(counts.values()):
                raise NetlistError(f"{level} has no cells")
            levels[level] = counts
        tiles = modules["pcu_top"].get("pcu_tile", 0)
        if not tiles:
            raise NetlistError("pcu_top has no pcu_tile instance")
        if set(modules) - {"pcu_tile", "pcu_top"}:
            raise NetlistError(f"unexpected modules: {', '.join(sorted(set(modules) - {'pcu_tile', 'pcu_top'}))}")
    except (OSError, NetlistError) as error:
        print(f"FAIL: vt_share: {error}")
        return 1

    # The tile counts once for each of its instances in the whole block
    levels["all levels"] = {name: levels["pcu_top"][name] + tiles * levels["pcu_tile"][name] for name, _ in FLAVOURS}

    failures = []
    print(f"Threshold-voltage mix by level ({tiles} pcu_tile instances), SLVT limit {options.limit:g}%")
    for label, counts in levels.items():
        print(share_line(label, counts))
        slvt = 100.0 * counts["SLVT"] / sum(counts.values())
        if slvt > options.limit:
            failures.append(f"{label} SLVT share {slvt:.1f}% over the limit of {options.limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("vt_share " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
