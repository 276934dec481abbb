#!/usr/bin/env python3
# Zero-delay cell models from Liberty
import argparse
import re
import sys


def fail(message):
    print(f"cell_models: {message}")
    sys.exit(1)


# Liberty reading

def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    fail("unbalanced braces in the Liberty file")


def groups(text, kind):
    for match in re.finditer(r'\b' + kind + r'\s*\(([^)]*)\)\s*\{', text):
        body, _ = group_body(text, match.end() - 1)
        yield match.group(1).replace('"', "").strip(), body


def without_group(text, kind):
    match = re.search(r'\b' + kind + r'\s*\([^)]*\)\s*\{', text)
    if not match:
        return text
    _, end = group_body(text, match.end() - 1)
    return text[:match.start()] + without_group(text[end:], kind)


def top_level(body):
    # drop nested groups so that only this group's own attributes remain
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def attribute(body, name):
    match = re.search(r'\b' + name + r'\s*:\s*"?([^";]*)"?\s*;', top_level(body))
    return match.group(1).strip() if match else None


def read_cells(path, wanted):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
        name = match.group(1)
        if name not in wanted:
            continue
        body, _ = group_body(text, match.end() - 1)
        # scan flops repeat their pins in a test_cell group
        cells[name] = without_group(body, "test_cell")
    return cells


# Boolean functions

def tokens(expression):
    position = 0
    while position < len(expression):
        char = expression[position]
        if char.isspace():
            position += 1
            continue
        name = re.match(r'[A-Za-z_][A-Za-z0-9_]*|[01]', expression[position:])
        if name:
            yield name.group(0)
            position += len(name.group(0))
        elif char in "!'&*|+^()":
            yield char
            position += 1
        else:
            fail(f"cannot read '{char}' in function '{expression}'")


def to_verilog(expression):
    items = list(tokens(expression))
    position = 0

    def peek():
        return items[position] if position < len(items) else None

    def take():
        nonlocal position
        position += 1
        return items[position - 1]

    def primary():
        item = take()
        if item == "!":
            value = "~" + primary()
        elif item == "(":
            value = "(" + either() + ")"
            if take() != ")":
                fail(f"unbalanced parentheses in '{expression}'")
        elif item == "0" or item == "1":
            value = "1'b" + item
        elif re.match(r'[A-Za-z_]', item):
            value = item
        else:
            fail(f"unexpected '{item}' in function '{expression}'")
        while peek() == "'":
            take()
            value = "~" + value
        return value

    def both():
        terms = [primary()]
        while peek() is not None and peek() not in ")|+^":
            if peek() in "&*":
                take()
            terms.append(primary())
        return " & ".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return " ^ ".join(f"({term})" if len(terms) > 1 else term for term in terms)

    def either():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return " | ".join(terms)

    if not items:
        fail("empty function")
    result = either()
    if position != len(items):
        fail(f"trailing input in function '{expression}'")
    return result


# Verilog

