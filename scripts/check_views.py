#!/usr/bin/env python3
# Corner model check

import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')


def clock_to_output(path):
    arcs = {}
    stack = []
    pin = None
    timing = {}
    with open(path) as lib:
        for line in lib:
            group = GROUP.match(line)
            if group:
                stack.append(group.group(1))
                if group.group(1) == "pin":
                    pin = group.group(2)
                elif group.group(1) == "timing":
                    timing = {"delays": []}
                if "}" in line[group.end():]:
                    stack.pop()
                continue

            # Collect the attributes of a timing group
            attribute = ATTRIBUTE.match(line)
            if attribute and stack and stack[-1] == "timing":
                timing[attribute.group(1)] = attribute.group(2)
            values = VALUES.match(line)
            if values and stack and stack[-1] in ("cell_rise", "cell_fall"):
                timing["delays"].append(float(values.group(1).split(",")[0]))

            # Keep the lightest-load delay of each clock arc
            if line.strip() == "}" and stack:
                closed = stack.pop()
                if closed == "timing" and timing.get("timing_type") in ("rising_edge", "falling_edge"):
                    arcs[(pin, timing["related_pin"])] = max(timing["delays"])
    return arcs


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_views.py SLOW.lib FAST.lib")
    slow_path, fast_path = sys.argv[1:]

    # Read both models
    slow = clock_to_output(slow_path)
    fast = clock_to_output(fast_path)
    print(f"check-views: {len(slow)} clock-to-output arcs in {slow_path}, {len(fast)} in {fast_path}")
    common = sorted(set(slow) & set(fast))
    if not common:
        sys.exit("check-views: FAIL, no clock-to-output arc in common")

    # Compare arc by arc
    # A fast model that is not faster than the slow one on every output was written with the slow libraries loaded.
    failed = [arc for arc in common if fast[arc] >= slow[arc]]
    closest = min(common, key=lambda arc: slow[arc] - fast[arc])
    pin, clock = closest
    print(f"check-views: smallest margin at {clock}->{pin}: slow {slow[closest]:.1f} ps, fast {fast[closest]:.1f} ps")
    if failed:
        for pin, clock in failed[:10]:
            print(f"check-views: {clock}->{pin} slow {slow[(pin, clock)]:.1f} ps, fast {fast[(pin, clock)]:.1f} ps")
        sys.exit(f"check-views: FAIL, {len(failed)} of {len(common)} fast arcs are not faster than the slow ones")
    print(f"check-views: PASS, every one of {len(common)} fast arcs is faster")


if __name__ == "__main__":
    main()
