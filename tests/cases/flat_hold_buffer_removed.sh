#!/usr/bin/env bash
# Deliberate test bug: the hold buffer nearest the end of the worst hold path
# that has one is taken out of a copy of the tile's netlist and SPEF, with its
# two nets joined, which the flat timing check must reject.
set -eu
report=$1
netlist=$2
spef=$3
python3 - "$report" "$netlist" "$spef" <<'PYTHON'
import re, sys
report, netlist, spef = sys.argv[1:]

# BUFFER
buffer = None
for path in open(report).read().split("Startpoint:")[1:]:
    arrival = path.split("data arrival time")[0]
    found = re.findall(r"[v^] (?:\S+/)?(hold\d+)/Y \(", arrival)
    if found:
        buffer = found[-1]
        break
if buffer is None:
    sys.exit("no hold buffer on the paths of " + report)

# NETLIST
text = open(netlist).read()
cell = re.compile(r"\n\s*\S+ " + buffer + r" \(\.A\(([\w$]+)\),\s*\.Y\(([\w$]+)\)\);")
match = cell.search(text)
if not match:
    sys.exit(f"{buffer} not found as a plain buffer in {netlist}")
net_in, net_out = match.groups()
text = text[:match.start()] + text[match.end():]
text, declared = re.subn(r"\n\s*wire " + re.escape(net_out) + ";", "", text)
if declared != 1 or re.search(r"\b(input|output)\b[^;]*\b" + re.escape(net_out) + r"\b", text):
    sys.exit(f"{net_out} is not a plain wire in {netlist}")
text = re.sub(r"(?<![\w$])" + re.escape(net_out) + r"(?![\w$])", net_in, text)
open(netlist, "w").write(text)

# PARASITICS
# The output net's nodes are renumbered into the input net, and the buffer's
# two pins become inner nodes joined by a short, so every coupling stays.
text = open(spef).read()
names = dict((name, index) for index, name in re.findall(r"^(\*\d+) (\S+)$", text, re.M))
if not all(name in names for name in (buffer, net_in, net_out)):
    sys.exit(f"{buffer}, {net_in} or {net_out} missing from {spef}")
key_buffer, key_in, key_out = names[buffer], names[net_in], names[net_out]
inner_in = [int(k) for k in re.findall(re.escape(key_in) + r":(\d+)\b", text)]
inner_out = [int(k) for k in re.findall(re.escape(key_out) + r":(\d+)\b", text)]
offset = max(inner_in, default=0)
node_a = f"{key_in}:{offset + max(inner_out, default=0) + 1}"
node_y = f"{key_in}:{offset + max(inner_out, default=0) + 2}"
text = re.sub(re.escape(key_out) + r":(\d+)\b", lambda m: f"{key_in}:{offset + int(m.group(1))}", text)
text = re.sub(re.escape(key_buffer) + r":A\b", node_a, text)
text = re.sub(re.escape(key_buffer) + r":Y\b", node_y, text)

def block(key):
    found = re.search(r"^\*D_NET " + re.escape(key) + r" (\S+)\n(.*?)^\*END\n", text, re.M | re.S)
    if not found:
        sys.exit(f"no D_NET {key} in {spef}")
    return found

def sections(body):
    parts = dict(re.findall(r"^\*(CONN|CAP|RES)\n(.*?)(?=^\*(?:CONN|CAP|RES)\n|\Z)", body, re.M | re.S))
    return [[line for line in parts.get(name, "").splitlines() if line.strip()] for name in ("CONN", "CAP", "RES")]

first, second = block(key_in), block(key_out)
conn_in, cap_in, res_in = sections(first.group(2))
conn_out, cap_out, res_out = sections(second.group(2))
conn = [line for line in conn_in + conn_out if line.split()[1] not in (node_a, node_y)]
caps = [" ".join(line.split()[1:]) for line in cap_in + cap_out]
resistors = [" ".join(line.split()[1:]) for line in res_in + res_out] + [f"{node_a} {node_y} 0.001"]
total = float(first.group(1)) + float(second.group(1))
merged = f"*D_NET {key_in} {total:g}\n*CONN\n" + "\n".join(conn) + "\n*CAP\n"
merged += "".join(f"{n} {line}\n" for n, line in enumerate(caps, 1))
merged += "*RES\n" + "".join(f"{n} {line}\n" for n, line in enumerate(resistors, 1)) + "*END\n"
spans = sorted([first.span(), second.span()])
text = text[:spans[0][0]] + merged + text[spans[0][1]:spans[1][0]] + text[spans[1][1]:]
open(spef, "w").write(text)
print(f"removed {buffer} between {net_in} and {net_out}")
PYTHON
