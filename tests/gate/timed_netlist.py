import re
from collections import defaultdict
from pathlib import Path

from gate_sim import CheckFailed, SRAM_MACROS, kit_root, require_file

PATH = re.compile(r"\(\s*(posedge\s+|negedge\s+)?(\w+)\s*([*=]>)\s*\(\s*(\w+)\s*:[^)]*\)\s*\)\s*=\s*\([^)]*\)\s*;")


def parameter(start, end, edge):
    return f"D_{start}_{end}_{edge}"


def timed_module(text):
    # Conditions are dropped, since every arc takes the largest of its conditional delays. A path
    # that then appears twice is kept once.
    header = re.match(r"\s*module\s+(\w+)", text)
    body = text
    arcs = []
    specify = re.search(r"specify(.*?)endspecify", body, re.S)
    if not specify:
        return text, header[1], arcs
    lines = []
    seen = set()
    for line in specify.group(1).splitlines():
        stripped = line.strip()
        if stripped.startswith("if") and not PATH.search(stripped) or stripped == "ifnone":
            continue
        path = PATH.search(stripped)
        if path:
            edge, start, kind, end = path.groups()
            key = ((edge or "").strip(), start, kind, end)
            if key in seen:
                continue
            seen.add(key)
            if (start, end) not in arcs:
                arcs.append((start, end))
            polarity = f"{key[0]} " if key[0] else ""
            line = (f"\t\t({polarity}{start} {kind} ({end} : {start})) = "
                    f"({parameter(start, end, 'R')}, {parameter(start, end, 'F')});")
        lines.append(line)
    declarations = "".join(f"\tparameter real {parameter(start, end, edge)} = 0.0;\n"
                           for start, end in arcs for edge in "RF")
    ports = re.search(r"\);\s*\n", body)
    body = (body[:ports.end()] + declarations + body[ports.end():specify.start(1)] + "\n".join(lines)
            + "\n\t" + body[specify.end(1):])
    return body, header[1], arcs


