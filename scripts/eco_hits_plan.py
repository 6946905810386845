"""Plan of the hit counter's ECO on the routed top: the new cells and their connections.

The register file's new logic (hit events, hit count, the HITS counter and its clock gate) is taken
from the patched synthesis as the fan-in cones of its new registers, cut at registers and at the
reset tree. Each copied cell is placed where the matching cell of the UPDATES logic stands in the
routed top, found by walking both cones from registers that pair by name. The banks' hit decision
and the read port are small and written out here. Nets of the routed top are found by query on its
netlist, and the read hit of each bank by simulating the candidates in the merge stage's cone.

Environment: SYNTH (patched synthesized netlist), BASE (netlist of the routed top), LIBS (Liberty
files), OUT (Tcl plan for the layout script).
"""
import gzip
import os
import random
import re
import sys
from collections import defaultdict

BANKS = 8
HITS_INDEX = 6
UPDATES_INDEX = 4
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}


def fail(message):
    sys.exit(f"eco plan: {message}")


# cell functions

def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, cell in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[cell.end():end]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                tail = body[pin.end():pin.end() + 4000]
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", tail.split("pin (")[0])
                if function:
                    pins[pin.group(1)] = function.group(1)
            functions[cell.group(1)] = pins
    return functions


def to_python(expression):
    expression = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return expression.replace("^", " != ")


# netlists

class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.cells = {}
        pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for match in pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "assign", "inout"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip() for bit in net.strip("{}").split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net
            self.cells[name.lstrip("\\")] = (master, pins)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, name):
        return self.cells[name][0]

    def pin_net(self, name, pin):
        if name not in self.cells:
            fail(f"no cell {name}")
        return self.cells[name][1][pin]


def family(master):
    return re.sub(r"x\w*?_ASAP7_75t_[RLS]$", "", master.replace("SDFH", "DFFHQN"))


def is_buffer(master):
    return master.startswith("BUF")


def is_register(master):
    return master.startswith(("DFF", "SDFH", "ICG"))


# the reset tree: nets reached from the reset register through buffers and inverters, with parity

def reset_tree(netlist, register):
    parity = {}
    front = [(netlist.pin_net(register, "QN"), 0)]
    while front:
        net, odd = front.pop()
        if net in parity:
            continue
        parity[net] = odd
        for name, pin in netlist.loads[net]:
            master = netlist.master(name)
            if is_buffer(master) or master.startswith("INV"):
                front.append((netlist.pin_net(name, "Y"), odd ^ master.startswith("INV")))
    return parity


RESET_REGISTER = "u_reset.core_pipe[2]$_DFF_P_"


def mirror_register(name):
    for new, old in ((r"u_regfile\.hit_event", "u_regfile.update_event"),
                     (r"u_regfile\.hit_count", "u_regfile.update_count"),
                     (rf"u_regfile\.g_counter\[{HITS_INDEX}\]", f"u_regfile.g_counter[{UPDATES_INDEX}]"),
                     (r"(u_bank\d)\.ev_hit", r"\1.ev_update"),
                     (r"(u_bank\d)\.write_hit", r"\1.write_kind[0]")):
        if re.match(new, name):
            return re.sub(new, old, name)
    return None


def new_register(name):
    return mirror_register(name) is not None


def output_net(name):
    return "eco_hits_" + re.sub(r"\W", "_", name)


# register file cones from the patched synthesis

def register_file_cones(synth, base):
    reset = reset_tree(synth, RESET_REGISTER)
    registers = sorted(name for name in synth.cells
                       if re.match(rf"u_regfile\.(hit_event|hit_count|g_counter\[{HITS_INDEX}\])", name))
    cells = {}
    refs = {}

    def ref(net):
        if net in refs:
            return refs[net]
        if net in reset:
            refs[net] = ("reset", reset[net])
            return refs[net]
        if net not in synth.driver:
            fail(f"net {net} of the new logic has no driver in the patched synthesis")
        name, pin = synth.driver[net]
        master = synth.master(name)
        if is_register(master):
            if not new_register(name):
                fail(f"the new logic reads the register {name}, which the plan does not map")
            refs[net] = ("new", output_net(name))
            return refs[net]
        refs[net] = ("new", "eco_hits_" + net.strip("_").lstrip("\\"))
        if name not in cells:
            cells[name] = None
            connections = []
            for other, other_net in synth.cells[name][1].items():
                connections.append((other, ref(other_net)))
            cells[name] = (master, connections)
        return refs[net]

    flops = []
    for name in registers:
        master, pins = synth.cells[name]
        if master.startswith("ICG"):
            flops.append((name, master, [("ENA", ref(pins["ENA"])), ("GCLK", ("new", "eco_hits_counter_clock"))]))
        else:
            flops.append((name, master, [("D", ref(pins["D"])), ("QN", ("new", output_net(name)))]))
    return flops, cells, refs


