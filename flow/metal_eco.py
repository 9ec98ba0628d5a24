"""Helpers of the metal-only ECO stage: the change record as lines for the layout session, and the routed
changed nets spliced into the base DEF, every other line of which is kept as it is."""

import argparse
import json
import re
import sys


def change_lines(args):
    change = json.load(open(args.change))
    lines = []
    for gate in change["gates"]:
        for pin, net in gate["pins"].items():
            lines.append(f"gate {gate['spare']} {gate['cell']} {pin} {net}")
    for move in change["moves"]:
        lines.append(f"move {move['inst']} {move['pin']} {move['from']} {move['to']}")
    with open(args.out, "w") as out:
        out.write("".join(line + "\n" for line in lines))

    # The record's points must be those in which the synthesized change differs from the base, but for
    # the points behind a new register, which the comparison cannot pair, and for points of unchanged
    # RTL that the two syntheses built apart, which the record names with their reason.
    if args.points:
        found = sorted(line.strip() for line in open(args.points) if line.strip())
        listed = sorted(set(change["points"]) - set(change.get("through_new_registers", []))
                        | set(change.get("outside_the_change", {})))
        if found != listed:
            sys.exit("metal ECO: changed points differ from the change record\n"
                     f"  synthesis: {' '.join(found)}\n  record:    {' '.join(listed)}")
        print(f"metal ECO: {len(found)} changed points as recorded")


def synthesized(args):
    """The base's synthesized netlist with the change applied, as the layout's netlist is the base's with
    it: layout buffers and scan pins that synthesis lacks are taken from the record's table."""
    change = json.load(open(args.change))
    table = change["synthesized"]
    text = open(args.base).read()
    ports = {}
    for move in change["moves"]:
        key = f"{move['inst']} {move['pin']}"
        if key in table["ports"]:
            ports[move["to"]] = table["ports"][key]

    def net(name):
        return ports.get(name, table["nets"].get(name, name))

    def reconnect(text, inst, pin, old, new):
        pattern = re.compile(r"(\n  \S+ " + re.escape(escaped(inst)) + r" \((?:\n    \.\w+\([^)]*\),?)*?\n    \." + pin
                             + r"\()([^)]*)(\))")
        match = pattern.search(text)
        if not match:
            sys.exit(f"metal ECO: no pin {inst}/{pin} in the synthesized netlist")
        if old is not None and match.group(2) != old:
            sys.exit(f"metal ECO: {inst}/{pin} is on {match.group(2)} in the synthesized netlist, not {old}")
        return text[:match.start(2)] + new + text[match.end(2):]

    wires = set()
    for name, driver in table["drivers"].items():
        inst, pin = driver.split()
        text = reconnect(text, inst, pin, None, name)
        wires.add(name)
    for move in change["moves"]:
        if f"{move['inst']} {move['pin']}" in table["ports"] or move["pin"] in table["scan_pins"]:
            continue
        text = reconnect(text, move["inst"], move["pin"], net(move["from"]), net(move["to"]))
    cells = []
    for gate in change["gates"]:
        master = table["masters"].get(gate["cell"], gate["cell"])
        pins = [(pin, net(name)) for pin, name in gate["pins"].items() if pin not in table["scan_pins"]]
        wires.update(name for _, name in pins if name.startswith("eco_"))
        cells.append(f"  {master} {gate['spare']} (\n"
                     + ",\n".join(f"    .{pin}({name})" for pin, name in pins) + "\n  );\n")
    declarations = "".join(f"  wire {name};\n" for name in sorted(wires))
    end = text.rindex("endmodule")
    start = text.index(";\n", text.index("module ciu_top")) + 2
    text = text[:start] + declarations + text[start:end] + "".join(cells) + text[end:]
    with open(args.out, "w") as out:
        out.write(text)
    print(f"metal ECO: synthesized netlist with {len(cells)} cells of the change")


def escaped(name):
    return "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name


NET_START = re.compile(r"^    - (\S+)")


def net_blocks(lines):
    """Net name to its lines in the NETS section, and the section's first and last line numbers."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    blocks = {}
    order = []
    name = None
    for index in range(start + 1, end):
        match = NET_START.match(lines[index])
        if match:
            name = match.group(1).replace("\\", "")
            blocks[name] = []
            order.append(name)
        blocks[name].append(lines[index])
    return start, end, blocks, order


def splice(args):
    base = open(args.base).read().split("\n")
    routed = open(args.routed).read().split("\n")
    changed = {line.strip() for line in open(args.changed) if line.strip()}
    start, end, base_blocks, order = net_blocks(base)
    _, _, routed_blocks, routed_order = net_blocks(routed)

    missing = [name for name in changed if name not in routed_blocks]
    if missing:
        sys.exit(f"metal ECO: changed nets not in the routed DEF: {' '.join(sorted(missing))}")
    unrouted = [name for name in changed if "ROUTED" not in "".join(routed_blocks[name])
                and len(re.findall(r"\( \S+ \S+ \)", routed_blocks[name][0])) > 1]
    if unrouted:
        sys.exit(f"metal ECO: changed nets left without wires: {' '.join(sorted(unrouted))}")

    # new nets go after the base's, in the routed session's order
    added = [name for name in routed_order if name in changed and name not in base_blocks]
    body = []
    for name in order:
        body.extend(routed_blocks[name] if name in changed else base_blocks[name])
    for name in added:
        body.extend(routed_blocks[name])
    count = len(order) + len(added)
    result = base[:start] + [f"NETS {count} ;"] + body + base[end:]
    with open(args.out, "w") as out:
        out.write("\n".join(result))
    print(f"metal ECO: {len(changed)} changed nets spliced, {len(added)} of them new, {count} nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    lines = commands.add_parser("lines")
    lines.add_argument("--change", required=True)
    lines.add_argument("--points")
    lines.add_argument("--out", required=True)
    lines.set_defaults(run=change_lines)
    synth = commands.add_parser("synth")
    synth.add_argument("--change", required=True)
    synth.add_argument("--base", required=True)
    synth.add_argument("--out", required=True)
    synth.set_defaults(run=synthesized)
    spliced = commands.add_parser("splice")
    spliced.add_argument("--base", required=True)
    spliced.add_argument("--routed", required=True)
    spliced.add_argument("--changed", required=True)
    spliced.add_argument("--out", required=True)
    spliced.set_defaults(run=splice)
    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
