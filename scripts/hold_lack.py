#!/usr/bin/env python3
"""How much each repair step's timer overstates hold slack against sign-off's parasitics at FF, on the
pins within a window of a hold miss, from the pin files that hold_lack.tcl writes."""

import argparse
import sys
from pathlib import Path

SOURCES = ["placement", "groute", "extract"]


def read_slacks(path):
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"hold lack: {path}:{number}: unreadable line")
        try:
            slacks[words[0]] = float(words[1])
        except ValueError:
            continue
    if not slacks:
        sys.exit(f"hold lack: no slack in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("--window", type=float, default=40.0, help="sign-off hold slack (ps) below which a pin counts")
    args = parser.parse_args()

    reference = read_slacks(args.folder / "signoff.txt")
    print(f"hold lack: {len(reference)} pins, worst sign-off hold {min(reference.values()):.1f} ps")
    for source in SOURCES:
        slacks = read_slacks(args.folder / f"{source}.txt")
        lacks = sorted(slacks[pin] - reference[pin] for pin in slacks
                       if pin in reference and reference[pin] < args.window)
        if not lacks:
            sys.exit(f"hold lack: no pin of {source} within {args.window} ps")
        count = len(lacks)
        share = lambda fraction: lacks[min(count - 1, int(fraction * count))]
        print(f"hold lack: {source:9s} {count} pins, median {share(0.5):.1f} ps, 99% {share(0.99):.1f} ps, "
              f"99.9% {share(0.999):.1f} ps, largest {lacks[-1]:.1f} ps")


if __name__ == "__main__":
    main()
