#!/usr/bin/env python3
# ==============================================================================
# worst_paths.py : worst paths of the sign-off timing reports
# ==============================================================================
"""Prints the worst paths of one timing report as table rows, in ps.

Usage: worst_paths.py REPORT COUNT [ns|ps]

The sign-off's reports are in ns and OpenROAD's ASAP7 reports in ps.
"""

import re
import sys

EDGE = re.compile(r"clock (\S+) \((rise|fall) edge\)")
CLOCK_PIN = re.compile(r"/(CLK|clk|rclk|wclk)\s+\(")


def rows(lines):
    """Delay, time and description of each timed row."""
    for line in lines:
        tokens = line.split()
        numbers = []
        while tokens and re.fullmatch(r"-?\d+(\.\d+)?", tokens[0]):
            numbers.append(float(tokens.pop(0)))
        if tokens and tokens[0] in ("v", "^"):
            tokens.pop(0)
        if len(numbers) >= 2:
            yield numbers[-2], numbers[-1], " ".join(tokens)


def clock_latency(section):
    """Arrival at the register clock pin after the clock edge, or None."""
    edge = None
    for delay, time, description in rows(section):
        if EDGE.search(description):
            edge = time
        elif edge is not None and CLOCK_PIN.search(description):
            return time - edge, description
    return None, None


def parse(block):
    start = re.search(r"Startpoint: (\S+)", block).group(1)
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    slack = re.search(r"(-?\d+\.\d+)\s+slack \(", block)
    if slack is None:
        raise ValueError(f"no slack in the path from {start} to {end}")
    lines = block.splitlines()
    arrival = next(i for i, line in enumerate(lines) if "data arrival time" in line)
    launch_lines = lines[:arrival]
    capture_lines = lines[arrival + 1:]

    launch, launch_pin = clock_latency(launch_lines)
    capture, _ = clock_latency(capture_lines)

    stages = []
    in_data = launch_pin is None
    for delay, time, description in rows(launch_lines):
        if in_data and description and "external delay" not in description:
            stages.append((delay, description.split()[0]))
        if launch_pin is not None and description == launch_pin:
            in_data = True
    largest = max(stages) if stages else (0.0, "-")

    skew = None if launch is None or capture is None else capture - launch
    return {
        "start": start,
        "end": end,
        "slack": float(slack.group(1)),
        "skew": skew,
        "stage": largest,
    }


def main():
    report, count = sys.argv[1], int(sys.argv[2])
    scale = {"ns": 1000.0, "ps": 1.0}[sys.argv[3] if len(sys.argv) > 3 else "ns"]
    with open(report) as handle:
        text = handle.read()
    blocks = text.split("Startpoint:")[1:]
    if not blocks:
        sys.exit(f"{report} holds no path")
    paths = [parse("Startpoint:" + block) for block in blocks]
    paths.sort(key=lambda path: path["slack"])
    for path in paths[:count]:
        skew = "-" if path["skew"] is None else f"{path['skew'] * scale:.1f}"
        delay, cell = path["stage"]
        print(f"{path['start']} | {path['end']} | {path['slack'] * scale:.1f} | {skew} | "
              f"{delay * scale:.1f} ({cell})")


if __name__ == "__main__":
    main()
