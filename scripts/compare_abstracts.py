"""Holds an abstract to another's outline and pins: the same size, the same pin names, and for each pin the
same use and the same shapes on the same layers."""

import re
import sys


def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
    if not size:
        sys.exit(f"abstract: no SIZE in {path}")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        use = re.search(r"USE (\w+)", match.group(2))
        shapes = []
        layer = None
        for line in match.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value), 3) for value in found.groups())))
        pins[match.group(1)] = (use.group(1) if use else None, sorted(shapes))
    if not pins:
        sys.exit(f"abstract: no pins in {path}")
    return (float(size.group(1)), float(size.group(2))), pins


def main():
    lef, reference = sys.argv[1:]
    size, pins = read_lef(lef)
    reference_size, reference_pins = read_lef(reference)
    failures = []
    if size != reference_size:
        failures.append(f"size {size[0]} x {size[1]}, released {reference_size[0]} x {reference_size[1]}")
    for name in sorted(set(pins) | set(reference_pins)):
        if name not in pins:
            failures.append(f"pin {name} missing")
        elif name not in reference_pins:
            failures.append(f"pin {name} added")
        elif pins[name] != reference_pins[name]:
            failures.append(f"pin {name} differs")
    for failure in failures[:20]:
        print(f"abstract: FAIL {failure}")
    if failures:
        print(f"abstract: {len(failures)} differences from {reference}")
        sys.exit(1)
    print(f"abstract: outline and {len(pins)} pins equal to {reference}")


if __name__ == "__main__":
    main()
