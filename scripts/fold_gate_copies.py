"""Fold the layout's clock-gate copies back into their originals, for the equivalence proof.

The top's clock tree stage splits a clock gate over many registers into copies named
ORIGINAL_splitN, each over a share of the registers (split_clock_gates in the top's setup). A copy
stands for its gate only if its clock, enable and test enable are the same functions as the
gate's. Repair may rebuild and copy the logic in front of them, so the script compares functions:
each pin's cone of combinational cells, by their Liberty functions, back to registers, macros and
ports (and copies' outputs taken as their originals'), for every value of those sources, and fails
if any differs or if a cone has more than MAX_SOURCES sources. It then removes each copy and joins
its output net to its original's, so that the proof compares one gate with the RTL's one gate.

usage: fold_gate_copies.py NETLIST_IN NETLIST_OUT LIBERTY...
"""
import gzip
import re
import sys

MAX_SOURCES = 20
CURRENT = ""
GATE = re.compile(r"^ICG[A-Za-z0-9]*_ASAP7_75t_[RLS]L?$")
COPY = re.compile(r"^(.*)_split(\d+)$")
STATEMENT = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(text):
    print(f"fold: {text}")
    sys.exit(1)


def net_name(text):
    return text.strip()


def read_functions(paths):
    """Combinational cells: {cell: {output pin: Python expression over input pins}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = block.split(")", 1)[0].strip().strip('"')
            if re.search(r"\b(ff|latch|statetable)\s*\(", block) or "clock_gating_integrated_cell" in block:
                continue
            pins = {}
            for pin, pin_body in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", block, re.S):
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if function and re.search(r"direction\s*:\s*output", pin_body):
                    pins[pin] = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            if pins:
                functions[name] = pins
    return functions


def main():
    if len(sys.argv) < 4:
        fail("usage: fold_gate_copies.py NETLIST_IN NETLIST_OUT LIBERTY...")
    functions = read_functions(sys.argv[3:])
    text = open(sys.argv[1]).read()
    head, sep, rest = text.partition(");")
    if not sep:
        fail("no module header found")
    body, sep, tail = rest.rpartition("endmodule")
    if not sep:
        fail("no endmodule found")
    statements = body.split(";")

    instances = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match or match.group(1) in ("wire", "input", "output", "inout", "assign", "reg"):
            continue
        cell, name, connections = match.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(connections)}
        instances[name] = (cell, pins, index)

    # the combinational cell that drives each net, and which pin
    driver_of = {}
    for name, (cell, pins, index) in instances.items():
        for pin, expression in functions.get(cell, {}).items():
            if pin in pins:
                driver_of[pins[pin]] = (name, pin)

    gates = {name: entry for name, entry in instances.items() if GATE.match(entry[0])}
    copies = {}
    for name in gates:
        match = COPY.match(name.lstrip("\\"))
        if not match:
            continue
        candidates = [match.group(1), "\\" + match.group(1)]
        found = [candidate for candidate in candidates if candidate in gates]
        if not found:
            fail(f"{name} has no original gate {match.group(1)}")
        original = found[0]
        copies[name] = original
    if not copies:
        open(sys.argv[2], "w").write(text)
        print("fold: no clock gate copies")
        return

    joined = {}
    for copy, original in copies.items():
        joined[gates[copy][1]["GCLK"]] = gates[original][1]["GCLK"]

    def cone_nets(net):
        """Every net in the combinational cone of net."""
        found = set()
        waiting = [net]
        while waiting:
            current = waiting.pop()
            current = joined.get(current, current)
            if current in found:
                continue
            found.add(current)
            if current in driver_of:
                name, pin = driver_of[current]
                waiting.extend(input_net for input_pin, input_net in instances[name][1].items() if input_pin != pin)
        return found

    def cone(net, sources, cuts, seen, root_cut=False):
        """An expression for net over the names in sources, cut at the nets in cuts."""
        net = joined.get(net, net)
        if net in ("1'b0", "1'b1"):
            return net[-1]
        if net not in driver_of or (net in cuts and (seen or root_cut)):
            if net not in sources:
                sources[net] = f"s{len(sources)}"
                if len(sources) > MAX_SOURCES:
                    fail(f"a cone has more than {MAX_SOURCES} sources, near {net} ({CURRENT})")
            return sources[net]
        if net in seen:
            fail(f"a combinational loop through {net}")
        name, pin = driver_of[net]
        cell, pins, index = instances[name]
        expression = functions[cell][pin]
        inner = {input_pin: cone(input_net, sources, cuts, seen | {net})
                 for input_pin, input_net in pins.items() if input_pin != pin}
        return "(" + re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: inner.get(m.group(1), m.group(1)), expression) + ")"

    def same_function(first, second):
        # nets that both cones share are cut and taken as free sources, which can only make
        # functions that are equal look different, never the other way
        first_nets = cone_nets(first)
        second_nets = cone_nets(second)
        cuts = first_nets & second_nets
        sources = {}
        # a root is cut too where it lies in the other cone, as when one pin takes the other's net
        one = cone(first, sources, cuts, frozenset(), joined.get(first, first) in second_nets)
        two = cone(second, sources, cuts, frozenset(), joined.get(second, second) in first_nets)
        count = len(sources)
        width = 1 << count
        mask = (1 << width) - 1
        values = {}
        for position, name in enumerate(sources.values()):
            # bit k of source i is bit i of the assignment k
            block = (1 << (1 << position)) - 1
            pattern = 0
            for start in range(1 << position, width, 2 << position):
                pattern |= block << start
            values[name] = pattern
        values["0"] = 0
        values["1"] = mask
        return eval(one, {}, values) & mask == eval(two, {}, values) & mask, sources

    for copy, original in sorted(copies.items()):
        for pin in ("CLK", "ENA", "SE"):
            mine = gates[copy][1].get(pin)
            theirs = gates[original][1].get(pin)
            if mine is None or theirs is None:
                fail(f"{copy} or {original} has no {pin} connection")
            global CURRENT
            CURRENT = f"{copy} {pin}"
            same, sources = same_function(mine, theirs)
            if not same:
                fail(f"{copy} takes a {pin} unlike its original {original}'s, over {', '.join(sources)}")

    # drop the copies and their output wires, and give their loads the original's output
    dropped = {gates[copy][2] for copy in copies}
    renames = {}
    for copy, original in copies.items():
        renames[gates[copy][1]["GCLK"]] = gates[original][1]["GCLK"]
    kept = []
    for index, statement in enumerate(statements):
        if index in dropped:
            continue
        declared = re.match(r"\s*wire\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*$", statement)
        if declared and declared.group(1) in renames:
            continue
        kept.append(statement)
    out = ";".join(kept)
    for old, new in renames.items():
        if old.startswith("\\"):
            out = out.replace(old + " ", new + " ")
        else:
            out = re.sub(r"(?<![\w$\\])" + re.escape(old) + r"(?![\w$])", new, out)
    open(sys.argv[2], "w").write(head + ");" + out + "endmodule" + tail)
    print(f"fold: {len(copies)} clock gate copies folded into {len(set(copies.values()))} gates, "
          "each with the clock, enable and test enable of its original")


if __name__ == "__main__":
    main()
