#!/usr/bin/env python3
# The copies sit under a wrapper named fpe_top, so the bench drives them
# unchanged and sees only the RTL's outputs. Registers start at zero in
# every copy, since random start values would differ between copies.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

# the mutants, as edits of exactly one line each
MUTANTS = [
    {
        "tag": "m13",
        "kind": "held_open",
        "change": "fpe_gate_ctrl.sv: counters_open held at 1",
        "edits": [
            ("fpe_gate_ctrl.sv", "counters_open <= counters_next;", "counters_open <= 1'b1;"),
            ("fpe_top.sv", "fpe_gate_ctrl u_gate_ctrl (", "fpe_gate_ctrl_m13 u_gate_ctrl ("),
        ],
        "clock": "counters_clk",
    },
    {
        "tag": "m22",
        "kind": "held_open",
        "change": "fpe_top.sv: test_enable of every regional gate at 1",
        "edits": [
            ("fpe_top.sv", "assign test_enable = test_mode | scan_en;", "assign test_enable = 1'b1;"),
        ],
        "clock": "ctx_clk[0]",
    },
    {
        "tag": "m23",
        "kind": "held_open",
        "change": "fpe_clock_gate.sv: SE of u_cg_ring at 1",
        "edits": [
            ("fpe_clock_gate.sv", ".SE   (test_enable),", ".SE   (1'b1),"),
            ("fpe_top.sv", "fpe_clock_gate u_cg_ring (", "fpe_clock_gate_m23 u_cg_ring ("),
        ],
        "clock": "counters_clk",
    },
    {
        "tag": "m6",
        "kind": "control",
        "change": "fpe_ring_bridge.sv: the bridge's pending condition inverted",
        "edits": [
            ("fpe_ring_bridge.sv", "if (pending) begin", "if (!pending) begin"),
            ("fpe_top.sv", "fpe_ring_bridge u_bridge (", "fpe_ring_bridge_m6 u_bridge ("),
        ],
        "clock": None,
    },
]

VERILATOR_FLAGS = [
    "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--cc", "--main", "--exe", "--top-module", "fpe_tb", "-o", "bench",
    "--x-assign", "0", "--x-initial", "0", "--output-groups", "4",
    "--output-split-cfuncs", "1000",
]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        fail(f"{command[0]} ended with status {result.returncode} (log {log})")
    return Path(log).read_text(errors="replace")


def rename_module(text, module, name, path):
    pattern = re.compile(rf"^module {module} \(", re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"{path}: no single 'module {module} (' line")
    return pattern.sub(f"module {name} (", text)


def edit_once(text, old, new, path):
    count = text.count(old)
    if count != 1:
        fail(f"{path}: '{old}' found {count} times, expected once")
    return text.replace(old, new)


def top_ports(text):
    header = re.search(r"^module fpe_top \((.*?)^\);", text, re.S | re.M)
    if not header:
        fail("rtl/fpe_top.sv: port list not found")
    ports = []
    for line in header.group(1).splitlines():
        line = line.split("//")[0].strip().rstrip(",")
        if not line:
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", line)
        if not match:
            fail(f"rtl/fpe_top.sv: port line not understood: '{line}'")
        ports.append((match.group(1), match.group(2) or "", match.group(3)))
    return header.group(0), ports


def write_sources(rtl_files, work):
    rtl_dir = work / "rtl"
    if rtl_dir.exists():
        shutil.rmtree(rtl_dir)
    rtl_dir.mkdir(parents=True)
    texts = {Path(f).name: (ROOT / f).read_text() for f in rtl_files}
    if "fpe_top.sv" not in texts:
        fail("design.json lists no rtl/fpe_top.sv")

    # the RTL copy keeps every module but the top
    shared = []
    for name, text in texts.items():
        if name == "fpe_top.sv":
            text = rename_module(text, "fpe_top", "fpe_top_rtl", name)
        path = rtl_dir / name
        path.write_text(text)
        shared.append(path)

    # each mutant gets its own copy of the modules that it edits, and of the top
    extra = []
    for mutant in MUTANTS:
        edited = {"fpe_top.sv": texts["fpe_top.sv"]}
        for file, old, new in mutant["edits"]:
            if file not in texts:
                fail(f"{mutant['tag']}: no {file} in the design")
            edited[file] = edit_once(edited.get(file, texts[file]), old, new, file)
        for file, text in edited.items():
            module = file[:-3]
            text = rename_module(text, module, f"{module}_{mutant['tag']}", file)
            path = rtl_dir / f"{module}_{mutant['tag']}.sv"
            path.write_text(text)
            extra.append(path)
    return texts["fpe_top.sv"], shared + extra


