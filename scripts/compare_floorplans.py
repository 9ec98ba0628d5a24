"""Holds a routed top to another's floorplan: the same die and rows, every tile at the same place and
orientation, and the clock entry and trunk buffers at the same places."""

import re
import sys

PLACED = re.compile(r"^\s+- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", re.M)


def read_def(path):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;", text, re.M)
    if not die:
        sys.exit(f"floorplan: no DIEAREA in {path}")
    rows = re.findall(r"^ROW .*;", text, re.M)
    if not rows:
        sys.exit(f"floorplan: no rows in {path}")
    places = {}
    for name, master, x, y, orientation in PLACED.findall(text):
        if master == "ciu_tile" or re.match(r"clock_(entry|trunk|htree)", name):
            places[name] = (master, int(x), int(y), orientation)
    if not any(master == "ciu_tile" for master, *_ in places.values()):
        sys.exit(f"floorplan: no tile in {path}")
    return die.group(0), rows, places


def main():
    layout, reference = sys.argv[1:]
    die, rows, places = read_def(layout)
    reference_die, reference_rows, reference_places = read_def(reference)
    failures = []
    if die != reference_die:
        failures.append(f"die {die}, released {reference_die}")
    if rows != reference_rows:
        failures.append(f"{len(rows)} rows differ from the released {len(reference_rows)}")
    for name in sorted(set(places) | set(reference_places)):
        if places.get(name) != reference_places.get(name):
            failures.append(f"{name} at {places.get(name)}, released {reference_places.get(name)}")
    for failure in failures[:20]:
        print(f"floorplan: FAIL {failure}")
    if failures:
        print(f"floorplan: {len(failures)} differences from {reference}")
        sys.exit(1)
    tiles = sum(1 for master, *_ in places.values() if master == "ciu_tile")
    print(f"floorplan: die, {len(rows)} rows, {tiles} tiles and {len(places) - tiles} clock entry and trunk "
          f"buffers equal to {reference}")


if __name__ == "__main__":
    main()
