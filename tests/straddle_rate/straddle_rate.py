#!/usr/bin/env python3
# The bench's straddle_rate test is not one of design.json's runs, so it is
# built and run here. Frames that start at a data unit boundary must be
# accepted as fast as they are offered, or the measurement proves nothing.
# Three MAC words stand for the six ordered sets between frames.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
PAYLOAD = 48
GAP_WORDS = 3
TOLERANCE = 0.999

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--top-module", "fpe_tb",
    "-o", "bench", "--x-assign", "0", "--x-initial", "0",
]


class CheckError(Exception):
    pass


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (log {log})")
    return result.returncode, Path(log).read_text(errors="replace")


def measure(binary, work, straddle, gap, timeout):
    name = f"straddle{straddle}_gap{gap}"
    log = work / f"{name}.log"
    status, text = run([str(binary), "+verilator+seed+1", "+test=straddle_rate", f"+straddle={straddle}",
                        f"+payload={PAYLOAD}", f"+frame_gap={gap}", "+period_ns=1"], log, timeout)
    ports = re.findall(r"^port (\d): (\d+) words in ([\d.]+) ns, ([\d.]+) Gb/s$", text, re.M)
    lowest = re.search(rf"^straddle {straddle}, payload {PAYLOAD}, gap {gap}: lowest port rate ([\d.]+) Gb/s$",
                       text, re.M)
    verdicts = [line for line in text.splitlines() if line.startswith("BENCH ")]
    if status != 0 or len(ports) != 4 or not lowest or not verdicts:
        raise CheckError(f"{name}: run incomplete (status {status}, {len(ports)} port lines, log {log})")
    if verdicts[-1] != "BENCH PASS":
        raise CheckError(f"{name}: {verdicts[-1]} (log {log})")
    words = {int(words) for _, words, _, _ in ports}
    if len(words) != 1 or words.pop() % 500:
        raise CheckError(f"{name}: ports accepted different or partial frames (log {log})")
    return float(lowest.group(1)), int(ports[0][1]) // 500


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/straddle_rate"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    if shutil.which("verilator") is None:
        raise CheckError("verilator not found")
    design = json.loads((ROOT / "design.json").read_text())
    period = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}.get("mac_clk0")
    if not period:
        raise CheckError("design.json gives no period for mac_clk0")
    models = [ROOT / "sim" / name for name in
              ("fakeram7_256x256.sv", "fakeram7_64x256.sv", "ICGx2_ASAP7_75t_L.sv")]
    files = models + [ROOT / f for f in design["files"] + design["bench"]["files"]]
    for path in files:
        if not path.is_file():
            raise CheckError(f"missing {path}")

    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    status, _ = run(["verilator", *VERILATOR_FLAGS, "--Mdir", str(obj), "-j", str(args.jobs),
                     f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", *map(str, files)], work / "build.log", args.timeout)
    binary = obj / "bench"
    if status != 0 or not binary.is_file():
        raise CheckError(f"bench not built (log {work / 'build.log'})")

    rates = {}
    for gap in (GAP_WORDS, 0):
        for straddle in (0, 1):
            rates[straddle, gap], words = measure(binary, work, straddle, gap, args.timeout)
    offered = words * 64.0 / ((words + GAP_WORDS) * period)
    print(f"{PAYLOAD}-byte frames, {words} MAC words each, offered at {offered:.3f} Gb/s "
          f"with a {GAP_WORDS}-word gap and {64.0 / period:.3f} Gb/s without one")
    for (straddle, gap), rate in rates.items():
        start = "16 bytes ahead of a boundary" if straddle else "a boundary"
        print(f"  from {start}, gap {gap}: accepted {rate:.3f} Gb/s")

    if rates[0, GAP_WORDS] < TOLERANCE * offered:
        raise CheckError(f"frames from a boundary were accepted at {rates[0, GAP_WORDS]:.3f} Gb/s of "
                         f"{offered:.3f} offered: the measurement itself is in doubt")
    if rates[1, GAP_WORDS] < TOLERANCE * offered:
        print(f"STRADDLE-RATE FAIL: frames across a boundary accepted at {rates[1, GAP_WORDS]:.3f} Gb/s "
              f"of {offered:.3f} offered")
        return 1
    print(f"STRADDLE-RATE PASS: frames across a boundary accepted at {rates[1, GAP_WORDS]:.3f} Gb/s "
          f"of {offered:.3f} offered")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"STRADDLE-RATE FAIL: {error}")
        sys.exit(1)