def write_wrapper(top_text, work):
    header, ports = top_ports(top_text)
    outputs = [name for direction, _, name in ports if direction == "output"]
    lines = [header, "", "  fpe_top_rtl u_rtl (.*);", ""]
    rtl_outputs = "{" + ", ".join(outputs) + "}"
    for mutant in MUTANTS:
        tag = mutant["tag"]
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  logic {width + ' ' if width else ''}{tag}_{name};")
        connections = []
        for direction, _, name in ports:
            connections.append(f"    .{name} ({tag + '_' + name if direction == 'output' else name})")
        lines.append(f"  fpe_top_{tag} u_{tag} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")

    # output compares
    lines.append("  longint compares = 0;")
    for mutant in MUTANTS:
        lines.append(f"  longint {mutant['tag']}_mismatches = 0;")
    lines.append("  always @(posedge core_clk or negedge core_clk) begin")
    lines.append("    compares++;")
    for mutant in MUTANTS:
        tag = mutant["tag"]
        mutant_outputs = "{" + ", ".join(f"{tag}_{name}" for name in outputs) + "}"
        lines.append(f"    if ({mutant_outputs} !== {rtl_outputs}) {tag}_mismatches++;")
    lines.append("  end")
    lines.append("")

    # gated clock edges
    counted = []
    for mutant in MUTANTS:
        clock = mutant["clock"]
        if clock is None:
            continue
        key = re.sub(r"\W", "_", clock).strip("_")
        if key not in counted:
            counted.append(key)
            lines.append(f"  longint rtl_{key}_edges = 0;")
            lines.append(f"  always @(posedge u_rtl.{clock}) rtl_{key}_edges++;")
        lines.append(f"  longint {mutant['tag']}_edges = 0;")
        lines.append(f"  always @(posedge u_{mutant['tag']}.{clock}) {mutant['tag']}_edges++;")
    lines.append("")
    report = ["compares %0d"]
    values = ["compares"]
    for mutant in MUTANTS:
        tag = mutant["tag"]
        report.append(f"{tag} mismatches %0d")
        values.append(f"{tag}_mismatches")
        if mutant["clock"] is not None:
            key = re.sub(r"\W", "_", mutant["clock"]).strip("_")
            report.append(f"{tag} edges %0d rtl %0d")
            values += [f"{tag}_edges", f"rtl_{key}_edges"]
    lines.append(f"  final $display(\"GATE MUTANTS {' '.join(report)}\", {', '.join(values)});")
    lines.append("")
    lines.append("endmodule")
    path = work / "fpe_top_pair.sv"
    path.write_text("// generated by tests/gate_mutants/gate_mutants.py\n" + "\n".join(lines) + "\n")
    return path


