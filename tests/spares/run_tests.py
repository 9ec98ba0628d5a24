#!/usr/bin/env python3
"""Spare-cell check against a small generated layout that meets its plan and against broken copies of it."""

import copy
import json
import math
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[1] / "scripts" / "check_spares.py"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = [PLATFORM / "asap7_tech_1x_201209.lef"] + [PLATFORM / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef"
                                                  for flavour in ("L", "R", "SL")]
UNITS = 1000
ROW = 270


def read_cells(wanted):
    """Size and signal pins of the few masters the layout uses, read apart from the check's own reader."""
    cells = {}
    for path in LEFS:
        text = path.read_text()
        for master in wanted:
            match = re.search(rf"^MACRO {master}\n(.*?)^END {master}\n", text, re.M | re.S)
            if not match:
                continue
            body = match.group(1)
            width, height = re.search(r"SIZE (\S+) BY (\S+) ;", body).groups()
            pins = {}
            for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin).group(1)
                use = re.search(r"USE (\w+)", pin).group(1)
                if use == "SIGNAL" or use == "CLOCK":
                    pins[name] = direction
            cells[master] = (round(float(width) * UNITS), round(float(height) * UNITS), pins)
    missing = set(wanted) - set(cells)
    if missing:
        sys.exit(f"spare tests: masters {sorted(missing)} not in the platform LEFs")
    return cells


class Layout:
    def __init__(self):
        self.components = {}
        self.nets = {}
        self.extra_components = []
        self.extra_nets = []
        self.escaped = []

    def place(self, name, master, x, y, orientation="N", status="PLACED"):
        self.components[name] = {"master": master, "x": x, "y": y, "orientation": orientation, "status": status}

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def disconnect(self, instance, pin):
        for pins in self.nets.values():
            if (instance, pin) in pins:
                pins.remove((instance, pin))
                return
        raise KeyError(f"{instance}/{pin} is on no net")

    def remove(self, instance):
        del self.components[instance]
        for pins in self.nets.values():
            pins[:] = [pin for pin in pins if pin[0] != instance]

    def spell(self, name):
        name = name.replace("[", "\\[").replace("]", "\\]")
        for word in self.escaped:
            name = name.replace(word, word.replace("_", "\\_"))
        return name

    def write(self, path, cells):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN spare_sample ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 110000 60000 ) ;"]
        for row in range(4, 216):
            lines.append(f"ROW ROW_{row} asap7sc7p5t 1080 {row * ROW} {'FS' if row % 2 else 'N'} "
                         f"DO 2000 BY 1 STEP 54 0 ;")
        lines.append(f"COMPONENTS {len(self.components) + len(self.extra_components)} ;")
        for index, (name, component) in enumerate(self.components.items()):
            head = f"    - {self.spell(name)} {component['master']}"
            if component["status"] == "UNPLACED":
                place = "+ UNPLACED"
            else:
                place = f"+ {component['status']} ( {component['x']} {component['y']} ) {component['orientation']}"
            if index % 3 == 0:
                lines.append(f"{head} + SOURCE DIST {place} ;")
            elif index % 3 == 1:
                lines.append(f"{head}\n      + WEIGHT 1 {place} ;")
            else:
                lines.append(f"{head} {place} ;")
        lines.extend(self.extra_components)
        lines.append("END COMPONENTS")

        ports = sorted({pin for pins in self.nets.values() for instance, pin in pins if instance == "PIN"})
        lines.append(f"PINS {len(ports) + 2} ;")
        for port in ports + ["VDD", "VSS"]:
            lines.append(f"    - {self.spell(port)} + NET {self.spell(port)} + USE SIGNAL\n"
                         f"      + PORT\n        + LAYER M5 ( -12 -42 ) ( 12 42 )\n        + FIXED ( 500 42 ) N ;")
        lines.append("END PINS")
        lines.append("SPECIALNETS 2 ;")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            lines.append(f"    - {supply} ( PIN {supply} ) ( * {supply} ) + USE {use}\n"
                         f"      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 108000 1350 ) ;")
        lines.append("END SPECIALNETS")

        signal = {name: pins for name, pins in self.nets.items() if pins}
        lines.append(f"NETS {len(signal) + 2 + len(self.extra_nets)} ;")
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            members = [f"( {self.spell(name)} {supply} )" for name, component in self.components.items()
                       if component["master"] in cells]
            body = "\n      ".join(" ".join(members[start:start + 6]) for start in range(0, len(members), 6))
            lines.append(f"    - {supply} ( PIN {supply} ) {body} + USE {use} ;")
        for number, (name, pins) in enumerate(signal.items()):
            connections = " ".join(f"( PIN {self.spell(pin)} )" if instance == "PIN"
                                   else f"( {self.spell(instance)} {pin} )" for instance, pin in pins)
            use = "CLOCK" if name == "clk" else "SIGNAL"
            x = 2000 + 54 * number
            lines.append(f"    - {self.spell(name)} {connections} + USE {use}\n"
                         f"      + ROUTED M2 ( {x} 3000 ) ( * 4200 )\n"
                         f"      NEW M3 ( {x} 4200 ) ( {x + 540} * )\n"
                         f"      NEW M2 ( {x} 4200 ) VIA23 ;")
        lines.extend(self.extra_nets)
        lines.append("END NETS")
        lines.append("END DESIGN")
        path.write_text("\n".join(lines) + "\n")


