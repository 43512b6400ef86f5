#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
ASYNC_CLEAR = re.compile(r"^DFFASR")
FEEDTHROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}


class NetlistError(Exception):
    pass


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def split_bits(expr):
    expr = expr.strip()
    if expr.startswith("{"):
        if not expr.endswith("}"):
            raise NetlistError(f"unparsed connection {expr}")
        return [clean(part) for part in re.findall(r"\\\S+\s|[^,\s{}]+", expr[1:-1])]
    return [clean(expr)]


def parse(paths):
    modules = {}
    for path in paths:
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule\b", text, flags=re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            instances = []
            assigns = []
            for statement in re.split(r";", body):
                statement = statement.strip()
                if not statement:
                    continue
                head = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                if head:
                    for port in head.group(5).split(","):
                        if head.group(2):
                            high, low = int(head.group(3)), int(head.group(4))
                            ports[clean(port)] = (head.group(1), max(high, low), min(high, low))
                        else:
                            ports[clean(port)] = (head.group(1), None, None)
                    continue
                if re.match(r"wire\b", statement):
                    continue
                if statement.startswith("assign"):
                    left, right = statement[len("assign"):].split("=", 1)
                    assigns.append((clean(left), clean(right)))
                    continue
                cell = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, flags=re.S)
                if not cell:
                    raise NetlistError(f"{path}: unparsed statement in {name}: {statement[:80]}")
                pins = {}
                for pin, expr in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", cell.group(3)):
                    pins[pin] = expr.strip()
                instances.append((cell.group(1), clean(cell.group(2)), pins))
            modules[name] = {"ports": ports, "instances": instances, "assigns": assigns}
    return modules


def scan_chains_setting(config):
    text = Path(config).read_text()
    match = re.search(r"^export\s+SCAN_CHAINS\s*=\s*(.*)$", text, flags=re.M)
    if not match:
        raise NetlistError(f"{config}: no SCAN_CHAINS")
    words = match.group(1).split()
    if len(words) % 3:
        raise NetlistError(f"{config}: SCAN_CHAINS is not a list of triples")
    return [tuple(words[i:i + 3]) for i in range(0, len(words), 3)]


