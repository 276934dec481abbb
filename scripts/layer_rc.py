#!/usr/bin/env python3
"""Layer and via RC of the flow's estimates"""
import argparse
import os
import re
import sys

# Routing layers in the order of the rule files' Metal numbers
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]

# Cut layers and their names in the kit's Magic extraction section
VIAS = [("mcon", "mcon"), ("via", "m2c"), ("via2", "m3c"), ("via3", "via3"), ("via4", "via4")]

CORNERS = [("ss", "max"), ("tt", "nom"), ("ff", "min")]


def fail(message):
    sys.exit(f"layer_rc: {message}")


# Read WIDTH and PITCH of each routing layer from the technology LEF
def read_lef(path):
    layers = {}
    name = None
    for line in open(path):
        words = line.split("#")[0].split()
        if len(words) == 2 and words[0] == "LAYER" and name is None:
            name = words[1]
            layers[name] = {}
        elif words[:1] == ["END"]:
            name = None
        elif name and len(words) >= 2 and words[0] in ("WIDTH", "PITCH"):
            layers[name].setdefault(words[0].lower(), float(words[1]))
    for layer in LAYERS:
        if "width" not in layers.get(layer, {}) or "pitch" not in layers[layer]:
            fail(f"{path}: no WIDTH or PITCH for {layer}")
    return layers


# Read the rule tables by header, each as its width and rows of distance, coupling, fringe and resistance
def read_rules(path):
    tables = {}
    lines = open(path).read().splitlines()
    index = 0
    while index < len(lines):
        header = re.match(r"Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?$", lines[index])
        size = re.match(r"DIST count (\d+) width ([\d.]+)", lines[index + 1]) if index + 1 < len(lines) else None
        if header and size:
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                if index == len(lines) - 1:
                    fail(f"{path}: table '{header.group(0)}' has no END DIST")
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            if len(rows) != int(size.group(1)):
                fail(f"{path}: table '{header.group(0)}' has {len(rows)} rows, not {size.group(1)}")
            tables[header.group(0)] = (float(size.group(2)), rows)
        index += 1
    if not tables:
        fail(f"{path}: no rule tables")
    return tables


# Interpolate a column of an OVER table at an edge spacing, as the extractor does
def lookup(rows, spacing, column):
    if spacing <= rows[0][0]:
        return rows[0][column]
    for low, high in zip(rows, rows[1:]):
        if spacing <= high[0]:
            share = (spacing - low[0]) / (high[0] - low[0])
            return low[column] + share * (high[column] - low[column])
    return rows[-1][column]


# Wire RC of one layer, with a neighbour at the typical spacing on each side
# The extractor counts coupling and fringe once for each side of a wire.
def wire_rc(tables, path, metal, below, spacing):
    over = f"Metal {metal} OVER {below}"
    resistance = f"Metal {metal} RESOVER 0"
    for name in (over, resistance):
        if name not in tables or not tables[name][1]:
            fail(f"{path}: no table '{name}'")
    rows = tables[over][1]
    capacitance = 2 * (lookup(rows, spacing, 1) + lookup(rows, spacing, 2))
    return tables[resistance][1][0][3], capacitance, tables[over][0]


# Read the kit's nominal via resistances, in milliohms a cut
# Magic's extraction section lists them again for its high and low
# resistance variants, which sign-off does not take.
def read_vias(path):
    found = {}
    in_extract = False
    nominal = False
    for line in open(path):
        words = line.split()
        if words[:1] == ["extract"]:
            in_extract = True
        elif words[:1] == ["end"]:
            in_extract = False
        elif in_extract and words[:1] == ["variants"]:
            nominal = "()" in words[1].split(",")
        elif in_extract and nominal and len(words) == 3 and words[0] == "contact":
            for name in words[1].split(","):
                found[name] = float(words[2])
    for _, kit_name in VIAS:
        if kit_name not in found:
            fail(f"{path}: no contact resistance for {kit_name}")
    return found