def build(plan, cells):
    layout = Layout()
    island = plan["island"]
    masters = [master for master, count in island["cells"] for _ in range(count)]
    fanout = island["tie_fanout"]
    tie_width, _, tie_pins = cells[island["tie"]]
    tie_output = next(pin for pin, direction in tie_pins.items() if direction == "OUTPUT")

    for entry in plan["islands"]:
        name = entry["name"]
        spares = [(f"spare_{name}_{index}", master) for index, master in enumerate(masters)]
        loads = [(cell, pin) for cell, master in spares
                 for pin, direction in sorted(cells[master][2].items()) if direction == "INPUT"]
        ties = [(f"spare_{name}_tie_{index}", island["tie"]) for index in range(math.ceil(len(loads) / fanout))]

        # two rows centred on the planned place
        members = spares + ties
        rows = [members[0::2], members[1::2]]
        centre_x = round(entry["x"] * UNITS)
        centre_y = round(entry["y"] * UNITS)
        for row, orientation, bottom in ((rows[0], "FS", centre_y - ROW), (rows[1], "N", centre_y)):
            width = sum(cells[master][0] for _, master in row)
            x = centre_x - width // 2
            for cell, master in row:
                layout.place(cell, master, x, bottom, orientation)
                x += cells[master][0]

        for index, (cell, _) in enumerate(ties):
            layout.connect(f"{cell}_net", cell, tie_output)
            for load in loads[index * fanout:(index + 1) * fanout]:
                layout.connect(f"{cell}_net", *load)

    registers = [
        ("u_regs.ctrl[0]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_L", 30.0, 20.25, "N"),
        ("u_regs.ctrl[1]$_SDFF_PP0_", "SDFHx1_ASAP7_75t_L", 40.0, 40.23, "FS"),
        ("u_split.state[0]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 70.0, 35.1, "FS"),
        ("u_split.state[1]$_DFF_P_", "DFFHQNx1_ASAP7_75t_R", 95.0, 50.22, "N"),
        ("u_queue.hold$_DLATCH_P_", "DHLx1_ASAP7_75t_R", 80.0, 55.08, "N"),
    ]
    for name, master, x, y, orientation in registers:
        layout.place(name, master, round(x * UNITS), round(y * UNITS), orientation)
    layout.place("u_gate.icg", "ICGx1_ASAP7_75t_R", 5000, 55080, "N")
    layout.place("u_drive", "BUFx2_ASAP7_75t_R", 105000, 2160, "FS")
    layout.place("tap_0", "TAPCELL_ASAP7_75t_R", 1080, 1080, "N", "FIXED")

    ctrl = [name for name, *_ in registers[:2]]
    state = [name for name, *_ in registers[2:4]]
    hold = registers[4][0]
    layout.connect("clk", "PIN", "clk")
    for name in ctrl + state + [hold, "u_gate.icg"]:
        layout.connect("clk", name, "CLK")
    layout.connect("scan_enable", "PIN", "scan_enable")
    for name in ctrl + ["u_gate.icg"]:
        layout.connect("scan_enable", name, "SE")
    layout.connect("scan_in", "PIN", "scan_in")
    layout.connect("scan_in", ctrl[0], "SI")
    layout.connect("u_regs.ctrl[0]", ctrl[0], "QN")
    layout.connect("u_regs.ctrl[0]", ctrl[1], "SI")
    layout.connect("u_regs.ctrl[1]", ctrl[1], "QN")
    layout.connect("u_regs.ctrl[1]", "PIN", "scan_out")
    layout.connect("data_in", "PIN", "data_in")
    layout.connect("data_in", "u_drive", "A")
    layout.connect("u_split.next[0]", "u_drive", "Y")
    for name in ctrl + state[:1]:
        layout.connect("u_split.next[0]", name, "D")
    layout.connect("u_split.state[0]", state[0], "QN")
    layout.connect("u_split.state[0]", state[1], "D")
    layout.connect("u_split.state[1]", state[1], "QN")
    layout.connect("u_split.state[1]", hold, "D")
    layout.connect("result", hold, "Q")
    layout.connect("result", "PIN", "result")
    layout.connect("enable", "PIN", "enable")
    layout.connect("enable", "u_gate.icg", "ENA")
    layout.connect("u_gate.gclk", "u_gate.icg", "GCLK")
    layout.escaped.append("spare_s1_tie_1_net")
    return layout


def move_island(layout, island, dx):
    for name, component in layout.components.items():
        if name.startswith(f"spare_{island}_"):
            component["x"] += dx


def swap_tie_master(layout):
    layout.components["spare_w0_tie_1"]["master"] = "TIEHIx1_ASAP7_75t_R"
    pins = layout.nets["spare_w0_tie_1_net"]
    pins[pins.index(("spare_w0_tie_1", "L"))] = ("spare_w0_tie_1", "H")


def overload_tie(layout):
    load = layout.nets["spare_w0_tie_2_net"].pop(1)
    layout.nets["spare_w0_tie_0_net"].append(load)


def tie_to_design(layout):
    layout.disconnect("u_drive", "A")
    layout.connect("spare_e2_tie_1_net", "u_drive", "A")


def reroute_input(layout, instance, pin, net):
    layout.disconnect(instance, pin)
    layout.connect(net, instance, pin)


def spare_in_chain(layout):
    reroute_input(layout, "u_regs.ctrl[1]$_SDFF_PP0_", "SI", "spare_w0_1_out")
    layout.connect("spare_w0_1_out", "spare_w0_1", "QN")


CASES = [
    ("input left unconnected", lambda layout: layout.disconnect("spare_w0_2", "A"), None,
     [r"input spare_w0_2/A is unconnected"]),
    ("input on a design net", lambda layout: reroute_input(layout, "spare_s1_0", "SI", "u_regs.ctrl[0]"), None,
     [r"input spare_s1_0/SI is on net u_regs\.ctrl\[0\], not a tie net", r"spare_s1_0 is in a scan chain"]),
    ("spare output connected", lambda layout: layout.connect("u_split.next[0]", "spare_e2_4", "Y"), None,
     [r"output spare_e2_4/Y is on net u_split\.next\[0\]"]),
    ("spare flop output into a scan input", spare_in_chain, None,
     [r"output spare_w0_1/QN is on net spare_w0_1_out",
      r"spare_w0_1 is in a scan chain \(QN drives u_regs\.ctrl\[1\]\$_SDFF_PP0_/SI\)"]),
    ("spare clock on the clock tree", lambda layout: reroute_input(layout, "spare_e2_0", "CLK", "clk"), None,
     [r"input spare_e2_0/CLK is on net clk", r"spare_e2_0 is in the clock tree"]),
    ("missing spare cell", lambda layout: layout.remove("spare_w0_5"), None,
     [r"spare_w0_5 \(NOR2x1_ASAP7_75t_R\) is missing"]),
    ("missing island", lambda layout: [layout.remove(name) for name in list(layout.components)
                                       if name.startswith("spare_e2_")], None,
     [r"island e2 \(result queue\) is missing"]),
    ("island moved by 10 um", lambda layout: move_island(layout, "s1", 10000), None,
     [r"island s1 \(spine\): centre \(70\.00, 30\.00\) is off its place \(60, 30\) by \+10\.00"]),
    ("tie net over its fanout", overload_tie, None,
     [r"tie net spare_w0_tie_0_net has 7 loads, more than the fanout of 6"]),
    ("tie net reaching a design pin", tie_to_design, None,
     [r"tie net spare_e2_tie_1_net also reaches u_drive/A"]),
    ("wrong tie master", swap_tie_master, None,
     [r"tie cell spare_w0_tie_1 is TIEHIx1_ASAP7_75t_R, planned TIELOx1_ASAP7_75t_R"]),
    ("register farther than the limit",
     lambda layout: layout.components["u_split.state[1]$_DFF_P_"].update(x=105000, y=2160), None,
     [r"register u_split\.state\[1\]\$_DFF_P_ at .* um from the nearest complete island, limit 40"]),
    ("spare outside the plan", lambda layout: layout.place("spare_s1_7", "INVx1_ASAP7_75t_R", 61000, 31050), None,
     [r"spare_s1_7 \(INVx1_ASAP7_75t_R\) is named as a spare but is not in the plan"]),
    ("unplaced spare", lambda layout: layout.components["spare_e2_6"].update(status="UNPLACED"), None,
     [r"spare_e2_6 is not placed \(UNPLACED\)"]),
    ("master not in the LEFs", lambda layout: layout.components["u_drive"].update(master="BUFx2_ASAP7_75t_Q"), None,
     [r"u_drive: master BUFx2_ASAP7_75t_Q is not in the LEFs"]),
    ("unreadable component",
     lambda layout: layout.extra_components.append("    - u_odd BUFx2_ASAP7_75t_R + BOGUS 1 + PLACED ( 0 0 ) N ;"),
     None, [r"cannot read component u_odd: unknown attribute \+ BOGUS", r"COMPONENTS declares \d+ entries"]),
    ("unreadable net", lambda layout: layout.extra_nets.append("    - broken ( u_drive A ) junk + USE SIGNAL ;"), None,
     [r"net broken: unexpected 'junk'"]),
    ("net to an unknown instance", lambda layout: layout.connect("u_split.next[0]", "u_ghost", "A"), None,
     [r"net u_split\.next\[0\] reaches u_ghost, which is not in COMPONENTS"]),
    ("empty island list", None, lambda plan: plan.update(islands=[]), [r"the island list is empty"]),
    ("tie master with an input", None, lambda plan: plan["island"].update(tie="BUFx2_ASAP7_75t_R"),
     [r"tie master BUFx2_ASAP7_75t_R has not exactly one output and no inputs"]),
    ("missing DEF", "missing", None, [r"cannot read the inputs: .*No such file"]),
]


def apply_change(layout, record):
    for gate in record["gates"]:
        for pin, net in gate["pins"].items():
            try:
                layout.disconnect(gate["spare"], pin)
            except KeyError:
                pass
            layout.connect(net, gate["spare"], pin)


def drop_gate(record, spare):
    record["gates"] = [gate for gate in record["gates"] if gate["spare"] != spare]


def gate(record, spare):
    return next(entry for entry in record["gates"] if entry["spare"] == spare)


# each entry: title, whether the check must pass, edits of the record the layout is built from, of the
# built layout and of the record given to the check ("none" runs the check without a record)
CHANGE_CASES = [
    ("good layout with the change", True, None, None, None,
     [r"the change uses 4 spares in 2 of 3 islands and leaves 17, 1 of 9 tie cells without loads",
      r"spares: w0 uses 2 SDFHx1_ASAP7_75t_L, 1 NAND2x1_ASAP7_75t_R\n",
      r"spares: e2 leaves 2 SDFHx1_ASAP7_75t_L, 2 NAND2x1_ASAP7_75t_R, 2 NOR2x1_ASAP7_75t_R\n",
      r"spares: s1 leaves 2 SDFHx1_ASAP7_75t_L, 2 NAND2x1_ASAP7_75t_R, 2 NOR2x1_ASAP7_75t_R, 1 INVx1_ASAP7_75t_R"]),
    ("good layout with the emptied tie net dropped", True, None,
     lambda layout: layout.nets.pop("spare_w0_tie_0_net"), None,
     [r"1 of 9 tie cells without loads"]),
    ("unchanged layout with an empty record", True, lambda record: record.update(gates=[]), None,
     lambda record: record.update(gates=[]), [r"the change uses 0 spares in 0 of 3 islands and leaves 21"]),
    ("unlisted spare connected", False, None,
     lambda layout: reroute_input(layout, "spare_w0_3", "A", "u_split.next[0]"), None,
     [r"input spare_w0_3/A is on net u_split\.next\[0\], not a tie net of the island"]),
    ("listed spare left tied", False, lambda record: drop_gate(record, "spare_e2_6"), None, None,
     [r"spare_e2_6/A is on net spare_e2_tie_2_net, the change names eco_lock_n",
      r"spare_e2_6/Y is on no net, the change names eco_lock"]),
    ("listed pin on the wrong net", False, None,
     lambda layout: reroute_input(layout, "spare_w0_2", "B", "u_split.next[0]"), None,
     [r"spare_w0_2/B is on net u_split\.next\[0\], the change names enable"]),
    ("pin missing from the record", False, None, None, lambda record: gate(record, "spare_w0_2")["pins"].pop("B"),
     [r"spare_w0_2/B is on net enable, and the change does not list it"]),
    ("record with another master", False, None, None,
     lambda record: gate(record, "spare_e2_6").update(cell="INVx2_ASAP7_75t_R"),
     [r"spare_e2_6 is INVx1_ASAP7_75t_R, the change names INVx2_ASAP7_75t_R"]),
    ("record naming no spare of the plan", False, None, None,
     lambda record: record["gates"].append({"spare": "spare_s1_9", "cell": "INVx1_ASAP7_75t_R",
                                            "pins": {"A": "enable", "Y": "eco_spare"}}),
     [r"spare_s1_9 \(INVx1_ASAP7_75t_R\) in the change is no spare of the plan"]),
    ("spare output against another driver", False, None,
     lambda layout: reroute_input(layout, "u_drive", "Y", "eco_lock"), None,
     [r"net eco_lock of spare_e2_6/Y is also driven by u_drive/Y"]),
    ("emptied tie cell removed", False, None, lambda layout: layout.remove("spare_w0_tie_0"), None,
     [r"island w0 \(register block\): tie cells are numbered \[1, 2\], not 0 to 1"]),
    ("changed layout without the record", False, None, None, "none",
     [r"output spare_w0_0/QN is on net eco_lock_n"]),
    ("unreadable record", False, None, None, lambda record: record.pop("gates"),
     [r"cannot read the inputs: the change record .* has no list of gates"]),
]


def reach_term(reach, name):
    return next(term for term in reach["terms"] if term["term"] == name)


# each entry: title, whether the check must pass, edit of the good layout, edit of the plan's reach
REACH_CASES = [
    ("good layout with reach by term", True, None, None,
     [r"spares: 3 of 5 registers of 3 terms in reach of a complete island, 3 of 3 planned \(reach 15 um or more\)",
      r"spares: register control: 1 of 2 registers in reach, 1 of 1 planned, 1 beyond any change",
      r"spares: split state: 1 of 2 registers in reach, 1 of 1 planned\n",
      r"spares: queue: 1 of 1 registers in reach"]),
    ("register of a short reach out of it", True,
     lambda layout: layout.components["u_split.state[1]$_DFF_P_"].update(x=60000), None,
     [r"spares: split state: 1 of 2 registers in reach, 1 of 1 planned\n"]),
    ("planned register beyond its reach",
     False, lambda layout: layout.components["u_split.state[0]$_DFF_P_"].update(x=45000), None,
     [r"register u_split\.state\[0\]\$_DFF_P_ of term split state at \(45\.54, 35\.23\) is 19\.7 um from the "
      r"nearest complete island, beyond its reach of 18\.0 um", r"0 of 1 planned"]),
    ("term without registers", False, None,
     lambda reach: reach["terms"].append({"term": "stack", "registers": ["u_stack.level[*]"], "reach_um": 10.0}),
     [r"term stack matches no register of the layout"]),
    ("register without a reach", False, None,
     lambda reach: reach_term(reach, "split state")["reach_um"].pop("u_split.state[1]"),
     [r"register u_split\.state\[1\]\$_DFF_P_ of term split state has no reach in the plan"]),
    ("reach of a register not in the layout", False, None,
     lambda reach: reach_term(reach, "split state")["reach_um"].update({"u_split.state[2]": 10.0}),
     [r"the plan gives a reach to u_split\.state\[2\] in term split state, which is no register of the term"]),
    ("register in two terms", False, None,
     lambda reach: reach["terms"].append({"term": "all state", "registers": ["u_split.*"], "reach_um": 50.0}),
     [r"register u_split\.state\[0\]\$_DFF_P_ is in terms split state and all state",
      r"term all state matches no register"]),
    ("negative reach", False, None,
     lambda reach: reach_term(reach, "register control")["reach_um"].update({"u_regs.ctrl[0]": -1}),
     [r"cannot read the inputs: term register control: reach -1 of u_regs\.ctrl\[0\] is neither um nor null"]),
    ("term reach neither a distance nor a map", False, None,
     lambda reach: reach_term(reach, "queue").update(reach_um="near"),
     [r"term queue: reach_um is neither a distance nor a map of registers to distances"]),
    ("reach without terms", False, None, lambda reach: reach.update(terms=[]),
     [r"the plan's reach has no list of terms"]),
    ("required reach of zero", False, None, lambda reach: reach.update(required_reach_um=0),
     [r"required_reach_um 0 is not a positive number"]),
]


def run(plan_path, def_path, change_path=None):
    command = [sys.executable, str(CHECK), "--plan", str(plan_path), "--def", str(def_path),
               "--lef"] + [str(path) for path in LEFS]
    if change_path:
        command += ["--change", str(change_path)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    plan = json.loads((HERE / "plan.json").read_text())
    masters = {master for master, _ in plan["island"]["cells"]} | {plan["island"]["tie"]}
    masters |= {"SDFHx1_ASAP7_75t_L", "DFFHQNx1_ASAP7_75t_R", "DHLx1_ASAP7_75t_R", "ICGx1_ASAP7_75t_R",
                "BUFx2_ASAP7_75t_R", "TIEHIx1_ASAP7_75t_R", "TAPCELL_ASAP7_75t_R"}
    cells = read_cells(sorted(masters))
    good = build(plan, cells)
    misses = 0

    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        good.write(folder / "good.def", cells)
        status, output = run(HERE / "plan.json", folder / "good.def")
        if status == 0 and "spare check passed" in output:
            print("spare tests: pass  good layout")
        else:
            print(f"spare tests: FAIL good layout, exit {status}\n{output}")
            misses += 1

        for title, change, plan_change, patterns in CASES:
            layout = copy.deepcopy(good)
            def_path = folder / "bad.def"
            if change == "missing":
                def_path = folder / "absent.def"
            else:
                if change:
                    change(layout)
                layout.write(def_path, cells)
            plan_path = HERE / "plan.json"
            if plan_change:
                bad_plan = copy.deepcopy(plan)
                plan_change(bad_plan)
                plan_path = folder / "bad_plan.json"
                plan_path.write_text(json.dumps(bad_plan))
            status, output = run(plan_path, def_path)
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            if status == 1 and not absent and "spare check failed" in output:
                print(f"spare tests: pass  {title}: {next(line for line in output.splitlines() if 'FAIL' in line)}")
            else:
                print(f"spare tests: FAIL {title}, exit {status}, missing {absent}\n{output}")
                misses += 1

        record = json.loads((HERE / "change.json").read_text())
        for title, passes, build_edit, layout_edit, record_edit, patterns in CHANGE_CASES:
            built = copy.deepcopy(record)
            if build_edit:
                build_edit(built)
            layout = copy.deepcopy(good)
            apply_change(layout, built)
            if layout_edit:
                layout_edit(layout)
            layout.write(folder / "changed.def", cells)
            change_path = None
            if record_edit != "none":
                given = copy.deepcopy(record)
                if record_edit:
                    record_edit(given)
                change_path = folder / "change.json"
                change_path.write_text(json.dumps(given))
            status, output = run(HERE / "plan.json", folder / "changed.def", change_path)
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            verdict = "spare check passed" if passes else "spare check failed"
            if status == (0 if passes else 1) and not absent and verdict in output:
                shown = next((line for line in output.splitlines() if "FAIL" in line), "passed")
                print(f"spare tests: pass  {title}: {shown}")
            else:
                print(f"spare tests: FAIL {title}, exit {status}, missing {absent}\n{output}")
                misses += 1

        reach = json.loads((HERE / "reach.json").read_text())
        for title, passes, layout_edit, reach_edit, patterns in REACH_CASES:
            layout = copy.deepcopy(good)
            if layout_edit:
                layout_edit(layout)
            layout.write(folder / "reach.def", cells)
            given = copy.deepcopy(reach)
            if reach_edit:
                reach_edit(given)
            plan_path = folder / "reach_plan.json"
            plan_path.write_text(json.dumps(dict(plan, reach=given)))
            status, output = run(plan_path, folder / "reach.def")
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            verdict = "spare check passed" if passes else "spare check failed"
            if status == (0 if passes else 1) and not absent and verdict in output:
                shown = next((line for line in output.splitlines() if "FAIL" in line), "passed")
                print(f"spare tests: pass  {title}: {shown}")
            else:
                print(f"spare tests: FAIL {title}, exit {status}, missing {absent}\n{output}")
                misses += 1

    total = len(CASES) + len(CHANGE_CASES) + len(REACH_CASES) + 1
    print(f"spare tests: {total - misses} of {total} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