def timed_models(work):
    # The copies take a precision of 1 ps, since the kit's 10 ps would round every cell delay.
    files = [kit_root() / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    files += [kit_root() / "sg13g2_sram" / "verilog" / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_MACROS]
    arcs = {}
    paths = []
    for source in files:
        require_file(source)
        text = source.read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps")
        modules = re.split(r"(?m)^(?=module\s)", text)
        output = [modules[0]]
        for module in modules[1:]:
            module, name, module_arcs = timed_module(module)
            arcs[name] = module_arcs
            output.append(module)
        target = Path(work) / f"timed_{source.name}"
        target.write_text("".join(output))
        paths.append(target)
    for name in ("sg13g2_udp.v",):
        source = kit_root() / "sg13g2_stdcell" / "verilog" / name
        require_file(source)
        target = Path(work) / f"timed_{name}"
        target.write_text(source.read_text().replace("`timescale 1ns/10ps", "`timescale 1ns/1ps"))
        paths.append(target)
    behavioral = kit_root() / "sg13g2_sram" / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    require_file(behavioral)
    paths.append(behavioral)
    if len(arcs.get("sg13g2_buf_16", [])) != 1 or ("A_CLK", "A_DOUT") not in arcs.get(
            "RM_IHPSG13_1P_512x64_c2_bm_bist", []):
        raise CheckFailed("the kit's models have no delay paths of the expected form")
    return [str(path) for path in paths], arcs


def sdf_delays(sdf):
    # Every triple's late value is taken. A bus pin's arcs fold into one arc of the bus with the
    # largest delay, since a path of the models covers the whole bus.
    cells = defaultdict(dict)
    wires = []
    instance = None
    value = r"\(([-\d.:]*)\)"

    def late(text):
        values = [number for number in text.split(":") if number]
        return float(values[-1]) if values else 0.0

    def unescape(name):
        return re.sub(r"\\(.)", r"\1", name)

    def pin(name):
        return re.sub(r"\[\d+\]$", "", name)

    text = Path(sdf).read_text()
    if not text.startswith("(DELAYFILE"):
        raise CheckFailed(f"{sdf} is no delay file")
    if not re.search(r"\(TIMESCALE 1ns\)", text):
        raise CheckFailed(f"{sdf} is not in ns")
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            match = re.fullmatch(r"\(INSTANCE ?(.*)\)", stripped)
            instance = unescape(match[1]) if match[1] else None
        elif "(IOPATH" in stripped:
            match = re.search(r"\(IOPATH (\S+) (\S+) ((?:\([-\d.:]*\) ?)+)\)", stripped)
            if not match or instance is None:
                raise CheckFailed(f"unparsed arc in {sdf}: {stripped}")
            delays = [late(number) for number in re.findall(value, match[3])]
            if len(delays) == 1:
                delays *= 2
            key = (pin(match[1]), pin(match[2]))
            old = cells[instance].get(key, (0.0, 0.0))
            cells[instance][key] = (max(old[0], delays[0]), max(old[1], delays[1]))
        elif stripped.startswith("(INTERCONNECT"):
            match = re.fullmatch(r"\(INTERCONNECT (\S+) (\S+) ((?:\([-\d.:]*\) ?)+)\)", stripped)
            if not match:
                raise CheckFailed(f"unparsed wire delay in {sdf}: {stripped}")
            delays = [late(number) for number in re.findall(value, match[3])]
            if len(delays) == 1:
                delays *= 2
            wires.append((unescape(match[1]), unescape(match[2]), delays[0], delays[1]))
    if not cells or not wires:
        raise CheckFailed(f"no cell or wire delays in {sdf}")
    return cells, wires


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# Icarus annotates a delay file by searching the whole flat module for every entry, which takes hours at
# 100,000 cells. The delays therefore go into the netlist itself: each cell takes its arc delays as
# parameters of its specify paths, and each wire delay becomes a delayed assignment in front of its pin.
def timed_netlist(netlist, sdf, target, arcs):
    cells, wires = sdf_delays(sdf)
    text = Path(netlist).read_text()
    instance_pattern = re.compile(r"(?m)^ (\w+) (\\\S+ |\w+) +\((.*?)\);\n", re.S)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")

    # Wire delays by load pin
    load_delay = {}
    port_delay = {}
    for start, end, rise, fall in wires:
        if "/" in end:
            load_delay[end] = (rise, fall)
        else:
            port_delay[end] = (rise, fall)

    counts = defaultdict(int)
    added_wires = []

    def edit(match):
        master, name, pins = match.groups()
        instance = name.strip().lstrip("\\")
        known = arcs.get(master)
        if known is None:
            raise CheckFailed(f"no model for {master}")
        parameters = []
        for (start, end), (rise, fall) in sorted(cells.get(instance, {}).items()):
            if (start, end) in known:
                parameters.append(f".{parameter(start, end, 'R')}({rise:.4f}), .{parameter(start, end, 'F')}({fall:.4f})")
                counts["cell arcs"] += 1
            else:
                counts["arcs without a model path"] += 1
        if instance in cells:
            counts["cells with delays"] += 1

        def delayed_net(key, net):
            delay = load_delay.pop(key, None)
            if delay is None or not net.strip() or re.fullmatch(r"\s*\d+'b[01]+\s*", net):
                return net
            wire = f"wire_delay_{len(added_wires)}"
            added_wires.append(f" assign #({delay[0]:.4f}, {delay[1]:.4f}) {wire} = {net.strip()} ;\n")
            counts["wire delays"] += 1
            return wire

        # A bus pin is a concatenation, most significant bit first.
        def delayed(pin_match):
            pin, net = pin_match.groups()
            if not net.strip().startswith("{"):
                return f".{pin}({delayed_net(f'{instance}/{pin}', net)})"
            bits = net.strip()[1:-1].split(",")
            bits = [delayed_net(f"{instance}/{pin}[{len(bits) - 1 - k}]", bit) for k, bit in enumerate(bits)]
            # An escaped name ends at white space, so it keeps the space before its comma.
            return f".{pin}({{{', '.join(bit.strip() + ' ' for bit in bits)}}})"

        pins = connection.sub(delayed, pins)
        prefix = f" #({', '.join(parameters)})" if parameters else ""
        return f" {master}{prefix} {name} ({pins});\n"

    text = instance_pattern.sub(edit, text)
    counts["wire delays without a pin"] = len(load_delay)

    # Ports driven through an assignment take their wire delay there.
    def port_assign(match):
        port = match[1]
        delay = port_delay.pop(port.strip().lstrip("\\").strip(), None)
        if delay is None:
            return match.group(0)
        counts["port delays"] += 1
        return f" assign #({delay[0]:.4f}, {delay[1]:.4f}) {port} = {match[2]};"

    text = re.sub(r"(?m)^ assign (\S+) = (\S+);", port_assign, text)
    counts["port delays left out"] = len(port_delay)

    # The new wires are declared ahead of the cells that use them.
    declarations = "".join(f" wire wire_delay_{k};\n" for k in range(len(added_wires)))
    ports = re.search(r"(?m)^module geode_rxbb \(.*?\);\n", text, re.S)
    if not ports:
        raise CheckFailed(f"no module geode_rxbb in {netlist}")
    end = text.rindex("endmodule")
    text = (text[:ports.end()] + declarations + text[ports.end():end] + "".join(added_wires) + text[end:])
    Path(target).write_text(text)
    if counts["cells with delays"] == 0 or counts["wire delays"] == 0:
        raise CheckFailed(f"no delays reached the netlist from {sdf}")
    return dict(counts), set(port_delay)
