"""Turn output ports of a flat netlist into plain wires"""

import argparse
import re
import sys


def strip(text, names):
    header_end = text.index(");")
    header = text[:header_end]
    body = text[header_end:]
    for name in names:
        pattern = re.compile(r"(,\s*\\?%s\b)|(\b%s\s*,)" % (re.escape(name), re.escape(name)))
        header, count = pattern.subn("", header, count=1)
        if count != 1:
            raise SystemExit(f"strip_port: port {name} not found in the module header")
        declaration = re.compile(r"output\s+(\[\d+:\d+\]\s+)?%s\s*;" % re.escape(name))
        body, count = declaration.subn(lambda match: "wire " + (match.group(1) or "") + name + ";", body, count=1)
        if count != 1:
            raise SystemExit(f"strip_port: no output declaration of {name}")
    return header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    with open(args.netlist) as handle:
        text = handle.read()
    with open(args.output, "w") as handle:
        handle.write(strip(text, args.port))
    print(f"strip_port: {', '.join(args.port)} taken off {args.netlist}")


if __name__ == "__main__":
    sys.exit(main())
