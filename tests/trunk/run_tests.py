#!/usr/bin/env python3
"""Trunk check against a small hand-written routed DEF that meets its rule and against broken copies of it."""

import re
import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECK = HERE.parents[1] / "scripts" / "check_trunk.py"
PLATFORM = Path("/opt/orfs/flow/platforms/asap7/lef")
LEFS = [PLATFORM / "asap7_tech_1x_201209.lef", PLATFORM / "asap7sc7p5t_28_R_1x_220121a.lef", HERE / "block.lef"]
LIMITS = ["--width", "0.160", "--spacing", "0.072"]


def cut_after(marker):
    def edit(text):
        return text[:text.index(marker) + len(marker)] + "\n"
    return edit


def drop_section(name):
    def edit(text):
        start = text.index(f"\n{name} ")
        end = text.index(f"END {name}\n") + len(f"END {name}\n")
        return text[:start + 1] + text[end:]
    return edit


# each entry: title, replacements in the good DEF or, where a file is named first, in the block's LEF (or a
# function of the DEF's text, or "missing"), other arguments, whether the check must pass, and what its
# output must hold
CASES = [
    ("good layout", [], [], True,
     [r"clock_entry_out\s+43\.000\s+0\.000\s+0\.160\s+0\.072\s+data\s+0\n",
      r"clock_trunk_0_out\s+27\.000\s+0\.000\s+0\.160\s+0\.072\s+\S+\s+0\n",
      r"2 nets of rule clock_trunk, 70\.000 um on M6/M7, 0\.000 um narrower than the rule"]),
    ("good layout against the rule's own values", [], ["--width", "0.096", "--spacing", "0.064"], True,
     [r"M6 width 0\.160 spacing 0\.072, M7 width 0\.160 spacing 0\.072 um"]),
    ("trunk wire drawn with TAPER", [("NEW M6 ( 2000 5000 )", "NEW M6 TAPER ( 2000 5000 )")], [], False,
     [r"clock_entry_out: 2 of 2 wires on M6/M7 are narrower than the rule, 43\.000 of 43\.000 um "
      r"\(0\.032 um by TAPER\)",
      r"clock_entry_out: M6 wire \(1\.984 4\.984\)-\(30\.016 5\.016\) is 0\.032 um wide \(TAPER\), under 0\.160"]),
    ("trunk wire drawn with a narrower TAPERRULE",
     [("NEW M6 ( 40000 8000 )", "NEW M6 TAPERRULE narrow_wire ( 40000 8000 )")], [], False,
     [r"clock_trunk_0_out: 2 of 2 wires .* 27\.000 of 27\.000 um \(0\.032 um by TAPERRULE narrow_wire\)"]),
    ("rule narrower than the width",
     [("+ LAYER M6 WIDTH 160 SPACING 72", "+ LAYER M6 WIDTH 96 SPACING 72")], [], False,
     [r"rule clock_trunk gives M6 a width of 0\.096 um, under 0\.160",
      r"clock_entry_out: 1 of 2 wires .* 28\.000 of 43\.000 um \(0\.096 um by rule clock_trunk\)"]),
    ("rule spacing under the spacing",
     [("+ LAYER M7 WIDTH 160 SPACING 72", "+ LAYER M7 WIDTH 160 SPACING 64")], [], False,
     [r"rule clock_trunk gives M7 a spacing of 0\.064 um, under 0\.072"]),
    ("rule without M7", [("      + LAYER M7 WIDTH 160 SPACING 72\n", "")], [], False,
     [r"rule clock_trunk has no M7 entry",
      r"\(0\.032 um by default width, rule clock_trunk has no M7\)"]),
    ("rule weaker than a stricter command line", [], ["--width", "0.288"], False,
     [r"rule clock_trunk gives M6 a width of 0\.160 um, under 0\.288",
      r"clock_entry_out: 2 of 2 wires .* \(0\.160 um by rule clock_trunk\)"]),
    ("wire of another net too close", [("ROUTED M6 ( 10000 5168 )", "ROUTED M6 ( 10000 5160 )")], [], False,
     [r"clock_entry_out: M6 wire \(1\.920 4\.920\)-\(30\.080 5\.080\) is 0\.064 um from wire of data "
      r"\(9\.984 5\.144\)-\(20\.016 5\.176\), under 0\.072"]),
    ("patch of another net too close", [("RECT ( -16 -16 200 16 )", "RECT ( -16 -40 200 16 )")], [], False,
     [r"is 0\.048 um from patch of data"]),
    ("via of another net too close", [("NEW M6 ( 20000 5168 ) VIA67", "NEW M6 ( 20000 5150 ) VIA67")], [], False,
     [r"is 0\.054 um from via of data"]),
    ("power stripe too close", [("( 30452 1000 ) ( 30452 29000 )", "( 30400 1000 ) ( 30400 29000 )")], [], False,
     [r"clock_entry_out: M7 wire \(29\.920 4\.920\)-\(30\.080 20\.080\) is 0\.048 um from special wire of VDD"]),
    ("top pin too close", [("+ FIXED ( 40000 25252 ) N", "+ FIXED ( 40000 25200 ) N")], [], False,
     [r"clock_trunk_0_out: M7 .* is 0\.020 um from pin of data"]),
    ("block pin too close", [("u_block trunk_block + FIXED ( 44000 14848 ) N",
                              "u_block trunk_block + FIXED ( 44000 14900 ) N")], [], False,
     [r"clock_trunk_0_out: M6 wire .* is 0\.020 um from pin of u_block/VSS \(44\.500 24\.600\)-\(53\.500 24\.900\)"]),
    ("block flipped over the trunk", [("u_block trunk_block + FIXED ( 44000 14848 ) N",
                                       "u_block trunk_block + FIXED ( 44000 20000 ) FS")], [], False,
     [r"clock_trunk_0_out: M6 wire .* is 0\.000 um from blockage of u_block \(44\.000 20\.500\)-\(54\.000 30\.000\)"]),
    ("block blockage moved by its origin", [("block.lef", "ORIGIN 0 0 ;", "ORIGIN 0 -1 ;")], [], False,
     [r"clock_trunk_0_out: M6 wire .* is 0\.000 um from blockage of u_block \(44\.000 15\.848\)-\(54\.000 25\.348\)"]),
    ("two trunk nets too close",
     [("- data ( u_driver Y ) ( PIN data_out ) + USE SIGNAL",
       "- data ( u_driver Y ) ( PIN data_out ) + USE SIGNAL + NONDEFAULTRULE clock_trunk")], [], False,
     [r"(clock_entry_out|data): M6 \S+ .* is 0\.008 um from \S+ of (data|clock_entry_out)",
      r"3 nets of rule clock_trunk"]),
    ("trunk net without M6 or M7 wire",
     [("\n      NEW M6 ( 40000 8000 ) trunk_via67 ( * 25000 ) trunk_via67 ( 50000 * ) ;", " ;")], [], False,
     [r"clock_trunk_0_out has no wire on M6/M7"]),
    ("trunk net not routed",
     [("+ NONDEFAULTRULE clock_trunk\n      + ROUTED M5 TAPER ( 40000 8000 ) trunk_via56\n"
       "      NEW M6 ( 40000 8000 ) trunk_via67 ( * 25000 ) trunk_via67 ( 50000 * ) ;",
       "+ NONDEFAULTRULE clock_trunk ;")], [], False,
     [r"clock_trunk_0_out has no wire on M6/M7"]),
    ("unknown word in a path", [("( 10000 5168 ) ( 20000 * )", "( 10000 5168 ) ( 20000 * ) junk")], [], False,
     [r"line \d+: NETS entry data: via junk is neither in VIAS nor in the LEFs"]),
    ("broken point", [("( 40168 10000 ) ( * 12000 ) VIA67", "( 40168 10000 ) ( * 12000 ) VIA67 ( 5 )")], [], False,
     [r"line \d+: NETS entry select: unreadable"]),
    ("diagonal wire", [("( 40168 10000 ) ( * 12000 )", "( 40168 10000 ) ( 40200 12000 )")], [], False,
     [r"NETS entry select: diagonal segment"]),
    ("unknown net attribute",
     [("- select ( u_driver A ) + USE SIGNAL", "- select ( u_driver A ) + USE SIGNAL + BOGUS 1")], [], False,
     [r"NETS entry select: unexpected '\+ BOGUS'"]),
    ("broken special wire", [("STRIPE ( 30452 1000 )", "STRIPE ( 30452 1000 0 0 )")], [], False,
     [r"SPECIALNETS entry VDD: unreadable point"]),
    ("broken placement", [("( 44000 14848 ) N ;", "( 44000 14848 ) Q ;")], [], False,
     [r"COMPONENTS entry u_block: unreadable placement"]),
    ("broken via rule", [(" + CUTSPACING 32 0", "")], [], False,
     [r"VIAS entry trunk_via67: the via rule's .* is missing or unreadable",
      r"via trunk_via67 is neither in VIAS nor in the LEFs"]),
    ("rule missing",
     [("NONDEFAULTRULES 3 ;\n    - clock_trunk\n      + LAYER M5 WIDTH 24\n      + LAYER M6 WIDTH 160 SPACING 72\n"
       "      + LAYER M7 WIDTH 160 SPACING 72\n    ;\n", "NONDEFAULTRULES 2 ;\n")], [], False,
     [r"rule clock_trunk is not in the DEF's NONDEFAULTRULES",
      r"NETS entry clock_entry_out: rule clock_trunk is not in NONDEFAULTRULES"]),
    ("no net of the rule", [], ["--rule", "wide_wire"], False, [r"no net carries rule wide_wire"]),
    ("entry count off", [("NETS 6 ;", "NETS 7 ;")], [], False, [r"NETS declares 7 entries and holds 6"]),
    ("section missing", drop_section("SPECIALNETS"), [], False, [r"the DEF has no SPECIALNETS section"]),
    ("DEF cut short", cut_after("( 40168 10000 ) ( * 12000 ) VIA67 ;"), [], False,
     [r"the DEF ends inside NETS", r"the DEF has no NETS section"]),
    ("master not in the LEFs", [], ["--lef"] + [str(path) for path in LEFS[:2]], False,
     [r"COMPONENTS entry u_block: master trunk_block is not in the LEFs"]),
    ("missing DEF", "missing", [], False, [r"cannot read the inputs: .*No such file"]),
    ("missing LEF", [], ["--lef", str(LEFS[0]), str(HERE / "absent.lef")], False,
     [r"cannot read the inputs: .*No such file"]),
]


