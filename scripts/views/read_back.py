#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# read_back.py
# Runs a view's read-back and judges its log
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import signal
import subprocess
import sys

ERROR_LINES = [
    re.compile(r"^\[ERROR ([A-Z]+-\d+)\]"),
    re.compile(r"^Error(?: (\d+))?:"),
    re.compile(r"^(Traceback) \(most recent call last\)"),
    re.compile(r"^(Segmentation fault|Signal \d+ received)"),
]
WARNING_LINES = [
    re.compile(r"^\[WARNING ([A-Z]+-\d+)\]"),
    re.compile(r"^Warning (\d+):"),
    re.compile(r"^Warning():"),
]


def message_id(match):
    found = match.group(1)
    if found.isdigit():
        return f"STA-{int(found):04d}"
    return found or "no id"


def run(command, log, timeout):
    """Exit status of the command, or a reason why it has none."""
    try:
        with open(log, "w") as handle:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, start_new_session=True)
    except OSError as error:
        return None, f"{command[0]} could not start: {error.strerror}"
    try:
        return process.wait(timeout=timeout), None
    except subprocess.TimeoutExpired:
        # The tool runs under make, so the whole group is stopped
        os.killpg(process.pid, signal.SIGTERM)
        try:
            process.wait(timeout=30)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
        return None, f"no end after {timeout} s"


def allowed_by(allow, key, line):
    for entry in allow:
        name, _, pattern = entry.partition(":")
        if name == key and (not pattern or re.search(pattern, line)):
            return True
    return False


def judge(lines, done_prefix, allow):
    errors = []
    warnings = collections.Counter()
    first_warning = {}
    allowed = collections.Counter()
    for line in lines:
        if any(pattern.match(line) for pattern in ERROR_LINES):
            errors.append(line)
            continue
        for pattern in WARNING_LINES:
            match = pattern.match(line)
            if match:
                key = message_id(match)
                if allowed_by(allow, key, line):
                    allowed[key] += 1
                else:
                    warnings[key] += 1
                    first_warning.setdefault(key, line)
                break
    done = [line for line in lines if line.startswith(done_prefix)]

    failures = [line[len("views: FAIL "):] for line in lines if line.startswith("views: FAIL ")]
    if errors:
        failures.append(f"{len(errors)} errors, first: {errors[0]}")
    for key, count in sorted(warnings.items()):
        failures.append(f"{count} warnings {key}, first: {first_warning[key]}")
    if len(done) != 1:
        failures.append(f"{len(done)} lines start with '{done_prefix}', expected 1")
    return failures, done, allowed


def main():
    parser = argparse.ArgumentParser(description="Run a read-back and pass it only if the tool read the view cleanly.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--done", required=True, help="start of the line that the read-back prints last")
    parser.add_argument("--allow", action="append", default=[],
                        help="warning id that the view's readers may print, or ID:REGEX for its lines that match")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command")

    name = os.path.basename(args.log)
    status, reason = run(command, args.log, args.timeout)
    with open(args.log, errors="replace") as handle:
        lines = handle.read().splitlines()
    failures, done, allowed = judge(lines, args.done, args.allow)
    if reason:
        failures.insert(0, reason)
    elif status != 0:
        failures.insert(0, f"{command[0]} ended with status {status}")

    if failures:
        for failure in failures:
            print(f"views: FAIL {name}: {failure}")
        return 1
    note = ", ".join(f"{key} ({count})" for key, count in sorted(allowed.items()))
    print(done[0] + (f" (allowed warnings: {note})" if note else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
