#!/usr/bin/env python3
# Trim a Verilator SAIF file to its window
import argparse
import re
import sys


def fail(message):
    print(f"saif_window: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("saif")
    parser.add_argument("start_ps", type=int)
    parser.add_argument("end_ps", type=int)
    parser.add_argument("output")
    options = parser.parse_args()
    duration = options.end_ps - options.start_ps
    if duration <= 0:
        fail(f"window from {options.start_ps} to {options.end_ps} ps is empty")

    # Verilator counts toggles from $dumpvars on, but gives the duration and
    # the low time from time 0. The duration becomes the window, and the low
    # time is what remains of it after the high time.
    nets = 0
    toggles = 0
    timescale = None
    written = None
    entry = re.compile(r'^(\s*\(\S+) \(T0 (\d+)\) \(T1 (\d+)\)(.*)\(TC (\d+)\)(.*)$')
    with open(options.saif) as source, open(options.output, "w") as out:
        for line in source:
            match = entry.match(line)
            if match:
                high = int(match.group(3))
                if high > duration:
                    fail(f"high time {high} ps is longer than the window of {duration} ps: {line.strip()}")
                nets += 1
                toggles += int(match.group(5))
                out.write(f"{match.group(1)} (T0 {duration - high}) (T1 {high}){match.group(4)}(TC {match.group(5)}){match.group(6)}\n")
                continue
            if line.startswith("(TIMESCALE"):
                timescale = line.strip()
            if line.startswith("(DURATION"):
                written = int(line.split()[1].rstrip(")"))
                line = f"(DURATION {duration})\n"
            elif "(T0 " in line:
                fail(f"cannot read the line: {line.strip()}")
            out.write(line)
    if timescale != "(TIMESCALE 1ps)":
        fail(f"expected (TIMESCALE 1ps), found {timescale}")
    if written is None or abs(written - options.end_ps) > 1:
        fail(f"file ends at {written} ps, the window at {options.end_ps} ps")
    if nets == 0:
        fail("no nets in the file")
    print(f"saif_window: {nets} nets, {toggles} toggles in {duration} ps")


if __name__ == "__main__":
    main()
