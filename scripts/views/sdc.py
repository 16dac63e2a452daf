#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# sdc.py
# Stand-alone SDC of one mode for the top level
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ["ss", "tt", "ff"]

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_clock_groups", "set_propagated_clock", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_timing_derate", "set_input_delay",
    "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units",
}

SIGNOFF_HELPER = re.compile(r"^source\s+/opt/signoff/sdc\.tcl\s*$")
BUDGET_CLOCK   = re.compile(r"^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")


class Refused(Exception):
    pass


def read_latency(paths, mode):
    """{clock: {corner: (registers, earliest, mean, latest)}} and the sources named in the files."""
    latency = {}
    sources = set()
    for path in paths:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if line.startswith("# database "):
                    source, _, file_mode = line[len("# database "):].strip().rpartition(", mode ")
                    if file_mode != mode:
                        raise Refused(f"{path}: latency of mode {file_mode}, not {mode}")
                    sources.add(source)
                    continue
                if line.startswith("#") or not line.strip():
                    continue
                fields = line.split()
                try:
                    clock, corner = fields[0], fields[1]
                    values = (int(fields[2]), float(fields[3]), float(fields[4]), float(fields[5]))
                    if len(fields) != 6 or corner not in CORNERS:
                        raise ValueError
                except (IndexError, ValueError):
                    raise Refused(f"{path} line {number}: unreadable latency line: {line.strip()}")
                latency.setdefault(clock, {})[corner] = values
    if len(sources) != 1:
        raise Refused(f"latency files name {len(sources)} databases or parasitics, expected 1")
    return latency, sources.pop()


def latency_comment(clock, corners):
    lines = [
        f"# The budgets of {clock} count from its mean arrival at the block's",
        f"# registers. The block presents these arrivals from its {clock} pin (ps):",
        "#   corner  registers  earliest      mean    latest",
    ]
    for corner in CORNERS:
        registers, earliest, mean, latest = corners[corner]
        lines.append(f"#   {corner:<6}  {registers:>9,}  {earliest:>8.1f}  {mean:>8.1f}  {latest:>8.1f}")
    return lines


def statements(lines):
    """Joins continued lines, yielding (first line number, text)."""
    pending, start = "", 0
    for number, line in enumerate(lines, 1):
        if not pending:
            start = number
        if line.rstrip().endswith("\\"):
            pending += line.rstrip()[:-1] + " "
            continue
        yield start, pending + line
        pending = ""
    if pending:
        yield start, pending


def convert(path, latency, source, mode):
    with open(path) as handle:
        lines = handle.read().splitlines()

    budget_clocks = {}
    banner_end = 4 if len(lines) > 4 and lines[0].startswith("# ----") and lines[3].startswith("# ----") else 0
    output = lines[:banner_end] + [""] if banner_end else []
    output.append(f"# Written by make views from {os.path.relpath(path)}, with the")
    output.append(f"# latency of {source}")

    for number, text in statements(lines[banner_end:]):
        number += banner_end
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            output.append(text)
            continue
        if SIGNOFF_HELPER.match(stripped):
            continue
        match = BUDGET_CLOCK.match(stripped)
        if match:
            variable, clock = match.groups()
            if clock not in latency or any(corner not in latency[clock] for corner in CORNERS):
                raise Refused(f"{path} line {number}: no latency of {clock} at every corner")
            budget_clocks[variable] = clock
            output += latency_comment(clock, latency[clock])
            continue
        for variable, clock in budget_clocks.items():
            text = text.replace("{*}$" + variable, f"-clock {clock}")
        stripped = text.strip()
        command = stripped.split()[0]
        if command == "source":
            raise Refused(f"{path} line {number}: sources another file: {stripped}")
        if command not in SDC_COMMANDS:
            raise Refused(f"{path} line {number}: {command} is no SDC command of this writer: {stripped}")
        if "$" in stripped or "{*}" in stripped or "at_mean_arrival" in stripped:
            raise Refused(f"{path} line {number}: value left unresolved: {stripped}")
        output.append(text)

    missing = sorted(set(latency) - set(budget_clocks.values()))
    if missing:
        raise Refused(f"{path}: latency of {', '.join(missing)} measured but no budget counts from it")
    return "\n".join(output) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write one mode's constraints with resolved budgets and the block's latency.")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--latency", required=True, nargs="+", help="latency files of the mode, one a corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        latency, source = read_latency(args.latency, args.mode)
        text = convert(args.constraints, latency, source, args.mode)
    except (OSError, Refused) as error:
        print(f"views: {error}")
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
