# Sourced by the cases that damage a copy of a gate-level netlist, with the
# netlist and the copy as the first two arguments. edit_netlist runs the
# Python on its standard input after the part below, with any further
# arguments in its list arguments.
set -eu
netlist=$1
copy=$2

IFS= read -r -d '' netlist_python <<'PYTHON' || true
import re, sys
source, target = sys.argv[1], sys.argv[2]
arguments = sys.argv[3:]
text = open(source).read()

# STATEMENTS
# Groups: cell, instance name (escaped or plain), pin list
statement = re.compile(r"\n\s*(\w+)\s+(\\\S+\s|\S+)\s*\(((?:\\\S+\s|[^;])*?)\);")
flop = re.compile(r"\n\s*(SDFH\w+)\s+(\\\S+\s|\S+)\s*\(((?:\\\S+\s|[^;])*?)\);")
flops = list(flop.finditer(text))
pin = r"\.{}\(((?:\\\S+\s|[^()])*)\)"

def name(cell):
    return cell.group(2).strip()

def pick(cells, index):
    if len(cells) <= index:
        sys.exit(f"{source}: {len(cells)} scan flops, none at index {index}")
    return cells[index]

# Each change is a statement and its new text.
def write(*changes):
    edited = text
    for cell, new in sorted(changes, key=lambda change: change[0].start(), reverse=True):
        edited = edited[:cell.start()] + new + edited[cell.end():]
    open(target, "w").write(edited)

PYTHON

edit_netlist() {
  python3 -c "$netlist_python$(cat)" "$netlist" "$copy" "$@"
}