# pairs of cells of the new cones and of the UPDATES cones in the routed top

def pair_cones(synth, base, flops, cells):
    pairs = {}

    def skip_buffers(net):
        while net in base.driver:
            name, pin = base.driver[net]
            if not is_buffer(base.master(name)):
                return name, pin
            net = base.pin_net(name, "A")
        return None, None

    def visit(new_name, old_name):
        if new_name in pairs or new_name not in cells or old_name is None:
            return
        new_master, new_pins = synth.cells[new_name]
        old_master, old_pins = base.cells[old_name]
        if family(new_master) != family(old_master) or set(new_pins) != set(old_pins):
            return
        pairs[new_name] = old_name
        for pin, net in new_pins.items():
            if pin in OUTPUT_PINS or net not in synth.driver:
                continue
            driver = synth.driver[net][0]
            old_driver, _ = skip_buffers(old_pins[pin])
            if old_driver is not None:
                visit(driver, old_driver)

    for name, master, _ in flops:
        mirror = mirror_register(name)
        pin = "ENA" if master.startswith("ICG") else "D"
        net = synth.pin_net(name, pin)
        if net not in synth.driver:
            continue
        old_driver, _ = skip_buffers(base.pin_net(mirror, pin))
        if old_driver is not None:
            visit(synth.driver[net][0], old_driver)
    return pairs


# the read hit of each bank, by simulation of the merge stage's cone

def cone_sources(netlist, net, limit, memo):
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    if net not in netlist.driver:
        memo[net] = frozenset([("net", net)])
        return memo[net]
    name, pin = netlist.driver[net]
    master = netlist.master(name)
    if is_register(master) or master.startswith("fake") or limit == 0:
        memo[net] = frozenset([(name, pin)])
        return memo[net]
    sources = set()
    for other, other_net in netlist.cells[name][1].items():
        if other not in OUTPUT_PINS and other_net not in ("VDD", "VSS"):
            sources |= cone_sources(netlist, other_net, limit - 1, memo)
    memo[net] = frozenset(sources)
    return memo[net]


def evaluate(netlist, functions, net, values, memo):
    if net in values:
        return values[net]
    if net in memo:
        return memo[net]
    name, pin = netlist.driver[net]
    master, pins = netlist.cells[name]
    expression = functions[master][pin]
    inputs = {}
    for other in set(re.findall(r"[A-Za-z_]\w*", expression)):
        inputs[other] = evaluate(netlist, functions, pins[other], values, memo)
    memo[net] = bool(eval(to_python(expression), {}, inputs))
    return memo[net]


# kinds of net that the hit can be built from, with the cells that each needs
READ_HIT, READ_MISS, UNFORWARDED_HIT, UNFORWARDED_MISS = "read_hit", "read_miss", "unforwarded_hit", "unforwarded_miss"
COST = {UNFORWARDED_MISS: 1, READ_HIT: 2, UNFORWARDED_HIT: 2, READ_MISS: 3}


def find_hit_term(base, functions, bank):
    prefix = f"u_bank{bank}"
    victim = f"{prefix}.victim_valid$_DFF_P_"
    sram = f"{prefix}.u_sram.u_ram"
    tag_flops = [f"{prefix}.merge_tag[{bit}]$_DFF_P_" for bit in range(11)]
    update_flop = f"{prefix}.merge_update$_DFF_P_"
    forward_flop = f"{prefix}.forward$_DFF_P_"
    ram_pins = {base.pin_net(sram, f"rd_out[{bit}]"): bit for bit in range(48, 60)}

    # candidates: nets of the victim flag's cone fed by the tag compare alone, or with the forward flag
    memo = {}
    candidates = []
    front = [base.pin_net(victim, "D")]
    seen = set()
    while front:
        net = front.pop()
        if net in seen or net not in base.driver:
            continue
        seen.add(net)
        name, pin = base.driver[net]
        master = base.master(name)
        if is_register(master) or master.startswith("fake"):
            continue
        sources = cone_sources(base, net, 12, memo)
        tag_sources = {source for source in sources if source[0] in tag_flops + [update_flop]}
        ram_sources = {source for source in sources if source[0] == "net" and source[1] in ram_pins}
        others = sources - tag_sources - ram_sources - {(forward_flop, "QN")}
        if len(tag_sources) == 12 and len(ram_sources) == 12 and not others:
            candidates.append(net)
        for other, other_net in base.cells[name][1].items():
            if other not in OUTPUT_PINS:
                front.append(other_net)
    if not candidates:
        fail(f"bank {bank}: no net in the merge stage's cone is fed by the tag compare alone")

    # the function of each candidate, from random vectors
    generator = random.Random(bank)
    vectors = []
    for trial in range(600):
        tag = generator.getrandbits(11)
        read_tag = tag if trial % 2 else generator.getrandbits(11)
        values = {base.pin_net(flop, "QN"): not (tag >> bit) & 1 for bit, flop in enumerate(tag_flops)}
        update = generator.random() < 0.8
        valid = generator.random() < 0.8
        forward = generator.random() < 0.5
        values[base.pin_net(update_flop, "QN")] = not update
        values[base.pin_net(forward_flop, "QN")] = not forward
        for ram_net, bit in ram_pins.items():
            values[ram_net] = bool((read_tag >> (bit - 48)) & 1) if bit < 59 else valid
        read_hit = update and valid and read_tag == tag
        vectors.append((values, {READ_HIT: read_hit, READ_MISS: not read_hit,
                                 UNFORWARDED_HIT: read_hit and not forward,
                                 UNFORWARDED_MISS: not (read_hit and not forward)}))
    results = []
    for net in candidates:
        kinds = set(COST)
        for values, expected in vectors:
            value = evaluate(base, functions, net, values, {})
            kinds = {kind for kind in kinds if expected[kind] == value}
            if not kinds:
                break
        for kind in kinds:
            results.append((COST[kind], is_buffer(base.master(base.driver[net][0])), net, kind))
    if not results:
        fail(f"bank {bank}: no candidate net computes the read hit")
    results.sort()
    return results[0][2], results[0][3]


