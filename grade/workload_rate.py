#!/usr/bin/env python3
"""Distinct records per shift cycle that each stretch of the sign-off workload offers, from its run's log."""
import re
import sys

STROBE_PERIOD_NS = 10.0

# Shift cycles per lane of each stretch, as test_workload of the revision 02 testbench drives them
SHIFT_CYCLES = {
    "mixed": 3 * 130,
    "backlog on lane 0": 150,
    "backlog on lane 1": 150,
    "backlog on lane 2": 150,
    "backlog on lane 3": 150,
    "marker backlog on lane 0": 120 * 2,
    "marker backlog on lane 1": 120 * 2,
    "marker backlog on lane 2": 120 * 2,
    "marker backlog on lane 3": 120 * 2,
    "alternating 12/1": 220,
}

if len(sys.argv) != 2:
    sys.exit("usage: workload_rate.py WORKLOAD_LOG")

header = None
phases = {}
problems = []
with open(sys.argv[1]) as handle:
    for line in handle:
        line = line.strip()
        match = re.fullmatch(r"test (\S+), seed \d+, core_clk period (\d+) ps", line)
        if match:
            header = (match.group(1), int(match.group(2)))
            continue
        if not line.startswith("phase workload "):
            continue
        match = re.fullmatch(r"phase workload (.+): (\d+) records, (\d+) splits", line)
        if not match:
            problems.append(f"unparsed line: {line}")
        elif match.group(1) not in SHIFT_CYCLES:
            problems.append(f"unknown stretch: {match.group(1)}")
        elif match.group(1) in phases:
            problems.append(f"stretch {match.group(1)} appears twice")
        else:
            phases[match.group(1)] = (int(match.group(2)), int(match.group(3)))

if header is None or header[0] != "workload":
    problems.append("no 'test workload' line with the core_clk period")
    needed = None
else:
    # One record a core cycle, in records per strobe period
    needed = STROBE_PERIOD_NS / (header[1] / 1000.0)

print(f"{'stretch':<28} {'records':>8} {'splits':>7} {'shift cycles':>13} {'per shift cycle':>16}  verdict")
for name, cycles in SHIFT_CYCLES.items():
    if name not in phases:
        problems.append(f"stretch {name} is missing")
        print(f"{name:<28} {'-':>8} {'-':>7} {cycles:>13} {'-':>16}  FAIL")
        continue
    records, splits = phases[name]
    rate = records / cycles
    verdict = "PASS" if needed is not None and rate >= needed else "FAIL"
    if verdict == "FAIL" and needed is not None:
        problems.append(f"stretch {name} offers {rate:.2f} records per shift cycle, {needed:.2f} needed")
    print(f"{name:<28} {records:>8} {splits:>7} {cycles:>13} {rate:>16.2f}  {verdict}")

if needed is not None:
    print(f"needed: {needed:.2f} records per shift cycle, one record a core cycle at {header[1] / 1000.0:.3f} ns")
for problem in problems:
    print(f"FAIL {problem}")
print("WORKLOAD RATE FAIL" if problems else "WORKLOAD RATE PASS")
sys.exit(1 if problems else 0)
