#!/usr/bin/env python3
# SDF of csce in a form that Icarus can annotate

import argparse
import os
import re
import sys

FLOPS = {
    "sky130_fd_sc_hd__sdfrtp_1": "RESET_B",
    "sky130_fd_sc_hd__sdfrtp_2": "RESET_B",
    "sky130_fd_sc_hd__sdfrtp_4": "RESET_B",
    "sky130_fd_sc_hd__sdfstp_1": "SET_B",
    "sky130_fd_sc_hd__sdfstp_2": "SET_B",
    "sky130_fd_sc_hd__sdfstp_4": "SET_B",
}
GATES = {"sky130_fd_sc_hd__sdlclkp_1", "sky130_fd_sc_hd__sdlclkp_2", "sky130_fd_sc_hd__sdlclkp_4"}
SRAMS = {"sky130_sram_2kbyte_1rw1r_32x512_8"}

# Registers of sync_2ff and reset_sync as synthesis names them
SYNCHRONIZER = re.compile(r"_sync_stage1(_+\d+_+)?_reg$")
RESET_SYNCHRONIZER = re.compile(r"_reset_sync_release_stage[12]_reg$")

MONITORS = r"""`timescale 1ns/1ps

// Setup and hold of one data pin against a clock edge
// Times are taken at the pins: each event's time plus the wire delay that
// the cell files fold into the cell delays. Icarus samples a flop exactly
// at its clock edge, since it copies the delayed signals of a negative
// limit, so a negative limit is judged as 0.
module sdf_setup_hold #(
  parameter real SETUP_RISE = 0.0,
  parameter real SETUP_FALL = 0.0,
  parameter real HOLD_RISE = 0.0,
  parameter real HOLD_FALL = 0.0,
  parameter real CLOCK_WIRE = 0.0,
  parameter real DATA_WIRE_RISE = 0.0,
  parameter real DATA_WIRE_FALL = 0.0
) (
  input clock,
  input data,
  input enable
);
  realtime clock_time = -1.0e9;
  realtime data_time = -1.0e9;
  bit data_rose = 1'b0;
  bit clock_enabled = 1'b0;
  real setup;
  real hold;

  always @(posedge clock) begin
    clock_time = $realtime + CLOCK_WIRE;
    clock_enabled = (enable === 1'b1);
    setup = data_rose ? SETUP_RISE : SETUP_FALL;
    if (clock_enabled && data_time > clock_time - (setup > 0.0 ? setup : 0.0))
      sdf_checks.violation("setup", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                           data_rose ? "rose" : "fell", data_time, clock_time, setup));
  end

  always @(data) begin
    data_rose = (data === 1'b1);
    data_time = $realtime + (data_rose ? DATA_WIRE_RISE : DATA_WIRE_FALL);
    setup = data_rose ? SETUP_RISE : SETUP_FALL;
    hold = data_rose ? HOLD_RISE : HOLD_FALL;
    if (clock_enabled && data_time <= clock_time && data_time > clock_time - (setup > 0.0 ? setup : 0.0))
      sdf_checks.violation("setup", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                           data_rose ? "rose" : "fell", data_time, clock_time, setup));
    else if (clock_enabled && data_time > clock_time && data_time < clock_time + hold)
      sdf_checks.violation("hold", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                           data_rose ? "rose" : "fell", data_time, clock_time, hold));
  end
endmodule

// Pulse widths of a clock or an asynchronous pin
module sdf_width #(
  parameter real HIGH = 0.0,
  parameter real LOW = 0.0,
  parameter real WIRE_RISE = 0.0,
  parameter real WIRE_FALL = 0.0
) (
  input signal,
  input enable
);
  realtime rise_time = -1.0e9;
  realtime fall_time = -1.0e9;

  always @(signal) begin
    if (signal === 1'b0) begin
      fall_time = $realtime + WIRE_FALL;
      if (HIGH > 0.0 && enable === 1'b1 && fall_time - rise_time < HIGH)
        sdf_checks.violation("width", $sformatf("%m: high for %0.4f ns at %0.4f ns, limit %0.4f ns",
                             fall_time - rise_time, fall_time, HIGH));
    end else if (signal === 1'b1) begin
      rise_time = $realtime + WIRE_RISE;
      if (LOW > 0.0 && enable === 1'b1 && rise_time - fall_time < LOW)
        sdf_checks.violation("width", $sformatf("%m: low for %0.4f ns at %0.4f ns, limit %0.4f ns",
                             rise_time - fall_time, rise_time, LOW));
    end
  end
endmodule

// Scan flop with an asynchronous reset or set
// One process for each pin keeps the monitors' share of the run small. The
// scan data checks are left out: the cell checks them only with SCE high,
// and a flop that sees SCE high is reported on its own.
module sdf_flop #(
  parameter real D_SETUP_RISE = 0.0, parameter real D_SETUP_FALL = 0.0,
  parameter real D_HOLD_RISE = 0.0, parameter real D_HOLD_FALL = 0.0,
  parameter real SCE_SETUP_RISE = 0.0, parameter real SCE_SETUP_FALL = 0.0,
  parameter real SCE_HOLD_RISE = 0.0, parameter real SCE_HOLD_FALL = 0.0,
  parameter real RECOVERY = 0.0, parameter real REMOVAL = 0.0,
  parameter real CLOCK_HIGH = 0.0, parameter real CLOCK_LOW = 0.0, parameter real RESET_LOW = 0.0,
  parameter real Q_RISE = 0.0, parameter real Q_FALL = 0.0,
  parameter real CLOCK_WIRE_RISE = 0.0, parameter real CLOCK_WIRE_FALL = 0.0,
  parameter real D_WIRE_RISE = 0.0, parameter real D_WIRE_FALL = 0.0,
  parameter real SCE_WIRE_RISE = 0.0, parameter real SCE_WIRE_FALL = 0.0,
  parameter real RESET_WIRE_RISE = 0.0, parameter real RESET_WIRE_FALL = 0.0,
  parameter bit SYNCHRONIZER = 1'b0,
  parameter bit RESET_SYNCHRONIZER = 1'b0
) (
  input clock,
  input data,
  input scan_data,
  input scan_enable,
  input reset_n,
  input q
);
  bit reset_seen = 1'b0;
  wire armed = reset_seen && sdf_checks.armed;
  bit reported = 1'b0;
  bit edge_open = 1'b0;
  bit data_rose = 1'b0;
  bit sce_rose = 1'b0;
  realtime rise_time = -1.0e9;
  realtime fall_time = -1.0e9;
  realtime data_time = -1.0e9;
  realtime sce_time = -1.0e9;
  realtime release_time = -1.0e9;
  realtime low_time = -1.0e9;
  realtime now;
  real setup;
  real hold;
  real difference;

  // The first stage of a synchronizer takes data from another clock, and
  // both stages of a reset synchronizer see the port reset released at any
  // time, so those misses are counted apart and fail nothing.
  task automatic report(input string kind, input string text);
    if (SYNCHRONIZER && (kind == "setup" || kind == "hold") ||
        RESET_SYNCHRONIZER && (kind == "recovery" || kind == "removal"))
      sdf_checks.crossing(kind, text);
    else
      sdf_checks.violation(kind, text);
  endtask

  // Judge nothing before the design's reset has acted on this flop
  always @(reset_n) begin
    now = $realtime;
    if (reset_n === 1'b0) begin
      reset_seen = 1'b1;
      edge_open = 1'b0;
      low_time = now + RESET_WIRE_FALL;
    end else if (armed && reset_n === 1'b1) begin
      release_time = now + RESET_WIRE_RISE;
      if (release_time - low_time < RESET_LOW)
        report("width", $sformatf("%m: reset low for %0.4f ns at %0.4f ns", release_time - low_time, release_time));
      if (release_time < rise_time + (REMOVAL > 0.0 ? REMOVAL : 0.0))
        report("removal", $sformatf("%m: released at %0.4f ns, clock at %0.4f ns", release_time, rise_time));
    end else if (armed) begin
      edge_open = 1'b0;
    end
  end

  always @(clock) begin
    now = $realtime;
    if (clock === 1'b1) begin
      rise_time = now + CLOCK_WIRE_RISE;
      edge_open = 1'b0;
      if (armed && reset_n !== 1'b0) begin
        if (rise_time - fall_time < CLOCK_LOW)
          report("width", $sformatf("%m: clock low for %0.4f ns at %0.4f ns", rise_time - fall_time, rise_time));
        if (release_time > rise_time - (RECOVERY > 0.0 ? RECOVERY : 0.0))
          report("recovery", $sformatf("%m: released at %0.4f ns, clock at %0.4f ns", release_time, rise_time));
        setup = data_rose ? D_SETUP_RISE : D_SETUP_FALL;
        if (data_time > rise_time - (setup > 0.0 ? setup : 0.0))
          report("setup", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                               data_rose ? "rose" : "fell", data_time, rise_time, setup));
        setup = sce_rose ? SCE_SETUP_RISE : SCE_SETUP_FALL;
        if (sce_time > rise_time - (setup > 0.0 ? setup : 0.0) && data !== scan_data)
          report("setup", $sformatf("%m: scan enable at %0.4f ns, clock at %0.4f ns", sce_time, rise_time));
        if (reset_n !== 1'b1 || scan_enable !== 1'b0 || data !== 1'b0 && data !== 1'b1) begin
          sdf_checks.unknowns++;
          if (!reported)
            sdf_checks.unknown($sformatf("%m: reset %b, scan enable %b, data %b at %0.3f ns", reset_n, scan_enable, data, now));
          reported = 1'b1;
        end else begin
          edge_open = 1'b1;
        end
      end
    end else if (clock === 1'b0) begin
      fall_time = now + CLOCK_WIRE_FALL;
      if (armed && reset_n === 1'b1 && fall_time - rise_time < CLOCK_HIGH)
        report("width", $sformatf("%m: clock high for %0.4f ns at %0.4f ns", fall_time - rise_time, fall_time));
    end else if (armed) begin
      sdf_checks.unknowns++;
      if (!reported)
        sdf_checks.unknown($sformatf("%m: clock %b at %0.3f ns", clock, now));
      reported = 1'b1;
    end
  end

  // A change that reaches the pin before a clock edge already seen is one
  // that the flop took late, since the cell files fold the wires in.
  always @(data) begin
    data_rose = (data === 1'b1);
    data_time = $realtime + (data_rose ? D_WIRE_RISE : D_WIRE_FALL);
    if (armed && reset_n === 1'b1 && scan_enable === 1'b0) begin
      setup = data_rose ? D_SETUP_RISE : D_SETUP_FALL;
      hold = data_rose ? D_HOLD_RISE : D_HOLD_FALL;
      if (data_time <= rise_time && data_time > rise_time - (setup > 0.0 ? setup : 0.0))
        report("setup", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                             data_rose ? "rose" : "fell", data_time, rise_time, setup));
      else if (data_time > rise_time && data_time < rise_time + hold)
        report("hold", $sformatf("%m: data %s at %0.4f ns, clock at %0.4f ns, limit %0.4f ns",
                             data_rose ? "rose" : "fell", data_time, rise_time, hold));
    end
  end

  always @(scan_enable) begin
    sce_rose = (scan_enable === 1'b1);
    sce_time = $realtime + (sce_rose ? SCE_WIRE_RISE : SCE_WIRE_FALL);
    hold = sce_rose ? SCE_HOLD_RISE : SCE_HOLD_FALL;
    if (armed && sce_time > rise_time && sce_time < rise_time + hold && data !== scan_data)
      report("hold", $sformatf("%m: scan enable at %0.4f ns, clock at %0.4f ns", sce_time, rise_time));
  end

  // Clock-to-output delay against the SDF
  // Delays agree within the picosecond precision of the cell models
  always @(q) begin
    if (edge_open && (q === 1'b0 || q === 1'b1)) begin
      difference = $realtime - rise_time - (q === 1'b1 ? Q_RISE : Q_FALL);
      if (difference > -0.0015 && difference < 0.0015)
        sdf_checks.delays_matched++;
      else
        sdf_checks.delay_missed($sformatf("%m: clock to output %0.4f ns, SDF %0.4f ns", $realtime - rise_time,
                                q === 1'b1 ? Q_RISE : Q_FALL));
    end
    edge_open = 1'b0;
  end
endmodule

// Clock gate with a test enable
module sdf_clock_gate #(
  parameter real GATE_SETUP_RISE = 0.0, parameter real GATE_SETUP_FALL = 0.0,
  parameter real GATE_HOLD_RISE = 0.0, parameter real GATE_HOLD_FALL = 0.0,
  parameter real SCE_SETUP_RISE = 0.0, parameter real SCE_SETUP_FALL = 0.0,
  parameter real SCE_HOLD_RISE = 0.0, parameter real SCE_HOLD_FALL = 0.0,
  parameter real CLOCK_LOW = 0.0,
  parameter real CLOCK_WIRE_RISE = 0.0, parameter real CLOCK_WIRE_FALL = 0.0,
  parameter real GATE_WIRE_RISE = 0.0, parameter real GATE_WIRE_FALL = 0.0,
  parameter real SCE_WIRE_RISE = 0.0, parameter real SCE_WIRE_FALL = 0.0
) (
  input clock,
  input gate,
  input scan_enable
);
  wire armed = sdf_checks.armed;
  bit reported = 1'b0;

  sdf_setup_hold #(GATE_SETUP_RISE, GATE_SETUP_FALL, GATE_HOLD_RISE, GATE_HOLD_FALL, CLOCK_WIRE_RISE, GATE_WIRE_RISE, GATE_WIRE_FALL)
    gate_check (clock, gate, armed && scan_enable === 1'b0);
  sdf_setup_hold #(SCE_SETUP_RISE, SCE_SETUP_FALL, SCE_HOLD_RISE, SCE_HOLD_FALL, CLOCK_WIRE_RISE, SCE_WIRE_RISE, SCE_WIRE_FALL)
    scan_enable_check (clock, scan_enable, armed && gate === 1'b0);
  sdf_width #(0.0, CLOCK_LOW, CLOCK_WIRE_RISE, CLOCK_WIRE_FALL) clock_width (clock, armed);

  always @(posedge clock)
    if (armed && (clock !== 1'b1 || (gate | scan_enable) !== 1'b0 && (gate | scan_enable) !== 1'b1)) begin
      sdf_checks.unknowns++;
      if (!reported)
        sdf_checks.unknown($sformatf("%m: clock %b, gate %b, scan enable %b at %0.3f ns", clock, gate, scan_enable, $realtime));
      reported = 1'b1;
    end
endmodule

// Unknown inputs of an SRAM port at an access
module sdf_sram_port #(
  parameter WIDTH = 1
) (
  input clock,
  input select_n,
  input [WIDTH-1:0] inputs
);
  bit reported = 1'b0;

  always @(posedge clock)
    if (sdf_checks.armed && (clock !== 1'b1 || select_n !== 1'b1 && (select_n !== 1'b0 || ^inputs === 1'bx))) begin
      sdf_checks.unknowns++;
      if (!reported)
        sdf_checks.unknown($sformatf("%m: clock %b, csb %b, inputs %h at %0.3f ns", clock, select_n, inputs, $realtime));
      reported = 1'b1;
    end
endmodule
"""

