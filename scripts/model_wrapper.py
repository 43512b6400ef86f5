import argparse
import re
import sys

DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)


def main():
    parser = argparse.ArgumentParser(description="Write a netlist that holds a block's timing view as its one instance.")
    parser.add_argument("netlist", help="the block's own netlist, for its ports")
    parser.add_argument("--top", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    text = open(args.netlist).read()
    found = re.search(rf"\bmodule\s+{re.escape(args.top)}\s*\((.*?)\);(.*?)\bendmodule\b", text, re.S)
    if not found:
        print(f"FAIL {args.netlist}: no module {args.top}")
        return 1
    ports = [name.strip() for name in found.group(1).split(",")]
    declared = {}
    for direction, width, names in DECLARATION.findall(found.group(2)):
        for name in names.split(","):
            declared[name.strip()] = (direction, width)
    missing = [port for port in ports if port not in declared]
    if missing:
        print(f"FAIL {args.netlist}: no direction for {', '.join(missing[:5])}")
        return 1
    lines = [f"module {args.top}_model ({', '.join(ports)});"]
    for port in ports:
        direction, width = declared[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    lines.append(f"  {args.top} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
