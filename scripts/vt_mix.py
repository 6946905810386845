#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

# the specification's ceiling on SLVT cells, per level and over the macro
SLVT_LIMIT = 0.25
TILE_COPIES = 8

PLATFORM_DIR = os.environ["PLATFORM_DIR"]
CELL_LEFS = [
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]
CELL_NAME = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_pending():
    keys = set()
    path = os.environ.get("PENDING", "signoff/pending")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def physical_cells():
    """Taps, fill and decap (LEF class WELLTAP, SPACER or ENDCAP), which sign-off leaves out of the cell count."""
    names = set()
    for path in CELL_LEFS:
        if not os.path.exists(path):
            continue
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "CORE"] and macro and len(words) > 2 and words[2] in ("WELLTAP", "SPACER", "ENDCAP"):
                    names.add(macro)
    if not names:
        sys.exit("FAIL no cell LEF read under " + PLATFORM_DIR)
    return names


def count(path, module, physical):
    """Cells of each threshold voltage, and instances of anything else, in one module of a netlist."""
    vts = Counter()
    others = Counter()
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == module
                found = found or inside
                continue
            if not inside:
                continue
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell = match.group(1)
            vt = CELL_NAME.search(cell)
            if cell in physical:
                continue
            if vt:
                vts[vt.group(1)] += 1
            else:
                others[cell] += 1
    if not found:
        sys.exit(f"FAIL module {module} not found in {path}")
    return vts, others


def main():
    pending = read_pending()
    physical = physical_cells()
    failures = 0

    def judge(key, text, share):
        nonlocal failures
        if share <= SLVT_LIMIT:
            print(f"ok   {text}")
        elif key in pending:
            print(f"PEND {text} ({key})")
        else:
            print(f"FAIL {text}")
            failures += 1

    tile, tile_others = count(os.environ["TILE_NETLIST"], "dbg_tile", physical)
    top, top_others = count(os.environ["TOP_NETLIST"], "dbg_top", physical)

    # anything but kit cells must be a known macro
    if tile_others:
        print(f"FAIL dbg_tile holds instances of unknown cells: {dict(tile_others)}")
        failures += 1
    copies = top_others.pop("dbg_tile", 0)
    macros = {cell: number for cell, number in top_others.items() if cell.startswith("fakeram")}
    unknown = {cell: number for cell, number in top_others.items() if cell not in macros}
    if unknown:
        print(f"FAIL dbg_top holds instances of unknown cells: {unknown}")
        failures += 1
    if copies != TILE_COPIES:
        print(f"FAIL dbg_top holds {copies} dbg_tile copies, {TILE_COPIES} expected")
        failures += 1

    design = Counter()
    for vt, number in tile.items():
        design[vt] += copies * number
    design.update(top)

    print(f"{'level':<10} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    rows = [("dbg_tile", tile), ("dbg_top", top), ("design", design)]
    for name, vts in rows:
        total = sum(vts.values())
        share = vts["SL"] / total if total else 1.0
        print(f"{name:<10} {total:>8} {vts['R']:>8} {vts['L']:>8} {vts['SL']:>8} {share * 100:>6.1f}%")
    print(f"design is dbg_top's own cells and {copies} dbg_tile copies; taps, fill and decap left out; macros: {macros}")
    for name, vts in rows:
        total = sum(vts.values())
        if not total:
            print(f"FAIL {name}: no cells counted")
            failures += 1
            continue
        share = vts["SL"] / total
        judge(f"vt_mix_{name}", f"{name}: {share * 100:.1f}% SLVT cells ({vts['SL']} of {total}) against {SLVT_LIMIT * 100:.0f}%", share)

    if failures:
        print(f"vt mix: FAIL, {failures} miss(es) not listed in signoff/pending")
        sys.exit(1)
    print("vt mix: PASS")


if __name__ == "__main__":
    main()