CHECKS_ROOT = r"""
  bit armed = 1'b0;
  int setups = 0;
  int holds = 0;
  int recoveries = 0;
  int removals = 0;
  int widths = 0;
  int crossings = 0;
  int unknowns = 0;
  int delays_matched = 0;
  int delays_missed = 0;
  int shown = 0;

  task automatic show(input string text);
    if (shown < 40)
      $display("sdf_checks: %s", text);
    else if (shown == 40)
      $display("sdf_checks: further reports left out");
    shown++;
  endtask

  task automatic violation(input string kind, input string text);
    // Icarus cannot take a string as a case expression
    if (kind == "setup")
      setups++;
    else if (kind == "hold")
      holds++;
    else if (kind == "recovery")
      recoveries++;
    else if (kind == "removal")
      removals++;
    else
      widths++;
    show({kind, " violation ", text});
  endtask

  task automatic crossing(input string kind, input string text);
    crossings++;
    if (crossings <= 20)
      $display("sdf_checks: %s miss at a synchronizer %s", kind, text);
  endtask

  // First unknown value taken by each cell, which counts its own
  task automatic unknown(input string text);
    $display("sdf_checks: unknown value taken %s", text);
  endtask

  // Judge from the first release of the resets, once every cell has been reset
  bit reset_seen = 1'b0;

  always @(negedge csce_tb.core_rst_n)
    reset_seen = 1'b1;

  always @(posedge csce_tb.core_rst_n)
    armed = reset_seen;

  task automatic delay_missed(input string text);
    delays_missed++;
    show({"delay ", text});
  endtask

  final begin
    $display("sdf_checks: setup %0d, hold %0d, recovery %0d, removal %0d, width %0d", setups, holds,
             recoveries, removals, widths);
    $display("sdf_checks: %0d timing violations, %0d unknown values taken",
             setups + holds + recoveries + removals + widths, unknowns);
    $display("sdf_checks: %0d clock-to-output delays matched the SDF, %0d did not", delays_matched, delays_missed);
    $display("sdf_checks: %0d misses at synchronizers, not counted", crossings);
  end

"""