class Level:
    def __init__(self, modules, name, flow_dir, added=None):
        self.name = name
        self.added = added or {}
        self.module = modules[name]
        self.modules = modules
        self.flow_dir = flow_dir
        self.drivers = {}
        self.loads = {}
        self.pins = {inst: pins for _, inst, pins in self.module["instances"]}
        alias = {}
        for left, right in self.module["assigns"]:
            alias[left] = right
        self.alias = alias
        for cell, inst, pins in self.module["instances"]:
            sub = modules.get(cell)
            for pin, expr in pins.items():
                if sub:
                    direction, high, low = sub["ports"][pin]
                    bits = split_bits(expr)
                    names = [pin] if high is None else [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                    if len(bits) != len(names):
                        raise NetlistError(f"{inst}.{pin}: {len(bits)} bits for {len(names)}")
                    for bit_name, net in zip(names, bits):
                        self.connect(net, (cell, inst, bit_name), direction == "output")
                elif expr:
                    self.connect(clean(expr), (cell, inst, pin), pin in OUTPUT_PINS)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def connect(self, net, terminal, is_output):
        net = self.resolve(net)
        if is_output:
            self.drivers[net] = terminal
        else:
            self.loads.setdefault(net, []).append(terminal)

    def input_port(self, net):
        base = re.sub(r"\[\d+\]$", "", net)
        port = self.module["ports"].get(base)
        return port is not None and port[0] == "input"

    def clock_of(self, net):
        for _ in range(200):
            net = self.resolve(net)
            if self.input_port(net):
                return net
            driver = self.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{self.name}: clock net {net} has no driver")
            cell, inst, pin = driver
            pins = self.pins[inst]
            if FEEDTHROUGH.match(cell):
                net = clean(pins["A"])
            elif CLOCK_GATE.match(cell):
                net = clean(pins["CLK"])
            else:
                raise NetlistError(f"{self.name}: clock net {net} driven by {cell} {inst}")
        raise NetlistError(f"{self.name}: clock trace too deep")

    def scan_flops(self):
        counts = {}
        for cell, inst, pins in self.module["instances"]:
            if SCAN_FLOP.match(cell):
                clock = self.clock_of(clean(pins["CLK"]))
                counts[clock] = counts.get(clock, 0) + 1
        return counts

    # Block instance pins that a port net reaches through buffers
    def block_pin(self, net):
        frontier = [self.resolve(net)]
        found = []
        for _ in range(50):
            following = []
            for item in frontier:
                for cell, inst, pin in self.loads.get(item, []):
                    if cell in self.modules:
                        found.append((cell, inst, pin))
                    elif FEEDTHROUGH.match(cell):
                        following.append(self.resolve(clean(self.pins[inst]["Y"])))
            frontier = following
            if not frontier:
                break
        return found

    def unscanned(self):
        return [(cell, inst) for cell, inst, _ in self.module["instances"]
                if SEQUENTIAL.match(cell) and not SCAN_FLOP.match(cell)]

    # The flop or block pin that drives a scan output through buffers
    def chain_end(self, port):
        net = self.resolve(port)
        for _ in range(50):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            cell, inst, pin = driver
            if FEEDTHROUGH.match(cell):
                net = self.resolve(clean(self.pins[inst]["A"]))
                continue
            return driver
        return None

    # (scan_in, scan_out, clock, length, owner) of each chain in port order.
    # The scan flops of a clock are shared among its chains as the stitching
    # shares them. A chain that enters a block takes the block's own chain.
    # Flops that an ECO stitched into a chain after the layout are added to
    # that chain alone.
    def chains(self):
        setting = scan_chains_setting(Path(self.flow_dir) / self.name / "config.mk")
        counts = self.scan_flops()
        result = {}
        per_clock = {}
        for clock, scan_in, scan_out in setting:
            per_clock.setdefault(clock, []).append((scan_in, scan_out))
        for clock, count in counts.items():
            if clock not in per_clock:
                raise NetlistError(f"{self.name}: {count} scan flops on {clock}, which has no chain")
        own_inputs = {scan_in for ports in per_clock.values() for scan_in, _ in ports}
        for scan_in in self.added:
            if scan_in not in own_inputs:
                raise NetlistError(f"{self.name}: flops are added to {scan_in}, which starts none of its own chains")
        for clock, ports in per_clock.items():
            added = sum(self.added.get(scan_in, 0) for scan_in, _ in ports)
            total = counts.get(clock, 0) - added
            if total < 0:
                raise NetlistError(f"{self.name}: {added} flops added on {clock}, which has {counts.get(clock, 0)}")
            for index, (scan_in, scan_out) in enumerate(ports):
                length = total * (index + 1) // len(ports) - total * index // len(ports) + self.added.get(scan_in, 0)
                result[scan_in] = (scan_in, scan_out, clock, length, f"{self.name} {clock}")

        _, high, low = self.module["ports"]["scan_in"]
        sub_chains = {}
        for bit in range(low, high + 1):
            scan_in = f"scan_in[{bit}]"
            if scan_in in result:
                continue
            reached = self.block_pin(scan_in)
            if len(reached) != 1 or not reached[0][2].startswith("scan_in"):
                raise NetlistError(f"{self.name}: {scan_in} reaches {len(reached)} block pins and no flop chain")
            cell, inst, pin = reached[0]
            if cell not in sub_chains:
                sub_chains[cell] = {chain[0]: chain for chain in Level(self.modules, cell, self.flow_dir).chains()}
            sub = sub_chains[cell][pin]
            result[scan_in] = (scan_in, f"scan_out[{bit}]", sub[2], sub[3], f"{inst} {pin}")
        return [result[f"scan_in[{bit}]"] for bit in range(low, high + 1)]


def main():
    parser = argparse.ArgumentParser(description="Expected scan chain lengths of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--added", action="append", default=[], metavar="SCAN_IN=COUNT",
                        help="flops that an ECO stitched into the top's chain at SCAN_IN after the layout")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    try:
        added = {}
        for item in args.added:
            match = re.fullmatch(r"(scan_in\[\d+\])=(\d+)", item)
            if not match or int(match.group(2)) == 0:
                raise NetlistError(f"--added {item}: expected scan_in[N]=COUNT with COUNT above 0")
            added[match.group(1)] = added.get(match.group(1), 0) + int(match.group(2))
        modules = parse(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        level = Level(modules, args.top, args.flow_dir, added)
        for scan_in, count in sorted(added.items()):
            print(f"{args.top}: {count} flops added to the chain at {scan_in} after the layout")
        chains = level.chains()
        levels = [level] + [Level(modules, name, args.flow_dir) for name in sorted(modules) if name != args.top]
        counts = {item.name: item.scan_flops() for item in levels}
    except (NetlistError, KeyError, OSError) as error:
        print(f"SCAN PLAN FAIL: {error}")
        return 1

    # Scan flops of the level and of its blocks
    expected_total = 0
    failed = False
    for item in levels:
        instances = 1 if item is level else sum(cell == item.name for cell, _, _ in level.module["instances"])
        for clock, count in sorted(counts[item.name].items()):
            print(f"{item.name}: {count} scan flops on {clock}" + (f", {instances} instances" if item is not level else ""))
            expected_total += instances * count
        for cell, inst in item.unscanned():
            if ASYNC_CLEAR.match(cell):
                print(f"{item.name}: {inst} ({cell}) has an asynchronous clear and no scan")
            else:
                print(f"SCAN PLAN FAIL: {item.name}: {inst} ({cell}) is a flop without scan")
                failed = True

    # Chains and the flop at the end of each of the level's own chains
    for scan_in, scan_out, clock, length, owner in chains:
        end = level.chain_end(scan_out)
        if end is None:
            ending = "no driver found"
        elif end[1] and SCAN_FLOP.match(end[0]):
            ending = f"ends at {end[1]}"
        else:
            ending = f"ends at {end[1]} {end[2]}"
        print(f"chain {scan_in} -> {scan_out}: {length} flops expected ({owner}), {ending}")
        if end is not None and "meta" in end[1] and SCAN_FLOP.match(end[0]):
            print(f"WARNING: {scan_out} is driven by a synchronizer's first stage")

    total = sum(chain[3] for chain in chains)
    print(f"{total} flops on {len(chains)} chains, {expected_total} scan flops in the netlist")
    if total != expected_total:
        print("SCAN PLAN FAIL: the chains do not hold every scan flop")
        failed = True
    if failed:
        return 1
    words = [f"+chains={len(chains)}"] + [f"+length{index}={chain[3]}" for index, chain in enumerate(chains)]
    Path(args.plusargs).write_text(" ".join(words) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
