#!/usr/bin/env python3
"""Switching activity of every RTL bit in a window of a bench run."""
import argparse
import re
import sys

# Verilator's SAIF starts counting at the dump, which begins at time 0 in both files. The file that
# ends at the window's start is subtracted from the one that ends at its end, which removes the
# transition that every bit at 1 shows at the start of a dump.
ENTRY = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[ZXB] \d+\))* \(TC (\d+)\)(?: \(IG \d+\))?\)$")
HEADER = re.compile(r"\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*\)$")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def fail(message):
    print(f"ACTIVITY FAIL: {message}")
    sys.exit(1)


def parse(path):
    """Returns the duration in seconds and {path: (time at 1 in seconds, transitions)}."""
    scale = None
    duration = None
    stack = []
    bits = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    with stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if not line or line.startswith("//"):
                continue
            match = ENTRY.match(line)
            if match and stack and stack[-1] == "NET":
                name, _, high, toggles = match.groups()
                scope = "/".join(part for part in stack if part not in ("NET", "SAIFILE"))
                bits[f"{scope}/{name}".replace("\\", "")] = (int(high), int(toggles))
            elif line.startswith("(INSTANCE "):
                stack.append(line.split(None, 1)[1])
            elif line == "(NET":
                stack.append("NET")
            elif line == "(SAIFILE":
                stack.append("SAIFILE")
            elif line == ")":
                if not stack:
                    fail(f"{path}:{number}: a closing parenthesis without an open scope")
                stack.pop()
            elif match := re.fullmatch(r"\(TIMESCALE\s*(\d+)\s*(\w+)\s*\)", line):
                if match.group(2) not in UNITS:
                    fail(f"{path}:{number}: unknown time unit {match.group(2)}")
                scale = int(match.group(1)) * UNITS[match.group(2)]
            elif match := re.fullmatch(r"\(DURATION\s+(\d+)\s*\)", line):
                duration = int(match.group(1))
            elif not HEADER.match(line):
                fail(f"{path}:{number}: cannot read '{line[:80]}'")
    if scale is None or duration is None:
        fail(f"{path} has no TIMESCALE or DURATION")
    if stack:
        fail(f"{path} ends inside {len(stack)} open scopes")
    return duration * scale, {name: (high * scale, toggles) for name, (high, toggles) in bits.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--to-end", required=True, help="SAIF dumped from time 0 to the window's end")
    parser.add_argument("--to-start", required=True, help="SAIF dumped from time 0 to the window's start")
    parser.add_argument("--scope", action="append", required=True, help="SCOPE=FILE: write the bits under SCOPE to FILE")
    arguments = parser.parse_args()

    end, at_end = parse(arguments.to_end)
    start, at_start = parse(arguments.to_start)
    window = end - start
    if window <= 0:
        fail(f"the window from {start * 1e9:.3f} ns to {end * 1e9:.3f} ns is empty")
    print(f"window {start * 1e9:.3f} ns to {end * 1e9:.3f} ns, {len(at_end)} bits")

    # TABLES
    # One line a bit: its path below the scope, transitions per second and the share of time at 1.
    for request in arguments.scope:
        scope, _, output = request.partition("=")
        prefix = scope.strip("/") + "/"
        lines = []
        for name, (high, toggles) in at_end.items():
            if not name.startswith(prefix):
                continue
            if name not in at_start:
                fail(f"{name} is in {arguments.to_end} but not in {arguments.to_start}")
            high_before, toggles_before = at_start[name]
            density = (toggles - toggles_before) / window
            duty = min(max((high - high_before) / window, 0.0), 1.0)
            lines.append(f"{name[len(prefix):]} {density:.6g} {duty:.4f}\n")
        if not lines:
            fail(f"no bit lies under the scope {scope}")
        with open(output, "w") as stream:
            stream.writelines(lines)
        print(f"{scope}: {len(lines)} bits to {output}")


if __name__ == "__main__":
    main()
