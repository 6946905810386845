#!/usr/bin/env python3
import os
import re
import sys

# the specification's tile utilization, taken as a ceiling
UTILIZATION_LIMIT = 0.68

PLATFORM_DIR = os.environ["PLATFORM_DIR"]
LEFS = [
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{PLATFORM_DIR}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + os.environ.get("MACRO_LEFS", "").split()


def read_pending():
    keys = set()
    path = os.environ.get("PENDING", "signoff/pending")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    return keys


def read_masters():
    """Size and kind of every master: fill (LEF class CORE SPACER), tap, block or cell."""
    masters = {}
    sites = {}
    for path in LEFS:
        with open(path) as handle:
            name = None
            kind = "cell"
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    name = words[1]
                    section = words[0]
                    kind = "cell"
                elif words[0] == "CLASS" and name:
                    if words[1:3] == ["CORE", "SPACER"]:
                        kind = "fill"
                    elif words[1:3] == ["CORE", "WELLTAP"]:
                        kind = "tap"
                    elif words[1] == "BLOCK":
                        kind = "block"
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    if section == "SITE":
                        sites[name] = size
                    else:
                        masters[name] = (size, kind)
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    if section == "MACRO" and name in masters:
                        masters[name] = (masters[name][0], kind)
                    name = None
    return masters, sites


def main():
    pending = read_pending()
    masters, sites = read_masters()
    path = os.environ["DEF"]
    level = os.environ.get("LEVEL", "dbg_tile")
    key = f"final_utilization_{level}"

    units = None
    die = None
    rows = []
    area = {"cell": 0.0, "tap": 0.0, "fill": 0.0, "block": 0.0}
    number = {"cell": 0, "tap": 0, "fill": 0, "block": 0}
    unplaced = 0
    unknown = set()
    in_components = False
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    in_components = False
                    continue
                match = component.match(line)
                if not match:
                    continue
                master = match.group(2)
                if master not in masters:
                    unknown.add(master)
                    continue
                (width, height), kind = masters[master]
                area[kind] += width * height
                number[kind] += 1
                if "PLACED" not in line and "FIXED" not in line:
                    unplaced += 1
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] == "DIEAREA":
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))
            elif words[0] == "ROW":
                site = words[2]
                x, y = float(words[3]), float(words[4])
                count = int(words[7])
                step = float(words[11])
                width, height = sites[site]
                rows.append((x, y, x + (count - 1) * step + width * units, y + height * units))
            elif words[0] == "COMPONENTS":
                in_components = True

    if units is None or die is None or not rows:
        sys.exit(f"FAIL {path}: no UNITS, DIEAREA or ROW read")
    failures = 0
    if unknown:
        print(f"FAIL {path}: masters without a LEF view: {sorted(unknown)}")
        failures += 1
    if unplaced:
        print(f"FAIL {path}: {unplaced} component(s) not placed")
        failures += 1

    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    core_size = ((core[2] - core[0]) / units, (core[3] - core[1]) / units)
    core_area = core_size[0] * core_size[1]
    used = area["cell"] + area["tap"] + area["block"]
    utilization = used / core_area

    print(f"{level}: die {die_size[0]:.2f} x {die_size[1]:.2f} um, core {core_size[0]:.2f} x {core_size[1]:.2f} um ({core_area:.1f} um2)")
    print(f"{level}: {number['cell']} cells ({area['cell']:.1f} um2), {number['tap']} taps ({area['tap']:.1f} um2), "
          f"{number['block']} macros ({area['block']:.1f} um2); {number['fill']} fill and decap cells ({area['fill']:.1f} um2) left out")
    text = f"{level}: utilization {utilization * 100:.1f}% of the core (cells, taps and macros) against {UTILIZATION_LIMIT * 100:.0f}%"
    if utilization <= UTILIZATION_LIMIT:
        print(f"ok   {text}")
    elif key in pending:
        print(f"PEND {text} ({key})")
    else:
        print(f"FAIL {text}")
        failures += 1

    if failures:
        print(f"utilization: FAIL, {failures} miss(es) not listed in signoff/pending")
        sys.exit(1)
    print("utilization: PASS")


if __name__ == "__main__":
    main()