HEADER = '(DELAYFILE\n (SDFVERSION "3.0")\n (DIVIDER .)\n (TIMESCALE 1ns)\n'


def pick(triple, index):
    """One value of a triple such as 0.1::0.2, or None for an empty one."""
    if triple.strip() == "":
        return None
    values = triple.split(":")
    if len(values) != 3:
        raise ValueError(f"not a triple: ({triple})")
    value = values[index] or values[2 - index]
    if not value:
        raise ValueError(f"empty triple: ({triple})")
    return float(value)


def read_sdf(path, index):
    """Wire delays by load pin and the cells, with their paths and checks."""
    timescale = None
    wires = {}
    cells = []
    cell = None
    with open(path) as sdf:
        for line in sdf:
            line = line.strip()
            if line.startswith("(TIMESCALE"):
                timescale = line
            elif line.startswith("(CELLTYPE"):
                cell = {"type": re.match(r'\(CELLTYPE "([^"]+)"\)', line).group(1), "paths": [], "checks": {}}
                cells.append(cell)
            elif line.startswith("(INSTANCE"):
                cell["instance"] = re.match(r"\(INSTANCE\s*([^)]*)\)", line).group(1).strip()
            elif line.startswith("(INTERCONNECT"):
                found = re.match(r"\(INTERCONNECT (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)$", line)
                if not found:
                    raise ValueError(f"unread line: {line}")
                rise = pick(found.group(3), index)
                fall = pick(found.group(4), index) if found.group(4) is not None else rise
                wires[found.group(2)] = (rise, fall)
            elif line.startswith("(IOPATH"):
                found = re.match(r"\(IOPATH (\S+) (\S+) \(([^)]*)\)(?: \(([^)]*)\))?\)$", line)
                if not found:
                    raise ValueError(f"unread line: {line}")
                rise = pick(found.group(3), index)
                fall = pick(found.group(4), index) if found.group(4) is not None else rise
                cell["paths"].append((found.group(1), found.group(2), rise, fall))
            elif line.startswith(("(SETUP", "(HOLD", "(RECOVERY", "(REMOVAL")):
                found = re.match(r"\((\w+) (?:\((posedge|negedge) (\S+)\)|(\S+)) \((posedge|negedge) (\S+)\) \(([^)]*)\)\)$", line)
                if not found:
                    raise ValueError(f"unread line: {line}")
                kind, edge, pin, bare, _, reference, triple = found.groups()
                cell["checks"][(kind, edge or "", pin or bare, reference)] = pick(triple, index)
            elif line.startswith("(WIDTH"):
                found = re.match(r"\(WIDTH \((posedge|negedge) (\S+)\) \(([^)]*)\)\)$", line)
                if not found:
                    raise ValueError(f"unread line: {line}")
                cell["checks"][("WIDTH", found.group(1), found.group(2), "")] = pick(found.group(3), index)
            elif line.startswith(("(COND", "(SETUPHOLD", "(RECREM", "(INCREMENT", "(PORT", "(DEVICE", "(SKEW")):
                raise ValueError(f"unread entry: {line}")
    if timescale != "(TIMESCALE 1ns)":
        raise ValueError(f"expected (TIMESCALE 1ns), found {timescale}")
    return wires, cells


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    raise ValueError(f"instance name {name} is not plain, which Icarus cannot annotate")


