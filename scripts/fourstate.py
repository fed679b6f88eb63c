#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DESIGN = ROOT / "designs" / "ha_top.json"
BENCH = ROOT / "tests" / "fourstate" / "ha_top_fourstate_tb.sv"
BENCH_TOP = "ha_top_fourstate_tb"
KIT_CELL = re.compile(r"\b\w+_ASAP7_75t_[RLS]\b")
RUN_TIMEOUT = 300

# the self-test removes the reset of one valid flop
SKID = ROOT / "rtl" / "ha_skid.sv"
SKID_RESET = re.compile(r"^\s*main_valid\s*<=\s*1'b0;\s*$")


def fail(text):
    print(f"FOURSTATE FAIL {text}")
    sys.exit(1)


def design_files():
    design = json.loads(DESIGN.read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(str(ROOT / pattern)))
        if not matches:
            fail(f"design file pattern {pattern} matches nothing")
        for path in matches:
            if path not in files:
                files.append(path)
    return files


def model_files():
    files = sorted(glob.glob(str(ROOT / "rtl" / "models" / "*.sv")))
    if not files:
        fail("no SRAM models in rtl/models")
    return files


def kit_files(sources):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set, the kit cell models cannot be read")
    kit = sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell", "*.v")))
    if not kit:
        fail(f"no kit cell models under {flow_home}/platforms/asap7/verilog/stdcell")

    cells = set()
    for path in sources:
        cells.update(KIT_CELL.findall(Path(path).read_text()))

    files = []
    for cell in sorted(cells):
        definition = re.compile(rf"^\s*module\s+{cell}\b", re.MULTILINE)
        found = [path for path in kit if definition.search(Path(path).read_text(errors="replace"))]
        if not found:
            fail(f"kit cell {cell} is used in the RTL but has no model in the kit")
        print(f"kit cell {cell} from {found[0]}")
        if found[0] not in files:
            files.append(found[0])
    return files


def compile_bench(work, sources):
    work.mkdir(parents=True, exist_ok=True)
    image = work / "ha_top_fourstate.vvp"
    # the bench goes first so that its timescale covers the RTL
    command = ["iverilog", "-g2012", "-s", BENCH_TOP, "-o", str(image), str(BENCH)] + sources
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    seconds = time.monotonic() - start
    log = work / "compile.log"
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)

    notes = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    sorry = [line for line in notes if "sorry:" in line]
    other = [line for line in notes if "sorry:" not in line]
    for line in other:
        print(f"  {line}")
    if result.returncode != 0:
        fail(f"iverilog exit {result.returncode}, see {log}")

    # the sorry notes are specify paths of unused kit cells, bit-select
    # sensitivity of always_comb blocks and the constant force of the epoch
    # bit, none of which changes a simulated value
    print(f"compiled in {seconds:.1f} s, {len(sorry)} icarus sorry notes in {log}")
    return image


def run_bench(work, image, epoch):
    command = ["vvp", "-n", str(image), f"+epoch={epoch}"]
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=RUN_TIMEOUT, cwd=work)
    except subprocess.TimeoutExpired:
        fail(f"vvp with epoch {epoch} ran past {RUN_TIMEOUT} s")
    seconds = time.monotonic() - start
    output = result.stdout + result.stderr
    (work / f"epoch{epoch}.log").write_text(output)

    lines = output.splitlines()
    unknown = [line for line in lines if line.startswith("X at ")]
    passed = result.returncode == 0 and f"FOURSTATE PASS epoch={epoch}" in lines and not unknown
    print(f"run with epoch {epoch}: {'pass' if passed else 'FAIL'} in {seconds:.1f} s (vvp exit {result.returncode})")
    for line in lines:
        if not line.startswith("FATAL") and not line.strip().startswith("Time:") and "$finish called" not in line:
            print(f"  {line}")
    return passed, unknown


def check(out):
    work = out / "check"
    rtl = design_files()
    kit = kit_files(rtl)
    start = time.monotonic()
    image = compile_bench(work, rtl + model_files() + kit)

    print("exception: the memory epoch bit (u_epoch_filter.epoch_q) has no reset by design,")
    print("so it is deposited to 0 in one run and to 1 in the other; no other flop is set")
    results = [run_bench(work, image, epoch) for epoch in (0, 1)]
    seconds = time.monotonic() - start

    if all(passed for passed, _ in results):
        print(f"FOURSTATE PASS both epoch runs, {seconds:.1f} s")
        return 0
    print(f"FOURSTATE FAIL {seconds:.1f} s")
    return 1


def selftest(out):
    work = out / "selftest"
    work.mkdir(parents=True, exist_ok=True)

    original = SKID.read_text().splitlines(keepends=True)
    patched = [line for line in original if not SKID_RESET.match(line)]
    if len(original) - len(patched) != 1:
        fail(f"self-test patch removed {len(original) - len(patched)} lines of {SKID.name}, expected 1")
    patched_skid = work / SKID.name
    patched_skid.write_text("".join(patched))
    print(f"self-test: main_valid of ha_skid loses its reset in {patched_skid}")

    rtl = [str(patched_skid) if Path(path) == SKID else path for path in design_files()]
    if str(patched_skid) not in rtl:
        fail(f"{SKID.name} is not in the design file list")
    start = time.monotonic()
    image = compile_bench(work, rtl + model_files() + kit_files(rtl))
    passed, unknown = run_bench(work, image, 0)
    seconds = time.monotonic() - start

    if passed or not unknown:
        print(f"FOURSTATE SELFTEST FAIL the check did not report the unreset valid flop, {seconds:.1f} s")
        return 1
    print(f"FOURSTATE SELFTEST PASS the check reported {len(unknown)} unknown samples and failed, {seconds:.1f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="four-state reset check of ha_top in Icarus")
    parser.add_argument("--out", default=str(ROOT / "build" / "fourstate"))
    parser.add_argument("--selftest", action="store_true", help="run on a copy of the RTL with one valid flop unreset")
    arguments = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    out = Path(arguments.out).resolve()
    if arguments.selftest:
        return selftest(out)
    return check(out)


if __name__ == "__main__":
    sys.exit(main())
