#!/usr/bin/env python3
"""Four-state simulation of the top level's RTL in Icarus Verilog."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

BENCH = "signoff/checks/fourstate_tb.sv"
CLOCK_GATE = "tests/fixtures/sg13g2_slgcp_1.v"


def fail(message):
    print(f"check-fourstate FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work", default="build/checks/fourstate")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    # Sources
    design_path = Path(args.design)
    if not design_path.is_file():
        fail(f"{design_path} is missing")
    design = json.loads(design_path.read_text())
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    sram_models = Path(pdk) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    srams = [name for name in design["macros"] if name.startswith("RM_IHPSG13_")]
    cores = sorted({"RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" if "_2P_" in name
                    else "RM_IHPSG13_1P_core_behavioral_bm_bist.v" for name in srams})
    sources = (list(design["files"])
               + [str(sram_models / f"{name}.v") for name in srams]
               + [str(sram_models / name) for name in cores]
               + [CLOCK_GATE, BENCH])
    missing = [source for source in sources if not Path(source).is_file()]
    if missing:
        fail("missing sources: " + " ".join(missing))

    # Compile
    # Icarus has no concurrent assertions, so it leaves them out; the Verilator bench
    # checks them.
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    image = work / "fourstate.vvp"
    image.unlink(missing_ok=True)
    compile_command = ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL",
                       "-s", "fourstate_tb", "-o", str(image)] + sources
    compiled = subprocess.run(compile_command, capture_output=True, text=True)
    (work / "compile.log").write_text(" ".join(compile_command) + "\n" + compiled.stdout + compiled.stderr)
    errors = [line for line in (compiled.stdout + compiled.stderr).splitlines()
              if "error" in line.lower() or "sorry" in line.lower()]
    if compiled.returncode != 0 or not image.is_file():
        for line in errors[:20]:
            print(f"  {line}")
        fail(f"Icarus cannot compile the RTL ({len(errors)} errors, {work / 'compile.log'})")

    # Simulate
    try:
        simulated = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True,
                                   timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"simulation ran past {args.timeout} s")
    output = simulated.stdout + simulated.stderr
    (work / "simulate.log").write_text(output)
    lines = [line for line in output.splitlines() if line.startswith("FOURSTATE")]
    for line in lines:
        print(f"  {line}")
    passed = any(line.startswith("FOURSTATE PASS") for line in lines)
    failed = any(" FAIL" in line or " X at " in line for line in lines)
    if simulated.returncode != 0 or not passed or failed:
        fail(f"unknown outputs or an incomplete run ({work / 'simulate.log'})")
    print("check-fourstate PASS: no control output unknown after reset")


if __name__ == "__main__":
    main()