def setup_hold(checks, pin, reference="CLK"):
    values = []
    for kind in ("SETUP", "HOLD"):
        for edge in ("posedge", "negedge"):
            key = (kind, edge, pin, reference)
            if key not in checks:
                raise KeyError(f"no {kind} ({edge} {pin}) ({reference})")
            values.append(checks[key])
    return values


def wire_of(wires, instance, pin):
    return list(wires.get(f"{instance}.{pin}", (0.0, 0.0)))


def parameters(names, values):
    return ", ".join(f".{name}({value:.4f})" for name, value in zip(names, values))


def triple(value):
    return "()" if value is None else f"({value:.4f}:{value:.4f}:{value:.4f})"


def main():
    parser = argparse.ArgumentParser(description="SDF of csce in a form that Icarus can annotate")
    parser.add_argument("sdf")
    parser.add_argument("work", help="folder for the cell files, annotate.v and checks.v")
    parser.add_argument("--scope", required=True, help="hierarchical name of the design, e.g. csce_tb.dut")
    parser.add_argument("--delay", choices=["min", "max"], required=True, help="value of each triple")
    args = parser.parse_args()

    index = 0 if args.delay == "min" else 2
    choose = min if args.delay == "min" else max
    try:
        wires, cells = read_sdf(args.sdf, index)
    except (ValueError, AttributeError, KeyError) as error:
        sys.exit(f"sdf_icarus: {args.sdf}: {error}")
    folder = os.path.join(args.work, "cells")
    os.makedirs(folder, exist_ok=True)

    # One file for each cell, with its wires folded into its paths
    # Icarus looks up every SDF instance and port by a linear search of the
    # design's cells, which takes hours on a flat netlist. A file whose scope
    # is the cell itself needs no search. An input's wire delay is added to
    # the paths from that input, the larger (or smaller) of its rise and fall.
    annotations = []
    monitors = []
    counts = {"cells": 0, "flop": 0, "gate": 0, "sram": 0, "wires": 0, "sram_paths": 0, "synchronizer": 0}
    for number, cell in enumerate(cells):
        instance = cell.get("instance", "")
        if not instance:
            continue
        try:
            name = verilog_name(instance)
            pins = f"{args.scope}.{name}"
            if cell["paths"] and cell["type"] not in SRAMS:
                lines = [HEADER, f' (CELL\n  (CELLTYPE "{cell["type"]}")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n']
                for source, sink, rise, fall in cell["paths"]:
                    wire = choose(wires.get(f"{instance}.{source}", (0.0, 0.0)))
                    lines.append(f"    (IOPATH {source} {sink} {triple(None if rise is None else rise + wire)} "
                                 f"{triple(None if fall is None else fall + wire)})\n")
                lines.append("   )\n  )\n )\n)\n")
                file = os.path.join(folder, f"{number}.sdf")
                with open(file, "w") as out:
                    out.write("".join(lines))
                annotations.append(f'    $sdf_annotate("{file}", {pins});')
                counts["cells"] += 1
            elif cell["type"] in SRAMS:
                counts["sram_paths"] += len(cell["paths"])

            checks = cell["checks"]
            if cell["type"] in FLOPS:
                reset = FLOPS[cell["type"]]
                q = [path for path in cell["paths"] if path[:2] == ("CLK", "Q")]
                if len(q) != 1:
                    raise KeyError("no single IOPATH CLK Q")
                values = (setup_hold(checks, "D") + setup_hold(checks, "SCE") +
                          [checks[("RECOVERY", "posedge", reset, "CLK")], checks[("REMOVAL", "posedge", reset, "CLK")],
                           checks[("WIDTH", "posedge", "CLK", "")], checks[("WIDTH", "negedge", "CLK", "")],
                           checks[("WIDTH", "negedge", reset, "")], q[0][2], q[0][3]] +
                          wire_of(wires, instance, "CLK") + wire_of(wires, instance, "D") +
                          wire_of(wires, instance, "SCE") +
                          wire_of(wires, instance, reset))
                names = ["D_SETUP_RISE", "D_SETUP_FALL", "D_HOLD_RISE", "D_HOLD_FALL",
                         "SCE_SETUP_RISE", "SCE_SETUP_FALL", "SCE_HOLD_RISE", "SCE_HOLD_FALL",
                         "RECOVERY", "REMOVAL", "CLOCK_HIGH", "CLOCK_LOW", "RESET_LOW", "Q_RISE", "Q_FALL",
                         "CLOCK_WIRE_RISE", "CLOCK_WIRE_FALL", "D_WIRE_RISE", "D_WIRE_FALL",
                         "SCE_WIRE_RISE", "SCE_WIRE_FALL",
                         "RESET_WIRE_RISE", "RESET_WIRE_FALL"]
                flags = f", .SYNCHRONIZER({int(bool(SYNCHRONIZER.search(name)))}), " \
                        f".RESET_SYNCHRONIZER({int(bool(RESET_SYNCHRONIZER.search(name)))})"
                counts["synchronizer"] += int(bool(SYNCHRONIZER.search(name) or RESET_SYNCHRONIZER.search(name)))
                monitors.append(f"  sdf_flop #({parameters(names, values)}{flags}) {name} "
                                f"({pins}.CLK, {pins}.D, {pins}.SCD, {pins}.SCE, {pins}.{reset}, {pins}.Q);")
                counts["flop"] += 1
            elif cell["type"] in GATES:
                values = (setup_hold(checks, "GATE") + setup_hold(checks, "SCE") +
                          [checks[("WIDTH", "negedge", "CLK", "")]] + wire_of(wires, instance, "CLK") +
                          wire_of(wires, instance, "GATE") + wire_of(wires, instance, "SCE"))
                names = ["GATE_SETUP_RISE", "GATE_SETUP_FALL", "GATE_HOLD_RISE", "GATE_HOLD_FALL",
                         "SCE_SETUP_RISE", "SCE_SETUP_FALL", "SCE_HOLD_RISE", "SCE_HOLD_FALL", "CLOCK_LOW",
                         "CLOCK_WIRE_RISE", "CLOCK_WIRE_FALL", "GATE_WIRE_RISE", "GATE_WIRE_FALL",
                         "SCE_WIRE_RISE", "SCE_WIRE_FALL"]
                monitors.append(f"  sdf_clock_gate #({parameters(names, values)}) {name} "
                                f"({pins}.CLK, {pins}.GATE, {pins}.SCE);")
                counts["gate"] += 1
            elif cell["type"] in SRAMS:
                for (kind, edge, pin, reference), setup in sorted(checks.items()):
                    if kind != "SETUP":
                        continue
                    hold = checks[("HOLD", edge, pin, reference)]
                    clock = choose(wires.get(f"{instance}.{reference}", (0.0, 0.0)))
                    data = wire_of(wires, instance, pin)
                    label = re.sub(r"\W", "_", f"{name}_{pin}")
                    monitors.append(f"  sdf_setup_hold #({setup:.4f}, {setup:.4f}, {hold:.4f}, {hold:.4f}, {clock:.4f}, "
                                    f"{data[0]:.4f}, {data[1]:.4f}) {label} ({pins}.{reference}, {pins}.{pin}, sdf_checks.armed);")
                for port in ("0", "1"):
                    clock = wire_of(wires, instance, "clk" + port)
                    monitors.append(f"  sdf_width #({checks[('WIDTH', 'posedge', 'clk' + port, '')]:.4f}, "
                                    f"{checks[('WIDTH', 'negedge', 'clk' + port, '')]:.4f}, {clock[0]:.4f}, {clock[1]:.4f}) "
                                    f"{name}_clk{port}_width ({pins}.clk{port}, 1'b1);")
                monitors.append(f"  sdf_sram_port #(46) {name}_port0 ({pins}.clk0, {pins}.csb0, "
                                f"{{{pins}.web0, {pins}.wmask0, {pins}.addr0, {pins}.din0}});")
                monitors.append(f"  sdf_sram_port #(9) {name}_port1 ({pins}.clk1, {pins}.csb1, {pins}.addr1);")
                counts["sram"] += 1
            elif checks:
                raise KeyError("timing checks on a cell type without a monitor")
        except (KeyError, ValueError) as error:
            sys.exit(f"sdf_icarus: {cell['type']} {instance}: {error}")
    counts["wires"] = len(wires)

    if counts["flop"] == 0:
        sys.exit(f"sdf_icarus: no timed flop in {args.sdf}")
    with open(os.path.join(args.work, "annotate.v"), "w") as out:
        out.write("`timescale 1ns/1ps\nmodule sdf_annotation;\n  initial begin\n")
        out.write(f'    $display("sdf_annotation: {counts["cells"]} cell files");\n')
        out.write("\n".join(annotations))
        out.write('\n    $display("sdf_annotation: done");\n  end\n\n')
        out.write("  always @(negedge csce_tb.core_clk)\n    if (csce_tb.core_cycle % 2000 == 0)\n"
                  '      $display("sdf_progress: core cycle %0d", csce_tb.core_cycle);\nendmodule\n')
    with open(os.path.join(args.work, "checks.v"), "w") as out:
        out.write(MONITORS)
        out.write("\n// Monitors of the cells of " + args.sdf + "\nmodule sdf_checks;\n")
        out.write(CHECKS_ROOT)
        out.write("\n".join(monitors))
        out.write("\nendmodule\n")
    print(f"sdf_icarus: {counts['cells']} cell files with {counts['wires']} wire delays folded in, "
          f"{args.delay} values of {args.sdf}")
    print(f"sdf_icarus: monitors of {counts['flop']} flops ({counts['synchronizer']} in synchronizers), "
          f"{counts['gate']} clock gates and {counts['sram']} SRAMs")
    print(f"sdf_icarus: {counts['sram_paths']} SRAM output paths left out, since the SRAM model has fixed delays")


if __name__ == "__main__":
    main()
