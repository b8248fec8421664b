#!/usr/bin/env python3
# ===========================================================================
# trim_model.py: input checks of a timing view against timing
# ===========================================================================

# The model writer leaves out every path exception that has -to or -through,
# so a false path from an input port to some of its endpoints keeps that
# port's check in the view. This script removes the setup and hold groups of
# an input pin for which the session that wrote the model, with every
# exception in force, finds no check of that kind against that clock. It
# removes nothing else, and it stops where timing has a check that the model
# lacks, because that cannot be mended by removal.

import argparse
import re
import sys

CHECK_TYPES = {"setup_rising": "setup", "setup_falling": "setup",
               "hold_rising": "hold", "hold_falling": "hold"}


def fail(message):
    print(f"trim_model: {message}", file=sys.stderr)
    sys.exit(1)


def block_end(lines, start):
    """Index of the line that closes the group opened on line start."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group opened on line {start + 1} is not closed")


def read_checks(path):
    """Examined ports, and the checks that timing found on them."""
    ports = set()
    found = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "port" and len(words) == 2:
                ports.add(words[1])
            elif words[0] == "check" and len(words) == 4 and words[3] in ("setup", "hold"):
                found.add(tuple(words[1:]))
            else:
                fail(f"{path}:{number}: line not understood: {line.rstrip()}")
    if not ports:
        fail(f"{path}: no port examined")
    for port, _, _ in found:
        if port not in ports:
            fail(f"{path}: check on {port}, which is not examined")
    return ports, found


def trim(lines, ports, found):
    pin_start = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')
    related = re.compile(r'^\s*related_pin\s*:\s*"?([^";\s]+)"?\s*;')
    kind = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')

    keep = [True] * len(lines)
    seen = set()
    removed = []
    index = 0
    while index < len(lines):
        match = pin_start.match(lines[index])
        if not match or match.group(1) not in ports:
            index += 1
            continue
        port = match.group(1)
        end = block_end(lines, index)
        if not any(re.match(r"^\s*direction\s*:\s*input\s*;", line) for line in lines[index:end]):
            fail(f"pin {port} is not an input")
        seen.add(port)

        # timing groups of the pin
        line_index = index + 1
        while line_index < end:
            if not re.match(r"^\s*timing\s*\(\s*\)\s*\{", lines[line_index]):
                line_index += 1
                continue
            group_end = block_end(lines, line_index)
            clock = check = None
            for line in lines[line_index:group_end]:
                if related.match(line):
                    clock = related.match(line).group(1)
                if kind.match(line):
                    check = CHECK_TYPES.get(kind.match(line).group(1))
            if check and clock:
                if (port, clock, check) in found:
                    seen.add((port, clock, check))
                else:
                    removed.append((port, clock, check))
                    for dropped in range(line_index, group_end + 1):
                        keep[dropped] = False
            line_index = group_end + 1
        index = end + 1

    missing_ports = sorted(ports - seen)
    if missing_ports:
        fail(f"examined ports not in the model: {' '.join(missing_ports)}")
    missing_checks = sorted(found - seen)
    if missing_checks:
        fail("checks found by timing but not in the model: "
             + ", ".join(" ".join(item) for item in missing_checks))
    return [line for line, kept in zip(lines, keep) if kept], removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty file of the model writer")
    parser.add_argument("checks", help="ports examined and the checks timing found on them")
    parser.add_argument("out", help="Liberty file written")
    args = parser.parse_args()

    ports, found = read_checks(args.checks)
    with open(args.model) as stream:
        lines = stream.read().splitlines(keepends=True)
    if not any(re.match(r"^\s*cell\s*\(", line) for line in lines):
        fail(f"{args.model}: no cell")
    lines, removed = trim(lines, ports, found)

    with open(args.out, "w") as stream:
        stream.writelines(lines)
    for port, clock, check in removed:
        print(f"trim_model: {port} {check} against {clock} removed, no such check in timing")
    print(f"trim_model: {len(ports)} input ports examined, {len(removed)} groups removed")


if __name__ == "__main__":
    main()