def cell_model(name, body):
    pins = []
    for pin_name, pin_body in groups(body, "pin"):
        direction = attribute(pin_body, "direction")
        if direction in ("input", "output"):
            pins.append((pin_name, direction, attribute(pin_body, "function")))
    ports = ", ".join(f"{direction} {pin}" for pin, direction, _ in pins)
    lines = [f"module {name} ({ports});", "  /* verilator tracing_off */"]
    state = None

    # flip-flop
    for names, ff_body in groups(body, "ff"):
        state = [part.strip() for part in names.split(",")]
        clock = to_verilog(attribute(ff_body, "clocked_on"))
        data = to_verilog(attribute(ff_body, "next_state"))
        clear = attribute(ff_body, "clear")
        preset = attribute(ff_body, "preset")
        # A preset flop starts set, because a preset that is active from time 0 gives no edge.
        lines.append(f"  reg {state[0]} = 1'b{1 if preset and not clear else 0};")
        lines.append(f"  wire clock_w = {clock};")
        events = ["posedge clock_w"]
        if clear:
            lines.append(f"  wire clear_w = {to_verilog(clear)};")
            events.append("posedge clear_w")
        if preset:
            lines.append(f"  wire preset_w = {to_verilog(preset)};")
            events.append("posedge preset_w")
        lines.append(f"  always @({' or '.join(events)})")
        branches = []
        if clear:
            branches.append(f"if (clear_w) {state[0]} <= 1'b0;")
        if preset:
            branches.append(f"if (preset_w) {state[0]} <= 1'b1;")
        branches.append(f"{state[0]} <= {data};")
        lines.append("    " + "\n    else ".join(branches))

    # latch
    for names, latch_body in groups(body, "latch"):
        state = [part.strip() for part in names.split(",")]
        enable = to_verilog(attribute(latch_body, "enable"))
        data = to_verilog(attribute(latch_body, "data_in"))
        clear = attribute(latch_body, "clear")
        preset = attribute(latch_body, "preset")
        lines.append(f"  reg {state[0]};")
        lines.append("  always_latch")
        branches = []
        if clear:
            branches.append(f"if ({to_verilog(clear)}) {state[0]} = 1'b0;")
        if preset:
            branches.append(f"if ({to_verilog(preset)}) {state[0]} = 1'b1;")
        branches.append(f"if ({enable}) {state[0]} = {data};")
        lines.append("    " + "\n    else ".join(branches))

    # integrated clock gate: the enable is held by a latch that is open while the clock is low
    gating = attribute(body, "clock_gating_integrated_cell")
    if gating is not None:
        if gating not in ("latch_posedge", "latch_posedge_precontrol"):
            fail(f"{name}: clock gate style {gating} is not modelled")
        enables = [pin for pin, direction, _ in pins if direction == "input" and pin != "CLK"]
        lines.append("  reg M0;")
        lines.append("  always_latch")
        lines.append(f"    if (!CLK) M0 = {' | '.join(enables)};")
    elif "statetable" in body:
        fail(f"{name}: statetable cells other than clock gates are not modelled")

    if state is not None and len(state) > 1:
        lines.append(f"  wire {state[1]} = ~{state[0]};")
    for pin, direction, function in pins:
        if direction != "output":
            continue
        if gating is not None and function is None:
            function = attribute(next(pin_body for pin_name, pin_body in groups(body, "pin") if pin_name == pin),
                                 "state_function")
        if function is None:
            fail(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {to_verilog(function)};")
    lines.append("  /* verilator tracing_on */")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="sky130_fd_sc_hd__")
    options = parser.parse_args()

    # cells that the netlist instantiates
    used = set(re.findall(r'^\s*(' + options.prefix + r'[A-Za-z0-9_]+)\s', open(options.netlist).read(), re.M))
    if not used:
        fail(f"no {options.prefix} cells in {options.netlist}")
    cells = read_cells(options.liberty, used)

    # cells without Liberty (taps) are accepted only when no instance connects a pin
    netlist = open(options.netlist).read()
    physical = []
    for name in sorted(used - set(cells)):
        connected = re.search(r'^\s*' + name + r'\s+\S+\s*\(\s*\.', netlist, re.M)
        if connected:
            fail(f"{name} is not in {options.liberty}, and an instance connects its pins")
        physical.append(name)

    # Tracing is switched off inside each model after its ports, so that the
    # activity file holds the pins of every instance and no internal state.
    with open(options.output, "w") as out:
        out.write("`timescale 1ns/1ps\n")
        out.write("/* verilator lint_off UNOPTFLAT */\n")
        for name in sorted(cells):
            out.write(cell_model(name, cells[name]) + "\n\n")
        for name in physical:
            out.write(f"module {name} ();\nendmodule\n\n")
    print(f"cell_models: {len(cells)} cell models and {len(physical)} empty physical cells written to {options.output}")


if __name__ == "__main__":
    main()