def main():
    functions = read_functions(os.environ["LIBS"].split())
    synth = Netlist(os.environ["SYNTH"])
    base = Netlist(os.environ["BASE"])
    lines = ["# generated by scripts/eco_hits_plan.py from the patched synthesis and the routed top; do not edit"]

    # register file
    flops, cells, refs = register_file_cones(synth, base)
    pairs = pair_cones(synth, base, flops, cells)
    print(f"eco plan: register file: {len(flops)} registers and gates, {len(cells)} cells of logic, "
          f"{len(pairs)} placed beside their UPDATES twins")

    def tcl_ref(value):
        return "{" + " ".join(str(item) for item in value) + "}"

    for name, master, connections in flops:
        body = " ".join(f"{pin} {tcl_ref(value)}" for pin, value in connections)
        lines.append(f"lappend eco_registers [list {{{name}}} {master} {{{mirror_register(name)}}} {{{body}}}]")
    for index, (name, (master, connections)) in enumerate(sorted(cells.items())):
        body = " ".join(f"{pin} {tcl_ref(value)}" for pin, value in connections)
        twin = pairs.get(name, "")
        lines.append(f"lappend eco_cells [list eco_hits_regfile_{index} {master} {{{twin}}} {{{body}}}]")

    # banks
    for bank in range(BANKS):
        prefix = f"u_bank{bank}"
        term, kind = find_hit_term(base, functions, bank)
        print(f"eco plan: bank {bank}: hit built from net {term} ({kind.replace('_', ' ')})")
        forward = ("pin", f"{prefix}.forward$_DFF_P_", "QN")
        forward_hit = ("pin", f"{prefix}.forward_hit$_DFF_P_", "QN")
        write_valid = ("pin", f"{prefix}.write_valid$_DFF_P_", "QN")
        twin = base.driver[term][0]

        def cell(suffix, master, body):
            lines.append(f"lappend eco_cells [list eco_hits_bank{bank}_{suffix} {master} {{{twin}}} {{{body}}}]")

        # hit = forward ? forward_hit : read_hit, with the flags' inverted outputs
        unforwarded_miss = ("net", term)
        if kind == READ_MISS:
            cell("read", "INVx1_ASAP7_75t_R", f"A {tcl_ref(('net', term))} Y {{new eco_hits_bank{bank}_read_hit}}")
            term, kind = f"eco_hits_bank{bank}_read_hit", READ_HIT
        if kind == READ_HIT:
            hit_read = ("new", term) if term.startswith("eco_hits") else ("net", term)
            cell("select", "NAND2x1_ASAP7_75t_R",
                 f"A {tcl_ref(forward)} B {tcl_ref(hit_read)} Y {{new eco_hits_bank{bank}_select}}")
            unforwarded_miss = ("new", f"eco_hits_bank{bank}_select")
        elif kind == UNFORWARDED_HIT:
            cell("select", "INVx1_ASAP7_75t_R", f"A {tcl_ref(('net', term))} Y {{new eco_hits_bank{bank}_select}}")
            unforwarded_miss = ("new", f"eco_hits_bank{bank}_select")
        cell("hit", "OAI21x1_ASAP7_75t_R",
             f"A1 {tcl_ref(forward)} A2 {tcl_ref(forward_hit)} B {tcl_ref(unforwarded_miss)} Y {{new eco_hits_bank{bank}_hit}}")
        write_hit = f"{prefix}.write_hit$_DFF_P_"
        lines.append(f"lappend eco_registers [list {{{write_hit}}} DFFHQNx1_ASAP7_75t_R {{{mirror_register(write_hit)}}} "
                     f"{{D {{new eco_hits_bank{bank}_hit}} QN {{new eco_hits_bank{bank}_write_hit}}}}]")
        # ev_hit = write_valid & write_hit, cleared by reset
        event = f"{prefix}.ev_hit$_DFF_P_"
        lines.append(f"lappend eco_cells [list eco_hits_bank{bank}_event NOR3x1_ASAP7_75t_R {{{base.driver[base.pin_net(mirror_register(event), 'D')][0]}}} "
                     f"{{A {tcl_ref(write_valid)} B {{new eco_hits_bank{bank}_write_hit}} C {{reset 1}} "
                     f"Y {{new eco_hits_bank{bank}_event}}}}]")
        lines.append(f"lappend eco_registers [list {{{event}}} DFFHQNx1_ASAP7_75t_R {{{mirror_register(event)}}} "
                     f"{{D {{new eco_hits_bank{bank}_event}} QN {{new {output_net(event)}}}}}]")

    # the reset polarity that the synthesis gave the event register: active low at even parity
    reset = reset_tree(synth, RESET_REGISTER)
    master, pins = synth.cells["u_bank0.ev_hit$_DFF_P_"]
    gate, _ = synth.driver[pins["D"]]
    parities = {reset[net] for pin, net in synth.cells[gate][1].items() if net in reset}
    if parities != {0} or not synth.master(gate).startswith("AND"):
        fail("the event register's reset is not an AND with the even reset net, as the plan assumes")

    # read port: HITS at word 10 ORed into the read word. The read word's crossing path from the
    # address register had a few picoseconds in hand, so its cells are LVT.
    address = {bit: ("pin", f"u_reg_front.address_pin[{bit}]$_DFF_P_", "QN") for bit in range(2, 16)}
    # the decode stands by the address register at the pins, and one wire takes the word's match
    # to the read word
    read_twin = ""
    groups = [(2, 4, 6, 7), (8, 9, 10, 11), (12, 13, 14, 15)]
    for index, bits in enumerate(groups):
        body = " ".join(f"{pin} {tcl_ref(address[bit])}" for pin, bit in zip("ABCD", bits))
        lines.append(f"lappend eco_cells [list eco_hits_word_{index} AND4x1_ASAP7_75t_R {{{read_twin}}} "
                     f"{{{body} Y {{new eco_hits_word_{index}}}}}]")
    lines.append(f"lappend eco_cells [list eco_hits_word_3 NOR2x1_ASAP7_75t_R {{{read_twin}}} "
                 f"{{A {tcl_ref(address[3])} B {tcl_ref(address[5])} Y {{new eco_hits_word_3}}}}]")
    lines.append(f"lappend eco_cells [list eco_hits_word_4 AND4x1_ASAP7_75t_R {{{read_twin}}} "
                 f"{{A {{new eco_hits_word_0}} B {{new eco_hits_word_1}} C {{new eco_hits_word_2}} D {{new eco_hits_word_3}} "
                 f"Y {{new eco_hits_word}}}}]")
    lines.append(f"lappend eco_cells [list eco_hits_word_5 INVx1_ASAP7_75t_R {{{read_twin}}} "
                 f"{{A {{new eco_hits_word}} Y {{new eco_hits_other_word}}}}]")
    for bit in range(32):
        value = f"u_regfile.g_counter[{HITS_INDEX}].value[{bit}]$_DFF_P_"
        flop = f"u_regfile.read_data[{bit}]$_DFF_P_"
        lines.append(f"lappend eco_cells [list eco_hits_read_{bit} NOR2x1_ASAP7_75t_L {{{flop}}} "
                     f"{{A {{new eco_hits_other_word}} B {{new {output_net(value)}}} Y {{new eco_hits_read_{bit}}}}}]")
        lines.append(f"lappend eco_cells [list eco_hits_merge_{bit} OR2x2_ASAP7_75t_L {{{flop}}} "
                     f"{{A {{pin {flop} D}} B {{new eco_hits_read_{bit}}} Y {{new eco_hits_merge_{bit}}}}}]")
        lines.append(f"lappend eco_rewire [list {{{flop}}} D {{new eco_hits_merge_{bit}}}]")

    with open(os.environ["OUT"], "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco plan: {sum(1 for line in lines if 'eco_cells' in line)} cells of logic and "
          f"{sum(1 for line in lines if 'eco_registers' in line)} registers and gates written to {os.environ['OUT']}")


if __name__ == "__main__":
    main()
