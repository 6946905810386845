#!/usr/bin/env python3
import gzip
import os
import re
import subprocess
import sys
from collections import defaultdict, deque

# wrappers of one cell or macro, counted in the unit that holds them
WRAPPERS = ("dbg_clock_gate", "dbg_sync", "dbg_test_gate", "dbg_sram_256x64", "dbg_sram_64x256")

# units of the tile that hold state outside the pixel pipeline
TILE_GROUPS = {"u_store": "packet store (u_store)", "u_queue": "input queue (u_queue)"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE_START = re.compile(r"^module\s+(" + IDENTIFIER + r")\s*\((.*)$")
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;\s*$")
INSTANCE_START = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(\s*$")
PIN = re.compile(r"^\s*\.(" + IDENTIFIER + r")\s*\((.*)\)\s*,?\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;\s*$")
BIT = re.compile(r"^(" + IDENTIFIER + r")\s*\[(\d+)\]$")
CONSTANT = re.compile(r"^\d+'[bh][0-9a-fA-FxXzZ]+$")
FLAT_FIGURE = re.compile(r"^(cells|registers|area)\s+([\d.]+)\s*$")


def fail(message):
    print(f"FAIL {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name[1:] if name.startswith("\\") else name


# library

def liberty_groups(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    return re.sub(r"/\*.*?\*/", "", text, flags=re.S)


def read_liberty(paths, macro):
    """Area, kind and pin directions of every cell; kind is register, clock gate, macro or logic."""
    cells = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"Liberty file {path} not found")
        text = liberty_groups(path)
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{", text)]
        if not starts:
            fail(f"no cell read from {path}")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r"\barea\s*:\s*([\d.eE+-]+)", body)
            if not area:
                fail(f"cell {match.group(1)} in {path} has no area")
            if macro:
                kind = "macro"
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kind = "register"
            elif "clock_gating_integrated_cell" in body:
                kind = "clock gate"
            else:
                kind = "logic"
            pins = {}
            clocks = set()
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\"\)\s]+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
                if re.search(r"\bclock\s*:\s*\"?true", pin.group(2)):
                    clocks.add(pin.group(1))
            if match.group(1) not in cells:
                cells[match.group(1)] = {"area": float(area.group(1)), "kind": kind, "pins": pins, "clocks": clocks}
    return cells


# netlist

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.nets = {}
        self.directions = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    """Modules of a structural netlist as the synthesis writes it; any other line is an error."""
    if not os.path.exists(path):
        fail(f"netlist {path} not found")
    modules = {}
    module = None
    instance = None
    header = None
    in_header = False
    with open(path) as handle:
        text = handle.read()
    if not text.endswith("\n"):
        fail(f"{path} does not end with a full line, so it may be cut short")
    for number, line in enumerate(text.splitlines(), 1):
        where = f"{path}:{number}"
        stripped = line.strip()
        if in_header:
            header.append(stripped)
            in_header = not stripped.endswith(");")
            if not in_header:
                module.ports = [plain(word) for word in re.split(r"[\s,]+", " ".join(header).rstrip(");")) if word]
            continue
        if instance is not None:
            if stripped == ");":
                module.instances.append(instance)
                instance = None
                continue
            pin = PIN.match(line)
            if not pin:
                fail(f"{where}: line not understood inside instance {instance[1]}: {stripped[:80]}")
            instance[2].append((plain(pin.group(1)), pin.group(2).strip()))
            continue
        if not stripped:
            continue
        if stripped.startswith("/*") and stripped.endswith("*/") and module is None:
            continue
        start = MODULE_START.match(line)
        if start:
            if module is not None:
                fail(f"{where}: module {start.group(1)} begins inside {module.name}")
            module = Module(plain(start.group(1)))
            if module.name in modules:
                fail(f"{where}: module {module.name} written twice")
            header = [start.group(2)]
            in_header = not stripped.endswith(");")
            if not in_header:
                module.ports = [plain(word) for word in re.split(r"[\s,]+", start.group(2).rstrip(");")) if word]
            continue
        if module is None:
            fail(f"{where}: line not understood outside a module: {stripped[:80]}")
        if stripped == "endmodule":
            if set(module.ports) != set(module.directions):
                fail(f"{where}: the ports of {module.name} and its port declarations differ")
            modules[module.name] = module
            module = None
            continue
        declaration = DECLARATION.match(line)
        if declaration:
            kind, high, low, name = declaration.groups()
            name = plain(name)
            if high is None:
                bits = [name]
            else:
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
            if kind != "wire" or name not in module.nets:
                module.nets[name] = bits
            if kind != "wire":
                module.directions[name] = kind
            continue
        assign = ASSIGN.match(line)
        if assign:
            module.assigns.append((assign.group(1), assign.group(2), where))
            continue
        start = INSTANCE_START.match(line)
        if start:
            instance = (plain(start.group(1)), plain(start.group(2)), [], where)
            continue
        fail(f"{where}: line not understood in module {module.name}: {stripped[:80]}")
    if module is not None or instance is not None:
        fail(f"{path} ends inside a module, so it is cut short")
    if not modules:
        fail(f"no module read from {path}")
    return modules


def split_top_level(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def expression_bits(module, expression, where):
    """Bits of a connection, most significant first; None stands for a constant bit."""
    expression = expression.strip()
    if expression == "":
        return []
    if expression.startswith("{") and expression.endswith("}"):
        bits = []
        for part in split_top_level(expression[1:-1]):
            bits.extend(expression_bits(module, part, where))
        return bits
    if CONSTANT.match(expression):
        width = int(expression.split("'")[0])
        return [None] * width
    bit = BIT.match(expression)
    if bit:
        name = plain(bit.group(1))
        if name not in module.nets or f"{name}[{bit.group(2)}]" not in module.nets[name]:
            fail(f"{where}: bit {expression} of no declared net")
        return [f"{name}[{bit.group(2)}]"]
    name = plain(expression)
    if re.fullmatch(IDENTIFIER, expression) and name in module.nets:
        return list(module.nets[name])
    fail(f"{where}: connection not understood: {expression[:80]}")


# counting through the instance tree

def base_module(name):
    return re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)


class Unit:
    def __init__(self, name, module):
        self.name = name
        self.module = module
        self.children = []
        self.cells = 0
        self.registers = 0
        self.area = 0.0
        self.macros = defaultdict(int)


def build_tree(modules, library, top):
    if top not in modules:
        fail(f"top module {top} not in the netlist")
    unknown = set()

    def walk(module_name, unit):
        for cell, name, _pins, _where in modules[module_name].instances:
            if cell in modules:
                if base_module(cell) in WRAPPERS:
                    walk(cell, unit)
                else:
                    child = Unit(name, cell)
                    unit.children.append(child)
                    walk(cell, child)
                continue
            if cell not in library:
                unknown.add(cell)
                continue
            unit.cells += 1
            unit.area += library[cell]["area"]
            if library[cell]["kind"] == "register":
                unit.registers += 1
            elif library[cell]["kind"] == "macro":
                unit.macros[cell] += 1

    root = Unit(top, top)
    walk(top, root)
    sort_tree(root)
    if unknown:
        fail(f"instances of cells that no Liberty file holds: {', '.join(sorted(unknown)[:10])}")
    return root


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def sort_tree(unit):
    unit.children.sort(key=lambda child: natural(child.name))
    for child in unit.children:
        sort_tree(child)


def totals(unit):
    cells, registers, area = unit.cells, unit.registers, unit.area
    for child in unit.children:
        sub = totals(child)
        cells += sub[0]
        registers += sub[1]
        area += sub[2]
    return cells, registers, area


def module_counts(modules, library, top):
    """Figures of each module variant once, and how many times the tree places it."""
    placed = defaultdict(int)

    def walk(module_name):
        placed[module_name] += 1
        for cell, _name, _pins, _where in modules[module_name].instances:
            if cell in modules:
                walk(cell)

    walk(top)
    figures = defaultdict(lambda: [0, 0, 0, 0.0])
    for name, count in placed.items():
        own = [0, 0.0, 0]
        for cell, _name, _pins, _where in modules[name].instances:
            if cell in library:
                own[0] += 1
                own[1] += library[cell]["area"]
                own[2] += library[cell]["kind"] == "register"
        row = figures[base_module(name)]
        row[0] += count
        row[1] += own[0] * count
        row[2] += own[2] * count
        row[3] += own[1] * count
    return figures, placed


# pipeline stages of the tile

def flatten(modules, library, top):
    """Leaf cells with their unit path and the global net of each pin."""
    cells = []
    net_count = [0]
    top_module = modules[top]

    def new_net():
        net_count[0] += 1
        return net_count[0] - 1

    port_nets = {}
    top_map = {}
    for name, bits in top_module.nets.items():
        for bit in bits:
            top_map[bit] = new_net()
        if name in top_module.directions:
            port_nets[name] = (top_module.directions[name], [top_map[bit] for bit in bits])

    def walk(module_name, path, nets):
        module = modules[module_name]

        def net_of(bit):
            if bit is None:
                return None
            if bit not in nets:
                nets[bit] = new_net()
            return nets[bit]

        for target, source, where in module.assigns:
            left = expression_bits(module, target, where)
            right = expression_bits(module, source, where)
            if len(left) != len(right):
                fail(f"{where}: assignment of {len(right)} bits to {len(left)}")
            for low, high in zip(left, right):
                if high is None:
                    net_of(low)
                elif low not in nets:
                    nets[low] = net_of(high)
                else:
                    fail(f"{where}: assignment to a net already joined, which this count does not follow")
        for cell, name, pins, where in module.instances:
            if cell in modules:
                child = modules[cell]
                child_nets = {}
                for port, expression in pins:
                    if port not in child.nets:
                        fail(f"{where}: {cell} has no port {port}")
                    bits = expression_bits(module, expression, where)
                    if len(bits) != len(child.nets[port]):
                        fail(f"{where}: port {port} of {cell} takes {len(child.nets[port])} bits, given {len(bits)}")
                    for inner, outer in zip(child.nets[port], bits):
                        if outer is not None:
                            child_nets[inner] = net_of(outer)
                walk(cell, path + (name,), child_nets)
                continue
            connections = []
            for pin, expression in pins:
                direction = library[cell]["pins"].get(pin)
                if direction is None:
                    fail(f"{where}: pin {pin} of {cell} has no direction in the Liberty")
                for bit in expression_bits(module, expression, where):
                    connections.append((pin, direction, net_of(bit)))
            cells.append({"cell": cell, "path": path, "name": name, "pins": connections})

    walk(top, (), top_map)
    return cells, port_nets, net_count[0]


def stage_groups(cells, port_nets, library, stage_prefix):
    """Stage of every register by 0-1 search from the pixel pins, then of every other cell by what it feeds."""
    sinks = defaultdict(list)
    drivers = defaultdict(list)
    for index, cell in enumerate(cells):
        for pin, direction, net in cell["pins"]:
            if net is None:
                continue
            if direction == "input":
                sinks[net].append((index, pin))
            else:
                drivers[net].append(index)

    sources = [net for name, (direction, nets) in port_nets.items()
               if direction == "input" and name.startswith(stage_prefix) for net in nets]
    if not sources:
        fail(f"no input port of the top begins with {stage_prefix}")
    distance = {}
    queue = deque()
    for net in sources:
        distance[net] = 0
        queue.append(net)
    stage = {}
    while queue:
        net = queue.popleft()
        here = distance[net]
        for index, pin in sinks[net]:
            entry = library[cells[index]["cell"]]
            if entry["kind"] == "register":
                if pin in entry["clocks"]:
                    continue
                step = here + 1
            elif entry["kind"] == "logic":
                step = here
            else:
                continue
            if stage.get(index, step + 1) <= step:
                continue
            stage[index] = step
            for out_pin, direction, out_net in cells[index]["pins"]:
                if direction == "output" and out_net is not None and distance.get(out_net, step + 1) > step:
                    distance[out_net] = step
                    if step == here:
                        queue.appendleft(out_net)
                    else:
                        queue.append(out_net)

    def named(cell):
        return TILE_GROUPS.get(cell["path"][0]) if cell["path"] else None

    group = {}
    for index, cell in enumerate(cells):
        kind = library[cell["cell"]]["kind"]
        if named(cell) and kind != "logic":
            group[index] = named(cell)
        elif kind == "register":
            group[index] = ("stage", stage[index]) if index in stage else "not reached from the pixel pins"
        elif kind == "clock gate":
            group[index] = "clock gates and their enables"

    # logic takes the least stage of the registers that it feeds, searched backward in stage order
    def backward(starts):
        pending = deque(starts)
        while pending:
            index, label = pending.popleft()
            for pin, direction, net in cells[index]["pins"]:
                if direction != "input" or net is None:
                    continue
                if pin in library[cells[index]["cell"]]["clocks"]:
                    continue
                for driver in drivers[net]:
                    if driver in group or library[cells[driver]["cell"]]["kind"] != "logic":
                        continue
                    group[driver] = label
                    pending.append((driver, label))

    registers = [index for index, cell in enumerate(cells) if library[cell["cell"]]["kind"] == "register"]
    order = sorted(registers, key=lambda index: (stage.get(index, 1 << 30), not isinstance(group[index], tuple), index))
    for index in order:
        backward([(index, group[index])])
    backward([(index, group[index]) for index, cell in enumerate(cells) if library[cell["cell"]]["kind"] == "clock gate"])
    outputs = [net for direction, nets in port_nets.values() if direction == "output" for net in nets]
    for net in outputs:
        for driver in drivers[net]:
            if driver not in group and library[cells[driver]["cell"]]["kind"] == "logic":
                group[driver] = "logic to the output pins only"
                backward([(driver, group[driver])])
    for index, cell in enumerate(cells):
        group.setdefault(index, "logic that feeds no register or pin")
        if named(cell):
            group[index] = named(cell)
    return group


# report

def run_line(libraries):
    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        fail("git rev-parse found no commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "designs", "constraints", "tools"],
                             capture_output=True, text=True).stdout.strip()
    corners = sorted({match.group(1) for path in libraries for match in [re.search(r"_(SS|TT|FF)_", path)] if match})
    state = "with uncommitted changes to the RTL, constraints or synthesis scripts" if changed else "as committed"
    corner = "/".join(corners) if corners else "unknown"
    return f"synthesis of commit {commit.stdout.strip()} ({state}), {corner} corner, cells grouped by module"


def read_figures(path, label):
    if not os.path.exists(path):
        fail(f"{label} log {path} not found")
    figures = {}
    with open(path) as handle:
        for line in handle:
            match = FLAT_FIGURE.match(line)
            if match and match.group(1) not in figures:
                figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "registers", "area"):
        if key not in figures:
            fail(f"{label} log {path} has no '{key}' line")
    return figures


def table(rows, total_cells, first="unit"):
    width = max([len(first)] + [len(row[0]) for row in rows])
    lines = [f"{first:<{width}}  {'cells':>8}  {'registers':>9}  {'area um2':>10}  {'share':>6}"]
    for name, cells, registers, area, *rest in rows:
        share = 100.0 * cells / total_cells if total_cells else 0.0
        extra = f"  {rest[0]}" if rest and rest[0] else ""
        lines.append(f"{name:<{width}}  {cells:>8,}  {registers:>9,}  {area:>10,.1f}  {share:>5.1f}%{extra}")
    return lines


def setting(name):
    if not os.environ.get(name):
        fail(f"{name} is not set")
    return os.environ[name]


def main():
    level = setting("LEVEL")
    netlist = setting("NETLIST")
    cell_libs = setting("CELL_LIBS").split()
    macro_libs = os.environ.get("MACRO_LIBS", "").split()
    stage_prefix = os.environ.get("STAGE_INPUTS", "")
    output = os.environ.get("OUT")
    if output and os.path.exists(output):
        os.remove(output)

    library = read_liberty(cell_libs, macro=False)
    library.update(read_liberty(macro_libs, macro=True))
    modules = read_netlist(netlist)
    root = build_tree(modules, library, level)
    cells, registers, area = totals(root)

    # the grouped run's own figures, then the flow's flat run
    grouped = read_figures(setting("UNITS_LOG"), "grouped synthesis")
    if (cells, registers) != (int(grouped["cells"]), int(grouped["registers"])) or abs(area - grouped["area"]) > 0.01:
        fail(f"{netlist} counts {cells} cells, {registers} registers, {area:.3f} um2, but its synthesis run "
             f"reported {int(grouped['cells'])}, {int(grouped['registers'])} and {grouped['area']:.3f}")
    flat = read_figures(setting("FLAT_LOG"), "flat synthesis")
    differences = (cells - int(flat["cells"]), registers - int(flat["registers"]), area - flat["area"])

    out = []
    out.append(f"{level}: {run_line(cell_libs)}")
    out.append(f"netlist {netlist}, against the flat synthesis in {os.environ['FLAT_LOG']}")
    # Optimising across the module borders after grouping can leave a few cells more or fewer than the
    # flat run. Up to a thousandth of the cells and area, with equal registers, the account stands, since
    # the level's figures are the flat run's and the difference is given to no unit.
    mismatch = differences[0] or differences[1] or abs(differences[2]) > 0.01
    tolerated = (differences[1] == 0 and abs(differences[0]) <= 0.001 * int(flat["cells"])
                 and abs(differences[2]) <= 0.001 * flat["area"])
    if mismatch:
        out.append(f"{'DIFFERENCE' if tolerated else 'MISMATCH'} the grouped netlist differs from the flat "
                   f"synthesis ({int(flat['cells']):,} cells, {int(flat['registers']):,} registers, "
                   f"{flat['area']:,.3f} um2) by {differences[0]:+,} cells, {differences[1]:+,} registers and "
                   f"{differences[2]:+,.3f} um2; the tables below are those of the grouped netlist, and the "
                   f"difference is not given to any unit")
    else:
        out.append(f"totals equal the flat synthesis: {cells:,} cells, {registers:,} registers, {area:,.3f} um2")
    out.append("cells are standard cells and macros; registers are flip-flops and latches, without clock gates")
    out.append("share is of the level's cells; " + ", ".join(WRAPPERS) + " count in the unit that holds them")
    out.append("")

    # by unit instance
    rows = []

    def emit(unit, depth):
        sub = totals(unit)
        label = "  " * depth + unit.name
        macros = ", ".join(f"{count} {name}" for name, count in sorted(unit.macros.items()))
        module = base_module(unit.module)
        rows.append((label, sub[0], sub[1], sub[2], module + (f" ({macros})" if macros and not unit.children else "")))
        if unit.children:
            if unit.cells:
                rows.append(("  " * (depth + 1) + "(own cells)", unit.cells, unit.registers, unit.area,
                             f"macros: {macros}" if macros else ""))
            for child in unit.children:
                emit(child, depth + 1)

    emit(root, 0)
    out.append("by unit instance, each with all the cells below it")
    out.extend(table(rows, cells))
    out.append("")

    # by module
    figures, placed = module_counts(modules, library, level)
    if sum(row[1] for row in figures.values()) != cells:
        fail(f"the modules' cells times their placements add up to {sum(row[1] for row in figures.values())}, "
             f"not {cells}")
    rows = []
    for name in sorted(figures, key=lambda name: (-figures[name][1], name)):
        count, module_cells, module_registers, module_area = figures[name]
        variants = sum(1 for variant in placed if base_module(variant) == name)
        rows.append((name, module_cells, module_registers, module_area,
                     f"{count} placed, {variants} variant{'s' if variants > 1 else ''}"))
    out.append("by module, its own cells summed over every placement")
    out.extend(table(rows, cells, "module"))

    # by stage
    if stage_prefix:
        flat_cells, port_nets, _ = flatten(modules, library, level)
        if len(flat_cells) != cells:
            fail(f"the flattened tile holds {len(flat_cells)} cells against {cells} in the tree")
        group = stage_groups(flat_cells, port_nets, library, stage_prefix)
        sums = defaultdict(lambda: [0, 0, 0.0, defaultdict(int)])
        for index, cell in enumerate(flat_cells):
            entry = library[cell["cell"]]
            row = sums[group[index]]
            row[0] += 1
            row[1] += entry["kind"] == "register"
            row[2] += entry["area"]
            unit = re.sub(r"\[\d+\].*", "", cell["path"][0]) if cell["path"] else "(own cells)"
            row[3][unit] += 1
        staged = sorted(key for key in sums if isinstance(key, tuple))
        named = sorted(key for key in sums if not isinstance(key, tuple))
        rows = []
        for key in staged + named:
            count, regs, cell_area, units = sums[key]
            main = sorted(units.items(), key=lambda item: (-item[1], item[0]))[:3]
            text = ", ".join(f"{unit} {100.0 * number / count:.0f}%" for unit, number in main if 200 * number >= count)
            rows.append((f"stage {key[1]}" if isinstance(key, tuple) else key, count, regs, cell_area, text))
        out.append("")
        out.append("by pipeline stage, with these rules:")
        out.append(f"- a register's stage is the least number of registers, itself included, on a path from a "
                   f"{stage_prefix}* input pin")
        out.append("  to its data pin through logic; the search does not pass clock pins or clock gates")
        out.append("- a logic cell takes the least stage of the registers that it feeds through logic alone")
        out.append("- cells of " + " and ".join(sorted(TILE_GROUPS)) + ", and logic that feeds only their registers, "
                   "form groups of their own,")
        out.append("  although the search passes through them")
        out.append("- registers that no such path reaches, and the logic that feeds only them, form one group")
        out.append("- clock gates go with the logic that feeds only their enables, and logic that feeds only "
                   "output pins or nothing")
        out.append("  has a group of its own; the last column names the units that hold each row's cells")
        out.extend(table(rows, cells, "stage"))

    # a mismatch beyond the tolerance prints the grouped tables but writes no account, so that make stops on it
    text = "\n".join(out) + "\n"
    sys.stdout.write(text)
    if mismatch and not tolerated:
        fail(f"{level}: the grouped netlist differs from the flat synthesis by {differences[0]:+,} cells and "
             f"{differences[1]:+,} registers")
    if output:
        with open(output, "w") as handle:
            handle.write(text)


if __name__ == "__main__":
    main()
