import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--netlists", nargs="*", default=[])
parser.add_argument("--gds", action="store_true")
parser.add_argument("--sdc-modes", nargs="*", default=[])
parser.add_argument("--report", required=True)
args = parser.parse_args()

views = pathlib.Path(args.views)
work = pathlib.Path(args.work)
lines = []
failed = 0

WARNING = re.compile(r"^(\[(WARNING|ERROR) [A-Z]+-\d+\]|(Warning|Error)( \d+)?:)")
FAULT = re.compile(r"^(MISSING|UNMATCHED|UNANNOTATED) ")


def constant_pins(liberty):
    """Pins of a Liberty view with no timing group: outputs that the model leaves as constants."""
    pins = set()
    current = None
    timed = set()
    for line in liberty.read_text().splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current = match.group(1)
            pins.add(current)
        elif current and re.match(r"\s*timing\(\)", line):
            timed.add(current)
    return pins - timed


def read_session(log, constants=frozenset()):
    """Faults, notes and figures of one session log; a session that did not finish is a fault."""
    faults, notes, figures = [], [], {}
    if not log.exists():
        return [f"no log {log}"], notes, figures
    text = log.read_text(errors="replace").splitlines()
    status = [line for line in text if line.startswith("exit status ")]
    if not status:
        faults.append("no exit status in the log")
    elif status[-1] != "exit status 0":
        faults.append(status[-1])
    if "READBACK DONE" not in text:
        faults.append("the session stopped before its end")
    index = 0
    while index < len(text):
        line = text[index]
        unconstrained = re.match(r"^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
        if unconstrained:
            listed = []
            while index + 1 < len(text) and text[index + 1].startswith("  "):
                index += 1
                listed.append(text[index].strip())
            if constants and listed and set(listed) <= constants:
                notes.append(f"{len(listed)} unconstrained endpoints, all outputs without arcs in the model: "
                             f"{' '.join(listed)}")
            else:
                faults.append(f"{line} {' '.join(listed[:8])}")
        elif WARNING.match(line) or FAULT.match(line):
            faults.append(line)
        elif line.startswith("NOTE "):
            notes.append(line[5:])
        elif line.startswith("RESULT "):
            key, _, value = line[7:].partition(" ")
            figures[key] = f"{figures[key]}; {value}" if key in figures else value
        index += 1
    return faults, notes, figures


def record(name, inputs, faults, notes, summary):
    global failed
    verdict = "FAIL" if faults else "PASS"
    failed += bool(faults)
    lines.append(f"{verdict} {name}: {', '.join(inputs)}")
    if summary:
        lines.append(f"  {summary}")
    distinct = list(dict.fromkeys(faults))
    for fault in distinct[:12]:
        lines.append(f"  fault: {fault}")
    if len(distinct) > 12:
        lines.append(f"  fault: {len(distinct) - 12} more")
    for note in notes:
        lines.append(f"  note: {note}")


def require(*names):
    return [f"missing view {name}" for name in names if not (views / name).exists()]


# TIMING MODELS WITH THE ABSTRACT
for session in args.models:
    mode = re.sub(r"_(slow|typ|fast)$", "", session)
    liberty = f"geode_rxbb_{session}.lib"
    inputs = [liberty, "geode_rxbb.lef", f"geode_rxbb_{mode}.sdc"]
    missing = require(*inputs, "geode_rxbb.v")
    constants = constant_pins(views / liberty) if not missing else set()
    faults, notes, figures = read_session(work / f"model_{session}.log", constants)
    summary = (f"pins {figures.get('pins', '?')}; setup {figures.get('setup_slack_ns', '?')} ns, "
               f"hold {figures.get('hold_slack_ns', '?')} ns at the harness ports")
    record(f"model {session}", inputs, missing + faults, notes, summary)

# NETLIST WITH EACH SDC AND SPEF
for session in args.netlists:
    mode, corner = re.match(r"(.+)_(slow|typ|fast)$", session).groups()
    inputs = ["geode_rxbb.v", f"geode_rxbb_{mode}.sdc", f"geode_rxbb_{corner}.spef"]
    faults, notes, figures = read_session(work / f"netlist_{session}.log")
    summary = (f"unconstrained endpoints {figures.get('unconstrained_endpoints', '?')}, unannotated drivers "
               f"with loads {figures.get('unannotated_drivers_with_loads', '?')} and in part "
               f"{figures.get('partially_unannotated_drivers', '?')}, without loads "
               f"{figures.get('unannotated_drivers_without_loads', '?')}; setup "
               f"{figures.get('setup_slack_ns', '?')} ns, hold {figures.get('hold_slack_ns', '?')} ns")
    record(f"netlist {session}", inputs, require(*inputs) + faults, notes, summary)

# LAYOUT
if args.gds:
    faults, notes, figures = read_session(work / "gds.log")
    summary = (f"{figures.get('cells', '?')} cells, extent {figures.get('extent_um', '?')}; "
               f"{figures.get('sram', 'no SRAM read')}")
    record("gds", ["geode_rxbb.gds"], require("geode_rxbb.gds") + faults, notes, summary)

# FILES NAMED BY THE SDC VIEWS
# An SDC view may name ports, pins, clocks and library cells, but no file: a command that reads or runs
# one, a path or an environment variable would reach outside the delivered views.
reference = re.compile(r"^\s*(source|read_\w+|include|exec|open|load|package|file)\b"
                       r"|(^|[\s{\"\[])(/|~/|\./|\.\./)[^\s}\]\"]*"
                       r"|\$(::)?env\b|\$::env\("
                       r"|\.(tcl|sdc|lib|lef|def|v|sv|spef|gds|odb|json)\b")
for mode in args.sdc_modes:
    name = f"geode_rxbb_{mode}.sdc"
    faults = require(name)
    cells = set()
    if not faults:
        for number, line in enumerate((views / name).read_text().splitlines(), 1):
            if line.lstrip().startswith("#"):
                continue
            cells.update(re.findall(r"-lib_cell\s+(\S+)", line))
            if reference.search(line):
                faults.append(f"line {number} names a file: {line.strip()[:120]}")
    record(f"paths {mode}", [name], faults, [], f"library cells named: {' '.join(sorted(cells)) or 'none'}")

total = len(args.models) + len(args.netlists) + int(args.gds) + len(args.sdc_modes)
lines.append(f"VIEWS READBACK {'FAIL' if failed else 'PASS'}: {total} checks, {failed} failed")
pathlib.Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