def parse_run(text, name):
    if not re.search(r"^BENCH PASS$", text, re.M):
        fail(f"{name}: the bench did not pass on the RTL copy")
    lines = [line for line in text.splitlines() if line.startswith("GATE MUTANTS ")]
    if len(lines) != 1:
        fail(f"{name}: {len(lines)} result lines, expected one")
    figures = {"compares": None}
    body = lines[0][len("GATE MUTANTS "):]
    match = re.match(r"compares (\d+)", body)
    if not match:
        fail(f"{name}: result line not understood: '{lines[0]}'")
    figures["compares"] = int(match.group(1))
    for mutant in MUTANTS:
        tag = mutant["tag"]
        match = re.search(rf"\b{tag} mismatches (\d+)", body)
        if not match:
            fail(f"{name}: no mismatch count for {tag}")
        figures[f"{tag}_mismatches"] = int(match.group(1))
        if mutant["clock"] is not None:
            match = re.search(rf"\b{tag} edges (\d+) rtl (\d+)", body)
            if not match:
                fail(f"{name}: no edge counts for {tag}")
            figures[f"{tag}_edges"] = (int(match.group(1)), int(match.group(2)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default=str(ROOT / "build/checks/gate_mutants"))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")
    design = json.loads((ROOT / "design.json").read_text())
    rtl_files = design["files"]
    tests = design["bench"]["plusargs"]
    bench_files = [ROOT / f for f in design["bench"]["files"]]
    if not tests:
        fail("design.json lists no bench runs")

    top_text, sources = write_sources(rtl_files, work)
    wrapper = write_wrapper(top_text, work)
    models = [ROOT / "sim" / name for name in
              ("fakeram7_256x256.sv", "fakeram7_64x256.sv", "ICGx2_ASAP7_75t_L.sv")]
    for path in models + bench_files:
        if not path.is_file():
            fail(f"missing {path}")

    # build
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", *VERILATOR_FLAGS, "--Mdir", str(obj), "--build", "-j", str(args.jobs),
               f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}", f"-I{ROOT}",
               *map(str, models), *map(str, sources), str(wrapper), *map(str, bench_files)]
    run(command, work / "build.log", args.timeout)
    binary = obj / "bench"
    if not binary.is_file():
        fail(f"no simulator at {binary}")

    # runs
    totals = {m["tag"]: {"mismatches": 0, "edges": 0, "rtl_edges": 0} for m in MUTANTS}
    compares = 0
    problems = []
    for index, plusargs in enumerate(tests):
        name = re.sub(r"[^\w=,]+", "_", plusargs.replace("+", " ").strip()).strip("_")
        log = work / f"run_{index}_{name}.log"
        text = run([str(binary), "+verilator+seed+1", *plusargs.split(), "+period_ns=1"], log, args.timeout)
        figures = parse_run(text, plusargs)
        compares += figures["compares"]
        row = [f"{plusargs:36}", f"compares {figures['compares']:>9}"]
        for mutant in MUTANTS:
            tag = mutant["tag"]
            totals[tag]["mismatches"] += figures[f"{tag}_mismatches"]
            row.append(f"{tag} {figures[f'{tag}_mismatches']:>6}")
            if mutant["clock"] is not None:
                edges, rtl_edges = figures[f"{tag}_edges"]
                totals[tag]["edges"] += edges
                totals[tag]["rtl_edges"] += rtl_edges
                if edges < rtl_edges:
                    problems.append(f"{plusargs}: {tag}'s {mutant['clock']} ran {edges} edges, "
                                    f"fewer than the RTL's {rtl_edges}")
        print("  ".join(row))

    # verdict
    if compares == 0:
        problems.append("no output compares")
    for mutant in MUTANTS:
        tag = mutant["tag"]
        total = totals[tag]
        if mutant["kind"] == "control":
            verdict = "caught" if total["mismatches"] > 0 else "missed"
            if total["mismatches"] == 0:
                problems.append(f"control {tag} changed no output, so the compare saw nothing")
            print(f"{tag} ({mutant['change']}): control, {total['mismatches']} mismatches, {verdict}")
            continue
        if total["mismatches"] > 0:
            problems.append(f"{tag} changed an output {total['mismatches']} times")
        if total["edges"] <= total["rtl_edges"]:
            problems.append(f"{tag}'s gate never ran more edges than the RTL's ({total['edges']} against {total['rtl_edges']})")
        print(f"{tag} ({mutant['change']}): {total['mismatches']} mismatches, "
              f"{mutant['clock']} {total['edges']} edges against the RTL's {total['rtl_edges']}")
    if problems:
        fail("; ".join(problems))
    print(f"GATE-MUTANTS PASS: {len(tests)} bench runs, {compares} compares, "
          f"no output of a held-open mutant differs, the control differs")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"GATE-MUTANTS FAIL: {error}")
        sys.exit(1)
