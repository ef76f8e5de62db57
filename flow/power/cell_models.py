import argparse
import re
import subprocess
import sys
from pathlib import Path


class ModelError(Exception):
    pass


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ModelError(f"unbalanced braces from offset {start}")


def cells(text):
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        yield match.group(1), match.start(), group_end(text, match.start())


def product(names, row):
    terms = []
    for name, value in zip(names, row):
        if value == "H":
            terms.append(name)
        elif value == "L":
            terms.append(f"!{name}")
        elif value != "-":
            raise ModelError(f"input value '{value}' in a statetable row")
    return "*".join(terms) if terms else "1"


def latch_from_statetable(name, body):
    # A statetable whose rows never read the present state is a latch: the rows that hold (N) give
    # the closed condition and the rows that give H give the data.
    match = re.search(r"statetable\s*\(\s*\"([^\"]*)\"\s*,\s*\"([^\"]*)\"\s*\)\s*\{", body)
    inputs = match.group(1).split()
    node = match.group(2).strip()
    if len(node.split()) != 1:
        raise ModelError(f"{name}: statetable with more than one state node")
    table_group = body[match.start():group_end(body, match.start())]
    table = re.search(r"table\s*:\s*\"(.*?)\"\s*;", table_group, re.S)
    if not table:
        raise ModelError(f"{name}: statetable without a table")
    opened = []
    high = []
    for line in table.group(1).replace("\\\n", "").split(","):
        fields = [field.split() for field in line.split(":")]
        if len(fields) != 3 or len(fields[0]) != len(inputs) or fields[1] != ["-"] or len(fields[2]) != 1:
            raise ModelError(f"{name}: statetable row '{line.strip()}' is not a latch row")
        row, output = fields[0], fields[2][0]
        if output == "N":
            continue
        opened.append(product(inputs, row))
        if output == "H":
            high.append(product(inputs, row))
        elif output != "L":
            raise ModelError(f"{name}: statetable output '{output}'")
    if not opened:
        raise ModelError(f"{name}: statetable never opens")
    enable = "+".join(f"({term})" for term in opened)
    data = "+".join(f"({term})" for term in high) if high else "0"
    latch = f'latch ({node}, {node}_inverted) {{\n      enable : "{enable}";\n      data_in : "{data}";\n    }}'

    body = body[:match.start()] + latch + body[group_end(body, match.start()):]
    internal = re.search(r"pin\s*\(\s*\"?" + re.escape(node) + r"\"?\s*\)\s*\{", body)
    if internal:
        body = body[:internal.start()] + body[group_end(body, internal.start()):]
    body, count = re.subn(r"\bstate_function\s*:", "function :", body)
    if count == 0:
        raise ModelError(f"{name}: no output reads the statetable node {node}")
    return body


def liberty_for_yosys(text):
    converted = []
    pieces = []
    position = 0
    for name, start, end in cells(text):
        body = text[start:end]
        if "statetable" in body:
            pieces.append(text[position:start])
            pieces.append(latch_from_statetable(name, body))
            position = end
            converted.append(name)
    pieces.append(text[position:])
    return "".join(pieces), converted


def netlist_cells(netlist):
    text = Path(netlist).read_text()
    body = text[text.index(");") + 2:]
    return set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(", body, re.M))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty")
    parser.add_argument("--models", required=True)
    parser.add_argument("--sram-models", nargs="*", default=[])
    parser.add_argument("--netlist")
    arguments = parser.parse_args()

    try:
        models = Path(arguments.models)
        if arguments.netlist is None:
            # MODELS FROM LIBERTY
            liberty = Path(arguments.liberty or "")
            if not liberty.is_file():
                raise ModelError(f"missing Liberty {liberty}")
            text, converted = liberty_for_yosys(liberty.read_text())
            patched = models.with_suffix(".lib")
            patched.write_text(text)
            for name in converted:
                print(f"statetable of {name} read as a latch")
            command = ["yosys", "-q", "-p", f"read_liberty {patched}; write_verilog -noattr {models}"]
            try:
                result = subprocess.run(command, capture_output=True, text=True, timeout=600)
            except FileNotFoundError:
                raise ModelError("yosys not found")
            if result.returncode != 0:
                raise ModelError(f"yosys failed: {(result.stdout + result.stderr).strip()}")
            count = len(re.findall(r"^module ", models.read_text(), re.M))
            print(f"{count} cell models in {models}")
        else:
            # NETLIST AGAINST THE MODELS
            known = set(re.findall(r"^module\s+([A-Za-z0-9_]+)", models.read_text(), re.M))
            for path in arguments.sram_models:
                if not Path(path).is_file():
                    raise ModelError(f"missing SRAM model {path}")
                known |= set(re.findall(r"^\s*module\s+([A-Za-z0-9_]+)", Path(path).read_text(), re.M))
            used = netlist_cells(arguments.netlist)
            if not used:
                raise ModelError(f"no cell instance found in {arguments.netlist}")
            missing = sorted(used - known)
            for name in missing:
                print(f"FAIL no model for cell {name}")
            if missing:
                raise ModelError(f"{len(missing)} of {len(used)} cells of the netlist have no model")
            print(f"PASS every one of the {len(used)} cells of the netlist has a model")
    except ModelError as error:
        print(f"FAIL cell models: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
