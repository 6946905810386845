#!/usr/bin/env python3
"""Usage: chain_table.py OUT TILE_DIR [TOP_DIR]

A top whose chains were changed after placement names the log and netlist that hold its chains in
TOP_CHAIN_LOG and TOP_CHAIN_NETLIST (by default 3_place.log and 3_place.v)."""
import os
import re
import sys
from pathlib import Path

CHAIN_LINE = re.compile(r"^scan: chain (\d+) on (\w+), (\d+) flops$")
SCAN_FLOP = re.compile(r"^\s*SDFHx\d_ASAP7_75t_[LR]\s")


def package_value(name):
    text = Path("rtl/dbg_pkg.sv").read_text()
    match = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+)\s*;" % name, text)
    if not match:
        sys.exit(f"chain_table: {name} not found in rtl/dbg_pkg.sv")
    return int(match.group(1))


def stitched_chains(folder, first, count, log_name="3_place.log", netlist_name="3_place.v"):
    log = Path(folder) / log_name
    chains = {}
    for line in log.read_text().splitlines():
        if not line.startswith("scan: chain"):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"chain_table: unparsed line in {log}: {line}")
        chains[int(match.group(1))] = int(match.group(3))
    expected = set(range(first, first + count))
    if set(chains) != expected:
        sys.exit(f"chain_table: {log} lists chains {sorted(chains)}, expected {first} to {first + count - 1}")

    # every scan flop of the netlist on one of the chains
    netlist = Path(folder) / netlist_name
    with netlist.open() as handle:
        flops = sum(1 for line in handle if SCAN_FLOP.match(line))
    if flops != sum(chains.values()):
        sys.exit(f"chain_table: {netlist} has {flops} scan flops, its chains {sum(chains.values())}")
    print(f"chain_table: {folder}, {count} chains, {flops} scan flops")
    return chains


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    tile_chains = package_value("TILE_SCAN_CHAINS")
    tile = stitched_chains(sys.argv[2], 0, tile_chains)
    table = dict(tile)
    if len(sys.argv) == 4:
        tiles = package_value("TILES")
        top = stitched_chains(sys.argv[3], tiles * tile_chains, package_value("TOP_SCAN_CHAINS"),
                              os.environ.get("TOP_CHAIN_LOG", "3_place.log"),
                              os.environ.get("TOP_CHAIN_NETLIST", "3_place.v"))
        table = {tile_index * tile_chains + chain: length
                 for tile_index in range(tiles) for chain, length in tile.items()}
        table.update(top)
    with open(sys.argv[1], "w") as out:
        for chain in sorted(table):
            out.write(f"{chain} {table[chain]}\n")


if __name__ == "__main__":
    main()
