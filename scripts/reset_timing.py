#!/usr/bin/env python3
# Recovery and removal from sign-off

import argparse
import json
import math
import sys
from pathlib import Path

MODES = ("func", "shift")

# Row kinds of the timer's table, as the sign-off run writes them
KINDS = {
    "sdc", "call", "pin_latency", "cell_arc", "cell", "no_view", "unannotated", "loaded",
    "slack", "worst", "clock", "derived", "sink", "register", "width", "nearest",
    "reference", "origin", "port", "macro_pin", "pad", "diode", "warning", "included", "end",
}
CHECKS = {"recovery": "max", "removal": "min"}


class Unreadable(Exception):
    pass


def say(message):
    print(f"reset_timing: {message}", flush=True)


def read_table(path):
    """Return the worst slack of each pin under each asynchronous check."""
    found = {role: {} for role in CHECKS}
    ended = False
    with open(path, encoding="utf-8") as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if ended:
                raise Unreadable(f"{path}:{number}: rows after the end row")
            if kind not in KINDS:
                raise Unreadable(f"{path}:{number}: unknown row kind {kind!r}")
            if kind == "end":
                ended = True
                continue
            if kind != "slack":
                continue
            if len(fields) != 7:
                raise Unreadable(f"{path}:{number}: slack row with {len(fields)} fields, expected 7")
            _, side, role, _, value, pin, _ = fields
            if side not in ("max", "min"):
                raise Unreadable(f"{path}:{number}: slack row with side {side!r}")
            try:
                slack = float(value)
            except ValueError:
                raise Unreadable(f"{path}:{number}: slack {value!r} is not a number") from None
            if math.isnan(slack):
                raise Unreadable(f"{path}:{number}: slack {value!r} is not a number")
            if role in CHECKS:
                if side != CHECKS[role]:
                    raise Unreadable(f"{path}:{number}: {role} row on the {side} side")
                pins = found[role]
                pins[pin] = min(slack, pins.get(pin, math.inf))
    if not ended:
        raise Unreadable(f"{path} has no end row, so it was cut short")
    return found


def main():
    parser = argparse.ArgumentParser(description="Recovery and removal slack from a sign-off run")
    parser.add_argument("run", nargs="?", default="build/signoff/csce", help="folder of the sign-off run")
    parser.add_argument("--show", type=int, default=5, help="failing pins to print for each check")
    arguments = parser.parse_args()
    run = Path(arguments.run)

    # Read the run's verdict file
    report = run / "report.json"
    say(f"reading {report}")
    try:
        verdict = json.loads(report.read_text(encoding="utf-8"))
    except (OSError, ValueError) as error:
        say(f"cannot read {report}: {error}")
        return 1
    checks = verdict.get("checks") if isinstance(verdict, dict) else None
    if not isinstance(checks, dict) or not isinstance(checks.get("slack"), dict):
        say(f"{report} holds no slack check, so the run did not time the layout")
        return 1
    say(f"sign-off {verdict.get('version', '?')} verdict {verdict.get('verdict', '?')}, "
        f"slack check {checks['slack'].get('status', '?')}")

    # Read each mode and corner
    rows = []
    failures = 0
    for mode in MODES:
        folder = run / "timing" / mode
        corners = sorted(path.name for path in folder.glob("*") if path.is_dir())
        if not corners:
            say(f"no corners under {folder}")
            return 1
        async_pins = set()
        for corner in corners:
            table = folder / corner / "sta.tsv"
            say(f"reading {table}")
            try:
                found = read_table(table)
            except (OSError, UnicodeDecodeError, Unreadable) as error:
                say(f"cannot read the timing table: {error}")
                return 1
            row = [mode, corner]
            for role in CHECKS:
                pins = found[role]
                async_pins.update(pins)
                if not pins:
                    say(f"FAIL {mode} {corner}: no {role} check in {table}")
                    failures += 1
                    row += [0, None]
                    continue
                worst = min(pins.values())
                row += [len(pins), worst]
                negative = sorted((slack, pin) for pin, slack in pins.items() if slack < 0)
                for slack, pin in negative[:arguments.show]:
                    say(f"FAIL {mode} {corner} {role} {slack:.3f} ns at {pin}")
                if len(negative) > arguments.show:
                    say(f"{len(negative) - arguments.show} more negative {role} slacks in {mode} {corner}")
                failures += len(negative)
            rows.append(row)
        say(f"{mode}: {len(async_pins)} asynchronous pins checked over {len(corners)} corners")

    # Report the worst of each mode and corner
    print(f"{'mode':<6} {'corner':<14} {'recovery pins':>13} {'worst ns':>9} {'removal pins':>13} {'worst ns':>9}")
    for mode, corner, recovery_pins, recovery, removal_pins, removal in rows:
        recovery_text = "none" if recovery is None else f"{recovery:.3f}"
        removal_text = "none" if removal is None else f"{removal:.3f}"
        print(f"{mode:<6} {corner:<14} {recovery_pins:>13} {recovery_text:>9} {removal_pins:>13} {removal_text:>9}")

    if failures:
        say(f"{failures} findings")
        return 1
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        say(f"stopped by {type(error).__name__}: {error}")
        status = 1
    print("RESET_TIMING FAIL" if status else "RESET_TIMING PASS")
    sys.exit(status)
