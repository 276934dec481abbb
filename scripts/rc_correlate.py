#!/usr/bin/env python3
"""Net parasitics of several SPEF files against a reference extraction"""
import argparse
import re
import statistics
import sys

import numpy

import layer_rc

CUTS = {"L1M1": "mcon", "M1M2": "via", "M2M3": "via2", "M3M4": "via3", "M4M5": "via4"}
CUT_OF_LAYERS = {("li1", "met1"): "mcon", ("met1", "met2"): "via", ("met2", "met3"): "via2",
                 ("met3", "met4"): "via3", ("met4", "met5"): "via4"}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
TRACKS = {"met1": (0.14, 0.34, "horizontal"), "met2": (0.14, 0.46, "vertical"),
          "met3": (0.3, 0.68, "horizontal"), "met4": (0.3, 0.92, "vertical")}
UNITS = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def fail(message):
    sys.exit(f"rc_correlate: {message}")


# Sum the total capacitance (pF) and resistance (ohm) of each net in a SPEF
def read_spef(path):
    names = {}
    nets = {}
    scale = {"C": None, "R": None}
    section = None
    net = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] in ("*C_UNIT", "*R_UNIT"):
            scale[words[0][1]] = float(words[1]) * UNITS[words[2].upper()]
        elif words[0] == "*NAME_MAP":
            section = "map"
        elif section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
            names[words[0]] = words[1].replace("\\", "")
        elif words[0] == "*D_NET":
            if None in scale.values():
                fail(f"{path}: no *C_UNIT or *R_UNIT ahead of the first net")
            section = None
            net = names.get(words[1], words[1].replace("\\", ""))
            nets[net] = [float(words[2]) * scale["C"] / 1e-12, 0.0]
        elif words[0] == "*RES":
            section = "res"
        elif words[0] in ("*CAP", "*CONN", "*END"):
            section = None
        elif section == "res" and len(words) >= 4:
            nets[net][1] += float(words[3]) * scale["R"]
    if None in scale.values() or not nets:
        fail(f"{path}: no units or no nets")
    return nets


# Sum the routed length (um) of each net on each layer, and its vias on each cut
def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    via_cuts = {}
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for block in (vias.group(1).split(";") if vias else []):
        match = re.search(r"-\s+(\S+)", block)
        layers = tuple(sorted(set(re.findall(r"\b(li1|met[1-5])\b", block)), key=LAYERS.index))
        if match and layers in CUT_OF_LAYERS:
            via_cuts[match.group(1)] = CUT_OF_LAYERS[layers]
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"{path}: no NETS section")
    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1].replace("\\", "")
        figures = dict.fromkeys(LAYERS + list(CUTS.values()), 0.0)
        layer = None
        point = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "NEW", "FIXED", "COVER"):
                layer = tokens[index + 1]
                point = None
                index += 2
                continue
            if token == "(" and layer:
                x, y = tokens[index + 1], tokens[index + 2]
                x = point[0] if x == "*" else float(x) / units
                y = point[1] if y == "*" else float(y) / units
                if point is not None and layer in figures:
                    figures[layer] += abs(x - point[0]) + abs(y - point[1])
                point = (x, y)
                index = tokens.index(")", index) + 1
                continue
            if token == "RECT":
                index = tokens.index(")", index) + 1
                continue
            if layer and point is not None and token not in ("+", "VIRTUAL", "MASK", "TAPER", "STYLE", "SHAPE"):
                cut = via_cuts.get(token) or CUTS.get(token[:4])
                if cut:
                    figures[cut] += 1
            index += 1
        nets[name] = figures
    return nets


