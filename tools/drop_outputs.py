"""Copies a netlist for the equivalence check with some outputs turned into inner wires."""

import re
import sys


def main():
    source, target, *ports = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    header_end = text.index(");") + 2
    header, body = text[:header_end], text[header_end:]
    for port in ports:
        header = re.sub(r",\s*\b%s\b" % re.escape(port), "", header)
        header = re.sub(r"\b%s\b\s*,\s*" % re.escape(port), "", header)
        body, count = re.subn(r"^(\s*)output(\s+(\[\d+:\d+\]\s+)?%s\s*;)" % re.escape(port), r"\1wire\2", body, count=1,
                              flags=re.MULTILINE)
        if count != 1:
            sys.exit(f"drop_outputs: no output {port} in {source}")
    with open(target, "w") as netlist:
        netlist.write(header + body)


if __name__ == "__main__":
    main()