def main():
    pdk = os.environ.get("PDK_ROOT", "")
    flow = os.environ.get("FLOW_HOME", "")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rules", default=f"{pdk}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.%s.calibre",
                        help="rule files, with %%s for max, nom and min")
    parser.add_argument("--lef", default=f"{flow}/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef")
    parser.add_argument("--magic", default=f"{pdk}/sky130A/libs.tech/magic/sky130A.tech")
    parser.add_argument("--tracks", type=float, default=1.5,
                        help="centre distance of the neighbours in tracks")
    parser.add_argument("--out", default="flow/layer_rc.tcl")
    arguments = parser.parse_args()

    # Read the inputs
    for path in [arguments.rules % kind for _, kind in CORNERS] + [arguments.lef, arguments.magic]:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    lef = read_lef(arguments.lef)
    vias = read_vias(arguments.magic)

    # Derive each corner's figures
    figures = {}
    for corner, kind in CORNERS:
        path = arguments.rules % kind
        tables = read_rules(path)
        print(f"layer_rc: {corner} from {os.path.basename(path)}, {len(tables)} tables")
        figures[corner] = {}
        for metal, layer in enumerate(LAYERS, 1):
            width = lef[layer]["width"]
            spacing = arguments.tracks * lef[layer]["pitch"] - width
            resistance, capacitance, rule_width = wire_rc(tables, path, metal, metal - 1, spacing)
            if abs(rule_width - width) > 1e-6:
                fail(f"{path}: {layer} tables are for width {rule_width}, the router draws {width}")
            figures[corner][layer] = (resistance, capacitance, spacing)
            print(f"layer_rc: {corner} {layer} spacing {spacing:.3f} um, "
                  f"{resistance * 1e3:.4f} ohm/um, {capacitance * 1e3:.4f} fF/um")

    # Write the procedure
    lines = [
        "# Layer and via parasitics of the estimates, by corner",
        "# Generated by scripts/layer_rc.py from the sky130A OpenRCX calibre rules",
        "# (max for ss, nom for tt, min for ff) and the kit's via resistances; do not edit.",
        "",
        "# A wire has the rules' resistance, and the coupling and fringe of their",
        "# table over the layer below with a neighbour on each side at",
        f"# {arguments.tracks:g} track pitches, centre to centre. Units are kohm/um, pF/um",
        "# and kohm a cut, as in the platform's setRC.tcl.",
        "",
        "# Set the figures of the given corners",
        "# A session without corners gets the ss figures, since its stages repair setup.",
        "proc set_layer_parasitics {{corners {}}} {",
    ]
    for corner, kind in CORNERS:
        lines.append(f"  set figures({corner}) {{")
        for layer in LAYERS:
            resistance, capacitance, _ = figures[corner][layer]
            lines.append(f"    {layer} {capacitance:.5e} {resistance:.5e}")
        lines.append("  }")
    lines.append("  set vias {")
    for via, kit_name in VIAS:
        lines.append(f"    {via} {vias[kit_name] * 1e-6:.5e}")
    lines.append("  }")
    lines += [
        "",
        "  # Write the vias into the database too, where OpenRCX reads them",
        "  foreach {via resistance} $vias {",
        "    set_layer_rc -via $via -resistance $resistance",
        "  }",
        "",
        "  # Apply the figures of each corner",
        "  if {$corners eq {}} {",
        "    set targets {ss {}}",
        "  } else {",
        "    set targets {}",
        "    foreach corner $corners {",
        "      lappend targets $corner [list -corner $corner]",
        "    }",
        "  }",
        "  foreach {corner option} $targets {",
        "    foreach {layer capacitance resistance} $figures($corner) {",
        "      set_layer_rc -layer $layer -capacitance $capacitance -resistance $resistance {*}$option",
        "    }",
        "    foreach {via resistance} $vias {",
        "      set_layer_rc -via $via -resistance $resistance {*}$option",
        "    }",
        "    set_wire_rc -signal -layer met1 {*}$option",
        "    set_wire_rc -clock -layer met3 {*}$option",
        "  }",
        "}",
    ]
    with open(arguments.out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print(f"layer_rc: wrote {arguments.out}")


if __name__ == "__main__":
    main()
