#!/usr/bin/env python3
"""Tester's description of every scan chain of a routed netlist, as reStructuredText tables."""

import argparse
import gzip
import re
import sys

from netlist import NetlistError, read_liberty, read_netlists, slow_liberty_files
from scan_chains import PORT_BIT, Design, buffer_function, clock_source, next_stage, output_inverts

LIBERTY_EDGE = re.compile(r"""^\s*(?:
    cell\s*\(\s*"?(?P<cell>[^)"\s]+)"?\s*\)
  | (?:enable|clocked_on)\s*:\s*"(?P<clock>[^"]*)"
)""", re.VERBOSE)


def read_clock_pins(paths):
    """The clock expression of every flop and latch: CLK or !CLK."""
    clock_pins = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_EDGE.match(line)
                if not match:
                    continue
                if match.group("cell"):
                    cell = match.group("cell")
                elif cell is not None:
                    clock_pins.setdefault(cell, match.group("clock").replace(" ", ""))
    return clock_pins


def clock_inverted(design, path, bit, cache):
    """Whether a clock pin sees the port's clock inverted, through buffers, inverters, clock gates
    and the hierarchy."""
    key = (tuple(instance.name for instance in path), bit)
    if key in cache:
        return cache[key]
    module = design.module_at(path)
    driver = design.drivers[module.name].get(bit)
    if driver is None:
        raise NetlistError(f"clock net {bit} has no driver")
    if driver[0] == "port":
        result = clock_inverted(design, path[:-1], design.parent_bit(path, bit), cache) if path else False
    elif driver[0] == "assign":
        result = clock_inverted(design, path, driver[1], cache)
    elif driver[0].cell in design.modules:
        result = clock_inverted(design, path + (driver[0],), driver[1], cache)
    else:
        instance = driver[0]
        cell = design.cells[instance.cell]
        if cell.sequential in ("gate", "statetable"):
            result = clock_inverted(design, path, instance.connections["CLK"][0], cache)
        elif buffer_function(cell) is not None:
            result = clock_inverted(design, path, instance.connections[cell.inputs()[0]][0], cache) \
                ^ buffer_function(cell)
        else:
            raise NetlistError(f"clock net {bit} comes from logic {instance.name} ({instance.cell})")
    cache[key] = result
    return result


def edge(design, path, instance, clock_pins, cache):
    """The port clock's edge at which a flop captures or a latch opens."""
    expression = clock_pins.get(instance.cell)
    if expression not in ("CLK", "!CLK"):
        raise NetlistError(f"{instance.name} ({instance.cell}) is clocked on {expression!r}")
    falling = (expression == "!CLK") ^ clock_inverted(design, path, instance.connections["CLK"][0], cache)
    return "falling" if falling else "rising"


def hierarchical_name(path, instance):
    return "/".join(item.name for item in path + (instance,))


def walk(design, bit):
    """Every flop and latch from one scan input to its scan output, and the inverting stages."""
    elements = []
    inversions = 0
    path = ()
    while True:
        found = next_stage(design, path, bit)
        if len(found) != 1:
            where = "/".join(instance.name for instance in path) or design.top
            raise NetlistError(f"the chain leads from {where}/{bit} to {len(found)} scan elements")
        kind, path, item, inverted = found[0]
        inversions += inverted
        if kind == "port":
            return elements, inversions, item
        elements.append((kind, path, item))
        pin, inverts = output_inverts(design.cells[item.cell])
        inversions += inverts
        if not item.connections.get(pin):
            raise NetlistError(f"{hierarchical_name(path, item)} drives nothing")
        bit = item.connections[pin][0]
        if len(elements) > 1_000_000:
            raise NetlistError("the chain loops")


def describe(design, bit, order, clock_pins, clocks, polarities):
    index = int(PORT_BIT.match(bit).group("index") or 0)
    elements, inversions, end = walk(design, bit)
    flops = [(path, item) for kind, path, item in elements if kind == "flop"]
    if not flops:
        raise NetlistError("it holds no flop")
    if end != f"scan_out[{index}]":
        raise NetlistError(f"it ends at {end}")
    if elements[-1][0] != "latch":
        raise NetlistError(f"it ends on {hierarchical_name(*elements[-1][1:])}, not on a lockup latch")

    sources = {clock_source(design, path, item.connections["CLK"][0], clocks) for _, path, item in elements}
    if len(sources) != 1 or not re.fullmatch(r"\w+", next(iter(sources))):
        raise NetlistError(f"its flops and latches are clocked from {sorted(sources)}")
    flop_edges = {edge(design, path, item, clock_pins, polarities) for path, item in flops}
    if len(flop_edges) != 1:
        raise NetlistError("its flops capture at both edges")

    blocks = []
    for _, path, _ in elements:
        for instance in path:
            if not blocks or blocks[-1] != instance.name:
                if instance.name in blocks:
                    raise NetlistError(f"it enters {instance.name} twice")
                blocks.append(instance.name)
    if blocks and order and blocks != order:
        raise NetlistError(f"it passes the blocks in the order {','.join(blocks)}")

    _, latch_path, latch = elements[-1]
    return {
        "chain": index,
        "scan_in": bit,
        "scan_out": end,
        "clock": sources.pop(),
        "flops": len(flops),
        "latches": len(elements) - len(flops),
        "inversions": inversions,
        "flop_edge": flop_edges.pop(),
        "lockup": hierarchical_name(latch_path, latch),
        "lockup_edge": edge(design, latch_path, latch, clock_pins, polarities),
        "first": hierarchical_name(*flops[0]),
        "last": hierarchical_name(*flops[-1]),
    }


