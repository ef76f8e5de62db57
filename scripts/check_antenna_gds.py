import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# STRICT DECK
# The kit's antenna deck counts a diode, or a driver's diffusion, on a gate's net whatever metal joins
# them, so a gate whose diode is reached only over a higher metal passes. The strict copy counts a
# diode at each metal step only where the metal up to that step joins it, and then takes the gate's
# ratio at that step as zero. Every gate is held to the limit without a diode (Ant.b).
DECK_EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
]
METAL_STEPS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
STEP_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
DECK_TIMEOUT = 5400


def rule_decks():
    return os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")


def write_strict_deck(path):
    decks = rule_decks()
    with open(os.path.join(decks, "antenna.drc")) as source:
        text = source.read()
    for old, new in DECK_EDITS:
        if old not in text:
            raise ValueError(f"the kit's antenna deck has no '{old}' to change")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{decks}'", text)
    if count != 1:
        raise ValueError(f"the kit's antenna deck sets script_dir {count} times, not once")
    with open(path, "w") as deck:
        deck.write(text)


def run_deck(deck, gds, top, report, log, threads):
    deck, gds, report = (os.path.abspath(path) for path in (deck, gds, report))
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=DECK_TIMEOUT)
    if result.returncode != 0:
        raise RuntimeError(f"klayout ended with status {result.returncode}, see {log}")
    if not os.path.exists(report):
        raise RuntimeError(f"klayout wrote no report, see {log}")


# REPORT
# Each gate over the limit shows once for every metal step from the first one it breaks. A gate is
# listed once, at its first step, with its cumulative ratio there.
def read_report(report):
    root = ElementTree.parse(report).getroot()
    categories = [entry.findtext("name").strip("'") for entry in root.find("categories").iter("category")]
    for name in categories:
        if not re.fullmatch(r"Ant\.[a-i](_\w+)?", name):
            raise ValueError(f"unknown category {name} in {report}")
    gates = {}
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        values = [value.text for value in item.find("values").iter("value")]
        shapes = [value for value in values if value.startswith("polygon: ")]
        if len(shapes) != 1:
            raise ValueError(f"an item of {category} has {len(shapes)} polygons")
        box = db.DPolygon.from_s(shapes[0][len("polygon: "):]).bbox()
        ratios = {}
        for value in values:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if found:
                ratios[found.group(1)] = float(found.group(2))
            elif not value.startswith("polygon: "):
                raise ValueError(f"unread value '{value}' in an item of {category}")
        step = category.split("_", 1)[1] if "_" in category else None
        if category.startswith("Ant.b_") or category.startswith("Ant.e_"):
            if step not in STEP_RATIO or STEP_RATIO[step] not in ratios:
                raise ValueError(f"an item of {category} has no ratio {STEP_RATIO.get(step)}")
            order = METAL_STEPS.index(step)
            ratio = ratios[STEP_RATIO[step]]
        else:
            order = -1
            ratio = max(ratios.values(), default=0.0)
        key = (category.split("_")[0], str(box))
        if key not in gates or order < gates[key][1]:
            gates[key] = (category, order, ratio, box)
    return categories, sorted(gates.values(), key=lambda gate: -gate[2])


# Each gate over the limit is named from the layout database: its cell, pin and net.
def gate_names(gates, odb, work):
    if not odb or not gates:
        return [""] * len(gates)
    places = os.path.join(work, "places.txt")
    names = os.path.join(work, "names.txt")
    with open(places, "w") as output:
        for _category, _order, _ratio, box in gates:
            output.write(f"{box.center().x:.3f} {box.center().y:.3f}\n")
    environment = dict(os.environ, ANTENNA_ODB=odb, ANTENNA_PLACES=places, ANTENNA_NAMES=names)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "antenna_places.tcl")
    with open(os.path.join(work, "places.log"), "w") as log:
        subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], env=environment, stdout=log,
                       stderr=subprocess.STDOUT, timeout=1200, check=True)
    with open(names) as lines:
        found = [line.split()[2:] for line in lines]
    if len(found) != len(gates) or any(len(name) != 3 for name in found):
        raise ValueError(f"{names} does not name each of the {len(gates)} gates")
    return [" ".join(name) for name in found]


def write_result(categories, gates, names, report_path, label):
    lines = [f"rules read: {len(categories)}"]
    for (category, _order, ratio, box), name in zip(gates, names):
        lines.append(f"FAIL {category}: ratio {ratio:.1f} at gate {box.center().x:.3f} {box.center().y:.3f} {name}".rstrip())
    verdict = "PASS" if not gates else "FAIL"
    lines.append(f"ANTENNA GDS CHECK {verdict}: {label}, {len(gates)} gates over the limit")
    with open(report_path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not gates


def check(gds, top, work, result, threads, odb=None):
    os.makedirs(work, exist_ok=True)
    deck = os.path.join(work, "strict.drc")
    write_strict_deck(deck)
    report = os.path.join(work, "antenna.lyrdb")
    run_deck(deck, gds, top, report, os.path.join(work, "antenna.log"), threads)
    categories, gates = read_report(report)
    if not any(name.startswith("Ant.b_") for name in categories):
        raise ValueError(f"{report} has no Ant.b category")
    return write_result(categories, gates, gate_names(gates, odb, work), result, gds)


# SELFTEST
# An inverter whose input carries 600 um of Metal1 breaks Ant.b at Metal1 (a ratio near 500). The
# same wire with an antenna diode on it, joined by that Metal1, passes.
def selftest_layout(path, with_diode):
    library = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(library)
    top = layout.create_cell("selftest")
    top.insert(db.DCellInstArray(layout.cell("sg13g2_inv_1").cell_index(), db.DTrans(0, 0)))
    if with_diode:
        top.insert(db.DCellInstArray(layout.cell("sg13g2_antennanp").cell_index(), db.DTrans(-10.0, 0)))
    top.shapes(layout.layer(8, 0)).insert(db.DBox(-600.0, 1.6, 0.5, 1.8))
    layout.write(path)


def selftest(work, threads):
    os.makedirs(work, exist_ok=True)
    passed = True
    for name, with_diode in (("bare", False), ("diode", True)):
        gds = os.path.join(work, f"{name}.gds")
        selftest_layout(gds, with_diode)
        clean = check(gds, "selftest", os.path.join(work, name), os.path.join(work, f"{name}.txt"), threads)
        with open(os.path.join(work, f"{name}.txt")) as result:
            first_step = any(line.startswith("FAIL Ant.b_Metal1: ratio 49") for line in result)
        if with_diode and not clean:
            print("FAIL selftest: the wire with a diode was reported")
            passed = False
        if not with_diode and (clean or not first_step):
            print("FAIL selftest: the bare wire was not reported at Metal1 with a ratio near 500")
            passed = False
    print(f"{'PASS' if passed else 'FAIL'} antenna GDS check selftest")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds")
    parser.add_argument("--top", default="geode_rxbb")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report")
    parser.add_argument("--odb")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--selftest", action="store_true")
    arguments = parser.parse_args()
    if arguments.selftest:
        return 0 if selftest(arguments.work, arguments.threads) else 1
    if not arguments.gds or not arguments.report:
        parser.error("--gds and --report are needed")
    if not os.path.exists(arguments.gds):
        print(f"ANTENNA GDS CHECK FAIL: {arguments.gds} is missing")
        return 1
    return 0 if check(arguments.gds, arguments.top, arguments.work, arguments.report, arguments.threads,
                      arguments.odb) else 1


if __name__ == "__main__":
    sys.exit(main())
