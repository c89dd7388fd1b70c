#!/usr/bin/env python3
"""Trunk report: clock insertion, skew, gating share and gate enables of
both levels, from the 'TRUNK' lines that tests/trunk_report.tcl prints for
each level and corner. Targets are those of the plan's clock budgets.
Exits 1 where a target is missed, and 2 where a figure is missing."""
import re
import sys

CORNERS = ("slow", "fast")


def read(path):
    figures = {}
    done = False
    with open(path) as handle:
        for line in handle:
            if not line.startswith("TRUNK "):
                continue
            parts = line.split()
            if parts[1] == "done":
                done = True
                continue
            if len(parts) != 3:
                print(f"trunk report: unparsed line in {path}: {line.strip()}")
                sys.exit(2)
            figures[parts[1]] = float(parts[2])
    if not done:
        print(f"trunk report: {path} ends before its last figure")
        sys.exit(2)
    return figures


def main(argv):
    if len(argv) != 5:
        raise SystemExit("usage: trunk_report.py PORT_SLOW PORT_FAST TOP_SLOW TOP_FAST")
    files = dict(zip([("port", "slow"), ("port", "fast"), ("top", "slow"), ("top", "fast")], argv[1:]))
    data = {key: read(path) for key, path in files.items()}
    misses = []
    rows = []

    def get(level, corner, key):
        try:
            return data[(level, corner)][key]
        except KeyError:
            print(f"trunk report: no figure {key} at {level} {corner}")
            sys.exit(2)

    def check(name, corner, value, limit, kind):
        ok = value <= limit if kind == "max" else value >= limit
        rows.append(f"{name:58s} {corner:5s} {value:9.1f}  {'<=' if kind == 'max' else '>='} {limit:7.1f}  {'met' if ok else 'MISSED'}")
        if not ok:
            misses.append(f"{name} at {corner}")

    for corner in CORNERS:
        port = lambda key: get("port", corner, key)
        top = lambda key: get("top", corner, key)
        inside_min, inside_max = port("port.core.late_min"), port("port.core.late_max")
        lows = [top("top.core.late_min")]
        highs = [top("top.core.late_max")]
        for index in range(4):
            pin = top(f"top.pin{index}.late")
            if corner == "slow":
                check(f"core_clk port to partition {index} pin through its gate", corner, pin, 250.0, "max")
            lows.append(pin + inside_min)
            highs.append(pin + inside_max)
            if corner == "slow":
                check(f"mac_clk{index} port to register", corner, top(f"top.mac{index}.late") + port("port.mac.late_max"), 350.0, "max")
        # the SRAM clock pins are core_clk sinks too
        srams = [value for key, value in data[("top", corner)].items() if re.fullmatch(r"top\.sram\..+\.late", key)]
        if not srams:
            print(f"trunk report: no SRAM clock figure at top {corner}")
            sys.exit(2)
        lows.append(min(srams))
        highs.append(max(srams))
        if corner == "slow":
            check("core_clk partition pin to register", corner, inside_max, 350.0, "max")
        check("core_clk skew within a partition", corner, inside_max - inside_min, 80.0, "max")
        check("core_clk skew block-wide (registers and SRAM clock pins)", corner, max(highs) - min(lows), 100.0, "max")
        check("mac_clk skew", corner, port("port.mac.late_max") - port("port.mac.late_min"), 80.0, "max")
        rows.append(f"{'core_clk top registers, latency':58s} {corner:5s} {top('top.core.late_min'):9.1f} to {top('top.core.late_max'):.1f}")
        rows.append(f"{'core_clk ungated branch, latency':58s} {corner:5s} {top('top.ungated.late_min'):9.1f} to {top('top.ungated.late_max'):.1f}")
        rows.append(f"{'ring_clk latency':58s} {corner:5s} {top('top.ring.late_min'):9.1f} to {top('top.ring.late_max'):.1f}")
        mean = top("top.core.late_mean")
        for key, value in sorted(data[("top", corner)].items()):
            match = re.fullmatch(r"top\.sram\.(.+)\.late", key)
            if match:
                rows.append(f"{'SRAM clock ahead of the top registers, ' + match.group(1):58s} {corner:5s} {mean - value:9.1f}")
        for level, key in (("port", "port.enable"), ("top", "top.regional_enable"), ("top", "top.enable")):
            check(f"{key} setup slack ({get(level, corner, key + '.count'):.0f} gates)", corner, get(level, corner, key + ".setup_slack"), 0.0, "min")
            check(f"{key} hold slack", corner, get(level, corner, key + ".hold_slack"), 0.0, "min")
            check(f"{key} enables not timed", corner, get(level, corner, key + ".untimed"), 0.0, "max")
        for level in ("port", "top"):
            check(f"{level} hold-repair buffers on clock nets", corner, get(level, corner, level + ".clock_hold_buffers"), 0.0, "max")
        for level, key in (("port", "port.core"), ("port", "port.mac"), ("top", "top.core"), ("top", "top.ring")):
            check(f"{key} register clock pins the clock does not reach", corner, get(level, corner, key + ".unclocked"), 0.0, "max")
    total = get("top", "slow", "top.core.regional") + get("top", "slow", "top.core.ungated") + 4 * get("port", "slow", "port.core.count")
    behind = get("top", "slow", "top.core.regional") + 4 * get("port", "slow", "port.core.count")
    check("share of core_clk sinks behind a regional gate (%)", "-", 100.0 * behind / total, 95.0, "min")
    print("\n".join(rows))
    if misses:
        print(f"TRUNK FAIL: {len(misses)} missed: " + "; ".join(misses))
        return 1
    print("TRUNK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
