#!/usr/bin/env python3
# ============================================================================
# gen_streams.py : sustained-rate streams for the testbench
# ============================================================================
"""Writes tests/cases/NAME_{sum,cfg,gin,keys,count}.hex for the streams.

The files have the layout of the other case files (see gen_cases.py). Each
stream is a list of Gaussians at z = 1 under FX = FY = 1 and CX = CY = 0, so
a Gaussian's mean lands at (x, y) px and its 2D covariance is the xy block
of the 3D one. Every Gaussian stays within the sustained-rate bound of 10
windows and 40 keys at the TILE_ROWS values that the stream lists.
"""

import argparse
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

from gen_cases import Case, write_case
from pcu_model import Config, Gaussian, keys, project, windows

WINDOW_LIMIT = 10
KEY_LIMIT = 40
Z_ONE = 0x3F800000

CONFIG = Config(fx=0x3F800000, fy=0x3F800000, cx=0x00000000, cy=0x00000000, near=0x3F000000,
                width=1920, height=1080)

# x, y, sxx, sxy, syy, opacity
STREAMS = {
    "stream_rows3": ((3, 4), 16, [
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
    ]),
    "stream_rows4": ((4,), 17, [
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
    ]),
}


def build(name, rows_list, seed_index, entries):
    case = Case(name, CONFIG, seed_index)
    print(f"{name}: {len(entries)} Gaussians, bound checked at TILE_ROWS = {', '.join(map(str, rows_list))}")
    print(f"  {'#':>2} {'index':>6} {'win3':>4} {'win4':>4} {'keys':>4}")
    for number, (x, y, sxx, sxy, syy, opacity) in enumerate(entries, 1):
        case.add(Gaussian(x=x, y=y, z=Z_ONE, sxx=sxx, sxy=sxy, sxz=0, syy=syy, syz=0, szz=0,
                          opacity=opacity, index=0))
        gaussian = case.entries[-1][0]
        result = project(gaussian, CONFIG)
        if result.reason != "kept":
            raise SystemExit(f"{name} Gaussian {number} is culled ({result.reason})")
        spans = {rows: len(windows(result.proj, rows)) for rows in (3, 4)}
        count = len(keys(result, 4))
        print(f"  {number:>2} {gaussian.index:06x} {spans[3]:>4} {spans[4]:>4} {count:>4}")
        for rows in rows_list:
            if spans[rows] > WINDOW_LIMIT or count > KEY_LIMIT:
                raise SystemExit(f"{name} Gaussian {number} exceeds the bound at TILE_ROWS = {rows}")
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    args = parser.parse_args()
    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)

    for name, (rows_list, seed_index, entries) in STREAMS.items():
        case = build(name, rows_list, seed_index, entries)
        _, total, _, _ = write_case(case, directory)
        print(f"  {total} keys")

        # $readmemh skips comments
        for path in directory.glob(f"{name}_*.hex"):
            path.write_text(f"// written by model/gen_streams.py\n{path.read_text()}")


if __name__ == "__main__":
    main()
