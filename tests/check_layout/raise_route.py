import re
import sys

source, target, kind, limit = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])
above = limit + 1

# the first plain segment on the top layer, or via up to it, of a signal net whose name the test
# can match as it stands
if kind == "wire":
    pattern = re.compile(rf"^(\s+(?:NEW|\+ ROUTED)) M{limit} (\( \d+ \d+ \) \( [\d*]+ [\d*]+ \))$")
    replace = rf"\1 M{above} \2"
else:
    pattern = re.compile(rf"^(\s+(?:NEW|\+ ROUTED)) M{limit - 1} (\( \d+ \d+ \)) VIA{limit - 1}{limit}(\s*;?)$")
    replace = rf"\1 M{limit} \2 VIA{limit}{above}\3"

lines = open(source).read().split("\n")
in_nets, net, use, moved = False, None, None, None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    if not in_nets:
        continue
    header = re.match(r"^    - (\S+)", line)
    if header:
        net, use = header.group(1), None
    found = re.search(r"\+ USE (\w+)", line)
    if found:
        use = found.group(1)
    if use == "SIGNAL" and re.fullmatch(r"\w+", net) and pattern.match(line):
        lines[number] = pattern.sub(replace, line)
        moved = net
        break

if moved is None:
    sys.exit(f"no {kind} on M{limit} to move in {source}")
open(target, "w").write("\n".join(lines))
print(moved)