def read_plusargs(path):
    expected = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            match = re.fullmatch(r"\+(length|invert)_(\d+)=(\d+)", line.strip())
            if not match:
                raise NetlistError(f"{path}:{number}: cannot read {line.strip()!r}")
            expected.setdefault(int(match.group(2)), {})[match.group(1)] = int(match.group(3))
    return expected


def compare(rows, expected):
    """Lengths and inversions against those that the shift simulation expects."""
    misses = []
    traced = {row["chain"]: row for row in rows}
    for chain in sorted(set(traced) | set(expected)):
        row = traced.get(chain)
        want = expected.get(chain, {})
        if row is None or "length" not in want or "invert" not in want:
            misses.append(f"chain {chain} is not in both the netlist and the plusargs")
            continue
        if row["flops"] != want["length"]:
            misses.append(f"chain {chain} holds {row['flops']} flops, the simulation expects {want['length']}")
        if row["inversions"] % 2 != want["invert"]:
            misses.append(f"chain {chain} has {row['inversions']} inversions, "
                          f"the simulation expects {'an odd' if want['invert'] else 'an even'} number")
    return misses


def table(header, lines):
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def format_line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return "\n".join([rule, format_line(header), rule] + [format_line(line) for line in lines] + [rule])


def tables(rows):
    """The chains, then the flops at their ends, which would make one table too wide to read."""
    chains = table(
        ["Chain", "Scan-in", "Scan-out", "Clock", "Flops", "Latches", "Inversions", "Scan-out bit", "Lockup latch",
         "Opens at"],
        [[str(row["chain"]), f"``{row['scan_in']}``", f"``{row['scan_out']}``", row["clock"], f"{row['flops']:,}",
          str(row["latches"]),
          f"{row['inversions']:,}", "complement" if row["inversions"] % 2 else "as shifted in",
          f"``{row['lockup']}``", f"{row['lockup_edge']} edge"] for row in rows])
    ends = table(
        ["Chain", "First flop, after scan-in", "Last flop, before the lockup latch"],
        [[str(row["chain"]), f"``{row['first']}``", f"``{row['last']}``"] for row in rows])
    return chains + "\n\n" + ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder, for its Liberty")
    parser.add_argument("--order", help="blocks that every chain through blocks passes, in order, comma-separated")
    parser.add_argument("--plusargs", help="the shift simulation's lengths and polarities, to compare against")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    try:
        liberty = slow_liberty_files(args.platform)
        cells = read_liberty(liberty)
        clock_pins = read_clock_pins(liberty)
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top}")
        design = Design(modules, cells, args.top)
    except (OSError, NetlistError) as error:
        print(f"scan table: cannot read the netlist: {error}", file=sys.stderr)
        return 1

    scan_inputs = [bit for bit, direction in modules[args.top].port_bits()
                   if direction == "input" and bit.startswith("scan_in")]
    scan_inputs.sort(key=lambda bit: int(PORT_BIT.match(bit).group("index") or 0))
    if not scan_inputs:
        print("scan table: the top has no scan inputs", file=sys.stderr)
        return 1

    rows = []
    misses = []
    clocks = {}
    polarities = {}
    order = args.order.split(",") if args.order else None
    for bit in scan_inputs:
        try:
            rows.append(describe(design, bit, order, clock_pins, clocks, polarities))
        except (KeyError, IndexError, NetlistError) as error:
            misses.append(f"chain at {bit} cannot be described: {error}")

    if args.plusargs and not misses:
        try:
            misses.extend(compare(rows, read_plusargs(args.plusargs)))
        except (OSError, NetlistError) as error:
            misses.append(f"cannot read the plusargs: {error}")

    for miss in misses:
        print(f"scan table: {miss}", file=sys.stderr)
    if misses:
        return 1
    print(tables(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
