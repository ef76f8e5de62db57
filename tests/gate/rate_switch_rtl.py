import argparse
import json
import re
import shutil
import time
from pathlib import Path

import gate_sim
from gate_sim import CheckFailed

HERE = Path(__file__).resolve().parent
ROOT = HERE.parent.parent
BENCH = ROOT / "tb"
CASES = ROOT / "tests" / "cases"

# The cases of the sequence, by channel, and the one whose expected bytes the self test alters
SEQUENCE_CASES = ("mcs3_pad2", "mcs3_pad2", "ch0", "ch2")
ALTERED_CASE = "mcs3_pad2_altered"

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--seeds", type=int, nargs="*", default=[1],
                    help="random starts run after the all-zero start")
parser.add_argument("--plusarg", action="append", default=[], help="passed to every run, without the +")
parser.add_argument("--flip-expected", action="store_true",
                    help="channel 1 expects its case with byte 0 of the decoded PSDU inverted")
parser.add_argument("--drop-sample", action="store_true",
                    help="channel 1 receives its case with one sample of the PHR left out")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()


def timed(step, function):
    start = time.monotonic()
    result = function()
    print(f"wall {step} {time.monotonic() - start:.0f} s")
    return result


# Verilator skips specify blocks, so the nets that the kit's timing checks drive (delayed_CLK,
# delayed_RESET_B and the like) stay undriven, and a kit flop with a reset never leaves it. The rate
# mux's synchronizers are such flops. A run-time copy of the models drives each net from its own pin.
def cell_models(work):
    kit = gate_sim.kit_root()
    cells = kit / "sg13g2_stdcell" / "verilog"
    gate_sim.require_file(cells / "sg13g2_stdcell.v")

    def drive(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return " ".join(f"wire {name} = {name[len('delayed_'):]};" for name in names)

    text, count = re.subn(r"wire (delayed_\w+(?:,\s*delayed_\w+)*);", drive,
                          (cells / "sg13g2_stdcell.v").read_text())
    if count < 10:
        raise CheckFailed(f"only {count} timing-check nets found in the kit's cell models")
    models = Path(work) / "sg13g2_stdcell_driven.v"
    models.write_text(text)

    sram = kit / "sg13g2_sram" / "verilog"
    files = [cells / "sg13g2_udp.v", models, sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in gate_sim.SRAM_MACROS]
    for path in files:
        gate_sim.require_file(path)
    return [str(path) for path in files]


# BAD INPUTS
# The bench reads its cases from tests/cases under its working folder, so an altered run gets a
# folder of its own with copies of the sequence's cases and the altered one.
def altered_cases(work):
    folder = Path(work) / "altered"
    cases = folder / "tests" / "cases"
    cases.mkdir(parents=True, exist_ok=True)
    for name in set(SEQUENCE_CASES):
        for kind in ("expect", "samples"):
            gate_sim.require_file(CASES / f"{name}.{kind}.hex")
            shutil.copy(CASES / f"{name}.{kind}.hex", cases / f"{name}.{kind}.hex")

    expect = (CASES / f"{SEQUENCE_CASES[1]}.expect.hex").read_text().split()
    samples = (CASES / f"{SEQUENCE_CASES[1]}.samples.hex").read_text().split()
    length, lines, stf, outcome = (int(field, 16) for field in expect[1:5])
    if arguments.flip_expected:
        if outcome != 0:
            raise CheckFailed(f"{SEQUENCE_CASES[1]} has no decoded PSDU to alter")
        position = 7 + length
        expect[position] = f"{int(expect[position], 16) ^ 0xff:02x}"
        print(f"channel 1 expects byte 0 of the decoded PSDU as {expect[position]}")
    if arguments.drop_sample:
        # One sample of the first PHR symbol (after 640 STF and 320 LTF samples) is left out and the
        # last one repeated, so the case keeps its length and every later sample arrives one period early.
        position = stf + 960 + 40
        samples = samples[:position] + samples[position + 1:] + samples[-1:]
        print(f"channel 1 receives {SEQUENCE_CASES[1]} without its sample {position}")
    if len(samples) != lines:
        raise CheckFailed(f"{len(samples)} sample lines in the altered case, {lines} in its header")
    (cases / f"{ALTERED_CASE}.expect.hex").write_text("\n".join(expect) + "\n")
    (cases / f"{ALTERED_CASE}.samples.hex").write_text("\n".join(samples) + "\n")
    return folder


def check():
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [str(ROOT / name) for name in design["files"]]
    for path in rtl:
        gate_sim.require_file(path)

    # Build
    sources = cell_models(work) + rtl
    sources += [str(BENCH / name) for name in ("geode_tb_pkg.sv", "geode_tb_channelizer.sv", "geode_tb_mac.sv",
                                               "geode_tb_host.sv")]
    sources.append(str(HERE / "rate_switch_tb.sv"))
    build = work / "obj"
    shutil.rmtree(build, ignore_errors=True)
    timed("compile", lambda: gate_sim.run(
        ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-DRTL_RUN", "--timescale", "1ns/1ps", "-O1",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
         "--x-initial", "unique", "--Mdir", str(build), "-j", "2", f"-I{HERE}", "--top-module",
         "geode_rate_switch_tb", "-o", "rate_switch_tb"] + sources, work / "compile.log", timeout=900))
    image = build / "rate_switch_tb"
    gate_sim.require_file(image)

    plusargs = [f"+{plusarg}" for plusarg in arguments.plusarg]
    folder = ROOT
    if arguments.flip_expected or arguments.drop_sample:
        folder = altered_cases(work)
        plusargs.append(f"+stay1={ALTERED_CASE}")

    # Runs
    # Verilator has two states. The first run starts from zeros, the others from random values in
    # every register that the reset does not set. All words of one memory get the same value.
    starts = [("all zero", [])]
    starts += [(f"random, seed {seed}", ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"])
               for seed in arguments.seeds]
    failures = []
    for index, (start, settings) in enumerate(starts):
        print(f"start {start}")
        begin = time.monotonic()
        log = gate_sim.run([str(image)] + settings + plusargs, work / f"simulation_{index}.log",
                           timeout=arguments.timeout, cwd=folder)
        print(f"wall simulation {time.monotonic() - begin:.0f} s")
        if not re.search(r"^done$", log, re.M):
            raise CheckFailed(f"the simulation did not finish, see {work / f'simulation_{index}.log'}")
        for line in log.splitlines():
            if line.startswith(("four channels", "two channels", "STATUS", "rate_low_active", "samples", "frame",
                                "simulated", "BENCH FAIL")):
                print(line)
        for channel in range(4):
            if not re.search(rf"^samples channel {channel} sent \d+ written \d+ ", log, re.M):
                raise CheckFailed(f"no sample count of channel {channel}, see {work / f'simulation_{index}.log'}")
        for channel in range(2):
            if not re.search(rf"^(frame channel {channel} |BENCH FAIL .*channel {channel}: )", log, re.M):
                raise CheckFailed(f"no frame result of channel {channel}, see {work / f'simulation_{index}.log'}")
        bench_failures = len(re.findall(r"^BENCH FAIL", log, re.M))
        if bench_failures:
            failures.append(f"{bench_failures} bench failures from the {start} start")

    print("note: pulse widths are not judged. The RTL has no cell or wire delays, so every phase is a "
          "whole number of clk_hi or clk_lo half periods, and the pulse check belongs to the gate-level run.")
    return "; ".join(failures) if failures else None


gate_sim.main(check, "rate switch on the RTL")
