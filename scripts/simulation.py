import json
import os
import re
import shutil
import subprocess
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# KIT MODELS
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
CELL_MODELS = [
    KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
IO_MODEL = KIT / "sg13g2_io/verilog/sg13g2_io.v"


class SetupError(Exception):
    pass


def design():
    with open(ROOT / "design.json") as handle:
        return json.load(handle)


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise SetupError("missing " + ", ".join(missing))


def source_copy(run_dir, patch=None):
    """Returns the RTL file list, from the work tree or from a patched copy in run_dir."""
    files = [ROOT / name for name in design()["files"]]
    require(files)
    if patch is None:
        return files
    patch = Path(patch).resolve()
    require([patch])
    copy_dir = run_dir / "src"
    shutil.rmtree(copy_dir, ignore_errors=True)
    copied = []
    for name in design()["files"]:
        target = copy_dir / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / name, target)
        copied.append(target)
    # No fuzz: with it, the laser_step patch landed on the test-mode branch's identical line once the
    # RTL had gained that branch, and the bad case stopped putting in its fault.
    result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--fuzz=0", "-d", str(copy_dir), "-i", str(patch)],
                            capture_output=True, text=True)
    (run_dir / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        raise SetupError(f"{patch.name} does not apply to the RTL, see {run_dir / 'patch.log'}")
    return copied


def directional_pads(run_dir):
    """Run-time copy of the kit's pad models with the pad pin given a direction.

    The kit declares every pad pin inout, which Icarus cannot connect to the
    top's output variables in the RTL.
    """
    require([IO_MODEL])
    text = IO_MODEL.read_text()
    modules = re.split(r"(?=^module )", text, flags=re.M)
    changed = 0
    for index, module in enumerate(modules):
        name = re.match(r"module (\w+)", module)
        if not name:
            continue
        if name.group(1) == "sg13g2_IOPadIn":
            direction = "input"
        elif re.fullmatch(r"sg13g2_IOPadOut\d+mA", name.group(1)):
            direction = "output"
        else:
            continue
        modules[index] = module.replace("inout pad;", f"{direction} pad;")
        changed += modules[index] != module
    if changed != 4:
        raise SetupError(f"expected four pad models with an inout pad pin in {IO_MODEL}, changed {changed}")
    target = run_dir / "models" / "sg13g2_io_directional.v"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text("".join(modules))
    return target


def run(command, log, timeout, cwd=ROOT):
    start = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise SetupError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    return result.returncode, time.monotonic() - start


# A Verilator build of a bench at -O0: with optimization the bench's largest generated file takes
# several minutes to compile, and the runs end within minutes without it.
def verilator_build(run_dir, top_module, binary, files, jobs, timescale, timeout):
    object_dir = run_dir / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", timescale,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
               "--top-module", top_module, "--Mdir", object_dir, "-o", binary,
               "-j", str(jobs), "--build-jobs", str(jobs),
               "--output-groups", str(jobs), "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O0 OPT_GLOBAL=-O0",
               *SRAM_MODELS, *CELL_MODELS, *files]
    status, seconds = run(command, run_dir / "build.log", timeout)
    if status != 0:
        raise SetupError(f"Verilator build failed, see {run_dir / 'build.log'}")
    return object_dir / binary, seconds