# Share of each layer's wire sides by the distance to the next wire of another net, in tracks
# A side counts as open when nothing lies within the rule tables' reach of
# twelve widths. Each segment is sampled every 0.5 um along its run.
def spacing_shares(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    runs = {layer: [] for layer in TRACKS}
    for statement in section.split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        layer = None
        point = None
        for index, token in enumerate(tokens):
            if token in ("ROUTED", "NEW"):
                layer = tokens[index + 1]
                point = None
            elif token == "(" and layer:
                x = point[0] if tokens[index + 1] == "*" else float(tokens[index + 1]) / units
                y = point[1] if tokens[index + 2] == "*" else float(tokens[index + 2]) / units
                if point and layer in runs:
                    across, along = (1, 0) if TRACKS[layer][2] == "horizontal" else (0, 1)
                    if (x, y)[across] == point[across] and (x, y)[along] != point[along]:
                        low, high = sorted(((x, y)[along], point[along]))
                        runs[layer].append((tokens[1], (x, y)[across], low, high))
                point = (x, y)
    shares = {}
    for layer, segments in runs.items():
        width, pitch, _ = TRACKS[layer]
        counts = {}
        total = 0.0
        for net, place, low, high in segments:
            samples = max(1, int((high - low) / 0.5))
            for side in (1, -1):
                for sample in range(samples):
                    position = low + (sample + 0.5) * (high - low) / samples
                    nearest = min(((other - place) * side for name, other, start, end in segments
                                   if name != net and start <= position <= end and (other - place) * side > 0),
                                  default=None)
                    tracks = 0 if nearest is None or nearest - width > 12 * width else round(nearest / pitch)
                    counts[tracks] = counts.get(tracks, 0.0) + (high - low) / samples
                    total += (high - low) / samples
        shares[layer] = {tracks: length / total for tracks, length in sorted(counts.items())} if total else {}
    return shares


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the reference")
    parser.add_argument("--reference", nargs=3, required=True, metavar=("SS", "TT", "FF"))
    parser.add_argument("--compare", nargs="+", default=[], metavar="LABEL=SS,TT,FF",
                        help="SPEF files of one kind, one a corner or one for all")
    parser.add_argument("--spacing", metavar="RULES", help="also measure the routed wires' spacing, "
                        "and the one spacing that gives the same capacitance in this rule file")
    arguments = parser.parse_args()

    # Read the routed lengths and the reference extractions
    routed = read_def(arguments.def_file)
    references = [read_spef(path) for path in arguments.reference]
    common = sorted(set(routed) & set(references[0]))
    common = [net for net in common if sum(routed[net][layer] for layer in LAYERS) > 0]
    if len(common) < 20:
        fail(f"only {len(common)} routed nets in both the DEF and the reference")
    print(f"rc_correlate: {len(common)} routed nets")
    for key in LAYERS + list(CUTS.values()):
        total = sum(routed[net][key] for net in common)
        if total:
            unit = "um" if key in LAYERS else "cuts"
            print(f"rc_correlate: routed {key} {total:,.0f} {unit}")

    # Measure the spacing of the routed wires
    if arguments.spacing:
        tables = layer_rc.read_rules(arguments.spacing)
        for layer, shares in spacing_shares(arguments.def_file).items():
            width, pitch, _ = TRACKS[layer]
            metal = LAYERS.index(layer) + 1
            rows = tables[f"Metal {metal} OVER {metal - 1}"][1]

            # Find the one spacing whose capacitance equals the mean over the sides
            def side(tracks):
                if tracks == 0:
                    return rows[-1][2]
                return layer_rc.lookup(rows, tracks * pitch - width, 1) + layer_rc.lookup(rows, tracks * pitch - width, 2)
            mean = sum(share * side(tracks) for tracks, share in shares.items())
            equal = min(numpy.arange(1.0, 6.0, 0.05), key=lambda tracks: abs(side(tracks) - mean))
            print(f"rc_correlate: spacing {layer} " + " ".join(
                f"{'open' if tracks == 0 else f'{tracks} tracks'} {share * 100:.0f}%" for tracks, share in shares.items())
                + f", as {equal:.2f} tracks ({2 * mean * 1e3:.4f} fF/um)")

    # Fit each layer's capacitance and resistance per um, and each cut's resistance, to the reference
    layers = [layer for layer in LAYERS if sum(routed[net][layer] for net in common) > 0]
    cuts = [cut for cut in CUTS.values() if sum(routed[net][cut] for net in common) > 0]
    lengths = numpy.array([[routed[net][layer] for layer in layers] for net in common])
    with_cuts = numpy.array([[routed[net][key] for key in layers + cuts] for net in common])
    for corner, reference in zip(("ss", "tt", "ff"), references):
        capacitance = numpy.array([reference[net][0] for net in common])
        resistance = numpy.array([reference[net][1] for net in common])
        per_um = numpy.linalg.lstsq(lengths, capacitance, rcond=None)[0]
        ohms = numpy.linalg.lstsq(with_cuts, resistance, rcond=None)[0]
        print(f"rc_correlate: fit {corner} fF/um " + " ".join(f"{layer} {value * 1e3:.4f}" for layer, value in zip(layers, per_um)))
        print(f"rc_correlate: fit {corner} ohm/um or a cut " + " ".join(f"{key} {value:.3f}" for key, value in zip(layers + cuts, ohms)))

    # Compare the sums and the per-net ratios
    print(f"{'parasitics':24} {'corner':6} {'sum C':>8} {'sum R':>8} {'net C':>8} {'net R':>8}")
    for corner, reference in zip(("ss", "tt", "ff"), references):
        capacitance = sum(reference[net][0] for net in common)
        resistance = sum(reference[net][1] for net in common)
        print(f"{'reference':24} {corner:6} {capacitance:8.3f} {resistance / 1e3:8.2f}   pF, kohm")
    for entry in arguments.compare:
        label, files = entry.split("=", 1)
        files = files.split(",")
        files = files * 3 if len(files) == 1 else files
        for corner, path, reference in zip(("ss", "tt", "ff"), files, references):
            nets = read_spef(path)
            shared = [net for net in common if net in nets]
            if len(shared) < 0.9 * len(common):
                fail(f"{path}: only {len(shared)} of {len(common)} nets")
            c_sum = sum(nets[net][0] for net in shared) / sum(reference[net][0] for net in shared)
            r_sum = sum(nets[net][1] for net in shared) / sum(reference[net][1] for net in shared)
            c_net = statistics.median(nets[net][0] / reference[net][0] for net in shared if reference[net][0] > 0)
            r_net = statistics.median(nets[net][1] / reference[net][1] for net in shared if reference[net][1] > 0)
            print(f"{label:24} {corner:6} {c_sum:8.3f} {r_sum:8.3f} {c_net:8.3f} {r_net:8.3f}")
    print("rc_correlate: sums and medians are ratios to the reference of the same corner")


if __name__ == "__main__":
    main()