def run(def_path, lefs, extra):
    command = [sys.executable, str(CHECK), "--def", str(def_path), "--lef"] + [str(path) for path in lefs] + LIMITS
    command += extra
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def main():
    good = {"trunk.def": (HERE / "trunk.def").read_text(), "block.lef": (HERE / "block.lef").read_text()}
    misses = 0
    with tempfile.TemporaryDirectory() as folder:
        for title, edit, extra, passes, patterns in CASES:
            def_path = Path(folder) / "trunk.def"
            lefs = LEFS
            if edit == "missing":
                def_path = Path(folder) / "absent.def"
            elif callable(edit):
                def_path.write_text(edit(good["trunk.def"]))
            else:
                texts = dict(good)
                for change in edit:
                    name, old, new = change if len(change) == 3 else ("trunk.def", *change)
                    if texts[name].count(old) != 1:
                        sys.exit(f"trunk tests: '{old}' is not in {name} exactly once")
                    texts[name] = texts[name].replace(old, new)
                def_path.write_text(texts["trunk.def"])
                if texts["block.lef"] != good["block.lef"]:
                    lefs = LEFS[:2] + [Path(folder) / "block.lef"]
                    lefs[2].write_text(texts["block.lef"])
            status, output = run(def_path, lefs, extra)
            absent = [pattern for pattern in patterns if not re.search(pattern, output)]
            verdict = "trunk check passed" if passes else "trunk check failed"
            if status == (0 if passes else 1) and verdict in output and not absent:
                shown = next((line for line in output.splitlines() if "FAIL" in line), "passed")
                print(f"trunk tests: pass  {title}: {shown}")
            else:
                print(f"trunk tests: FAIL {title}, exit {status}, missing {absent}\n{output}")
                misses += 1
    print(f"trunk tests: {len(CASES) - misses} of {len(CASES)} as expected")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
