#!/usr/bin/env python3
"""Reset race bench of the register port"""

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIMULATE = ROOT / "tools" / "simulate.sh"
BENCH = ROOT / "tests" / "reg_reset" / "reg_reset_race_tb.sv"
STATE_LIST = ROOT / "tests" / "reg_reset" / "state_list.py"
CUTS = [("core_write", 0), ("core_read", 1), ("port_write", 2), ("port_read", 3)]
RUNS = [(name, scenario, phase) for name, scenario in CUTS for phase in ("0.02", "3.0")]
RUN_TIMEOUT = 600


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise RuntimeError("PDK_ROOT is not set")
    folder = Path(pdk_root) / "sky130A" / "libs.ref" / "sky130_fd_sc_hd" / "verilog"
    return [folder / "primitives.v", folder / "sky130_fd_sc_hd.v"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("rtl", nargs="+", type=Path, help="reg_port and the modules under it")
    parser.add_argument("--work", type=Path, required=True)
    arguments = parser.parse_args()
    work = arguments.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    try:
        sources = kit_models() + [path.resolve() for path in arguments.rtl] + [BENCH]
        for path in sources + [SIMULATE]:
            if not path.is_file():
                raise RuntimeError(f"missing input {path}")
        listed = subprocess.run([sys.executable, str(STATE_LIST), *map(str, arguments.rtl),
                                 "--out", str(work / "state_list.svh")], cwd=ROOT)
        if listed.returncode != 0:
            raise RuntimeError("the register list could not be written")
        lines = [f"+incdir+{work}", "+define+FUNCTIONAL", "+define+UNIT_DELAY="] + [str(p) for p in sources]
        (work / "files.f").write_text("\n".join(lines) + "\n")
    except RuntimeError as error:
        print(f"reg_reset_race: cannot run: {error}", file=sys.stderr)
        return 2

    failed = 0
    for name, scenario, phase in RUNS:
        label = f"{name.replace('_', ' reset cuts a ')}, reg_clk {phase} ns after clk"
        log_path = work / f"{name}_{phase}.log"
        start = time.monotonic()
        passed = False
        status = None
        with open(log_path, "w") as log:
            try:
                result = subprocess.run([str(SIMULATE), str(work / "files.f"), "reg_reset_race_tb",
                                         f"+scenario={scenario}", f"+phase_ns={phase}"], cwd=ROOT,
                                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                        timeout=RUN_TIMEOUT)
                status = result.returncode
                output = result.stdout
            except subprocess.TimeoutExpired as expired:
                status = "timeout"
                output = expired.stdout or ""
                if isinstance(output, bytes):
                    output = output.decode(errors="replace")
            log.write(output)
        for line in output.splitlines():
            if line.startswith("RACE") or line.startswith("race:"):
                if line.startswith("RACE PASS"):
                    passed = True
                elif line.startswith("RACE FAIL"):
                    passed = False
                if line.startswith("race:") or line.startswith("RACE FAIL") and failed < 20:
                    print(f"  {label}: {line}")
        passed = passed and status == 0 and "RACE FAIL" not in output
        print(f"reg_reset_race: {label}: {'PASS' if passed else f'FAIL (exit {status})'} in "
              f"{time.monotonic() - start:.1f} s, log {log_path}", flush=True)
        failed += 0 if passed else 1
    print(f"reg_reset_race: {len(RUNS) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
