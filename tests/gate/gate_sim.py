import os
import re
import subprocess
import sys
from pathlib import Path

SRAM_MACROS = ["512x64", "256x32", "256x64", "64x64"]


class CheckFailed(Exception):
    pass


def kit_root():
    root = os.environ.get("PDK_ROOT")
    if not root:
        raise CheckFailed("PDK_ROOT is not set")
    return Path(root) / "ihp-sg13g2" / "libs.ref"


def require_file(path):
    if not Path(path).is_file():
        raise CheckFailed(f"missing file {path}")


def cell_models(work):
    # We simulate in Icarus with the kit's own cell models, which are four-state and cover the clock
    # gate and latches. Their flops switch Q in the same time step as the clock edge, so a flop whose
    # clock passes more zero-delay cells (a clock tree) takes the new value and a shift loses bits.
    # Q and Q_N of every flop and latch therefore get 100 ps in a run-time copy of the models.
    cells = kit_root() / "sg13g2_stdcell" / "verilog"
    require_file(cells / "sg13g2_stdcell.v")
    text = (cells / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"buf \((Q|Q_N), (int_fwire_IQN?)\);", r"buf #0.1 (\1, \2);", text)
    if count < 20:
        raise CheckFailed(f"only {count} flop and latch outputs found in the kit's cell models")
    models = Path(work) / "sg13g2_stdcell_delayed.v"
    models.write_text(text)

    sram = kit_root() / "sg13g2_sram" / "verilog"
    files = [models, cells / "sg13g2_udp.v"]
    files += [sram / f"RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_MACROS]
    files.append(sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    for path in files:
        require_file(path)
    return [str(path) for path in files]


def run(command, log, timeout, env=None, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=env, cwd=cwd)
    except FileNotFoundError:
        raise CheckFailed(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise CheckFailed(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    text = Path(log).read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith("FAIL"):
            print(line)
    if result.returncode != 0:
        raise CheckFailed(f"{Path(command[0]).name} exited with {result.returncode}, see {log}")
    return text


def simulate(top, sources, work, plusargs, timeout):
    image = Path(work) / f"{top}.vvp"
    run(["iverilog", "-g2012", "-DFUNCTIONAL", f"-I{work}", "-s", top, "-o", str(image)] + sources,
        Path(work) / "compile.log", timeout=600)
    text = run(["vvp", "-n", str(image)] + plusargs, Path(work) / "simulation.log", timeout=timeout)
    if not re.search(r"^done$", text, re.M):
        raise CheckFailed(f"the simulation did not finish, see {Path(work) / 'simulation.log'}")
    return text


def main(check, name):
    try:
        failure = check()
    except CheckFailed as error:
        failure = str(error)
    if failure:
        print(f"FAIL {name}: {failure}")
        sys.exit(1)
    print(f"PASS {name}")
