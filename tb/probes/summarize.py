#!/usr/bin/env python3
"""Lane timing probe summary over every phase."""

import re
import sys

sweep = {}
clears = {}
latency = {}
counted = {}
lines = 0

for line in open(sys.argv[1]):
    if not line.startswith("RESULT"):
        continue
    lines += 1
    text = line.split(" ", 1)[1].strip()
    match = re.match(r"sweep (.*): ended (\d+) core cycles", text)
    if match:
        sweep.setdefault(match.group(1), []).append(int(match.group(2)))
        continue
    match = re.match(r"clears (.*): eighth clear at most (\d+) core cycles", text)
    if match:
        clears.setdefault(match.group(1), []).append(int(match.group(2)))
        continue
    match = re.match(r"latency (.*): ([\d.]+) to ([\d.]+) ns", text)
    if match:
        low, high = latency.get(match.group(1), (1e9, 0.0))
        latency[match.group(1)] = (min(low, float(match.group(2))), max(high, float(match.group(3))))
        continue
    match = re.match(r"(acceptance .*|fall: .*) (in|issued) (\d+) of (\d+)", text)
    if match:
        key = f"{match.group(1)} {match.group(2)}"
        taken, total = counted.get(key, (0, 0))
        counted[key] = (taken + int(match.group(3)), total + int(match.group(4)))
        continue
    match = re.match(r"fall margin: edge 0 samples popped at least ([\d.-]+) ns before the flush", text)
    if match:
        counted[text] = (0, 0)
        continue
    match = re.match(r"acceptance .*: (\d+) samples after the first taken were not issued once", text)
    if match:
        counted[text] = (int(match.group(1)), 0)
        continue
    sys.exit(f"unparsed probe line: {line.strip()}")

if lines == 0 or not sweep:
    sys.exit("no probe results")

for label, values in sweep.items():
    print(f"sweep {label}: {min(values)} to {max(values)} core cycles after the release of core_reset, {len(values)} runs")
for label, values in clears.items():
    print(f"clears {label}: eighth clear at most {max(values)} core cycles after fit_credit")
for label, (low, high) in latency.items():
    print(f"sample edge to bank operation, {label}: {low:.3f} to {high:.3f} ns "
          f"({low / 0.88889:.2f} to {high / 0.88889:.2f} core cycles)")
for key, (taken, total) in sorted(counted.items()):
    print(key if key.startswith("fall margin") else f"{key}: {taken}" + (f" of {total}" if total else ""))
