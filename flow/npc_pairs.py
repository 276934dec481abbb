"""Table of standard-cell pairs whose nitride poly cuts break npc.1 or npc.2 when they abut

Run with the KLayout Python module:

    python3 flow/npc_pairs.py CELL_GDS CELL_LEF OUT

Most cells carry their npc shapes out to the cell edge so that abutting
shapes merge. Where the two shapes at a shared edge end at different
heights, the merged shape can hold a notch or a gap under the kit's 0.27 um
npc spacing and width (run R12 sign-off: o21ai_0 abutting and2_0). For each
cell and orientation the script takes the npc shapes within 0.6 um of each
side, and it checks every left side against every right side, abutted, for
width and spacing under 0.27 um at the shared edge. Cells placed in one row
share its orientation family: R0 and MY in an R0 row, MX and R180 in an MX
row.

OUT gets one line per cell side, "side master orientation profile", and one
line per failing pair of profiles, "pair right_profile left_profile", where
right_profile is the right side of the left cell. flow/npc.tcl reads it.
"""

import re
import sys

import klayout.db as db

SPACE_UM = 0.27
REACH_UM = 0.6
FAMILIES = (("R0", "MY"), ("MX", "R180"))


def cell_sizes(lef_path):
    """Width and height in um of each CORE macro of a LEF."""
    text = open(lef_path).read()
    sizes = {}
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        body = match.group(2)
        if not re.search(r"^\s*CLASS CORE\b", body, re.M):
            continue
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
        if size:
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def oriented(region, orientation, width, height, dbu):
    """The cell's shapes in a placed orientation, with its box at the origin."""
    w = round(width / dbu)
    h = round(height / dbu)
    transforms = {
        "R0": db.Trans(0, False, 0, 0),
        "MY": db.Trans(2, True, w, 0),
        "MX": db.Trans(0, True, 0, h),
        "R180": db.Trans(2, False, w, h),
    }
    return region.transformed(transforms[orientation])


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: npc_pairs.py CELL_GDS CELL_LEF OUT")
    gds_path, lef_path, out_path = sys.argv[1:]
    sizes = cell_sizes(lef_path)
    if not sizes:
        sys.exit(f"npc_pairs: no CORE macro in {lef_path}")

    layout = db.Layout()
    layout.read(gds_path)
    dbu = layout.dbu
    npc = layout.find_layer(95, 20)
    if npc is None:
        sys.exit(f"npc_pairs: no npc layer (95/20) in {gds_path}")
    reach = round(REACH_UM / dbu)
    space = round(SPACE_UM / dbu)

    # Profiles of each side, shifted so that the shared edge lies at x = 0
    profiles = {}
    sides = []
    cells = 0
    for cell in layout.each_cell():
        if cell.name not in sizes:
            continue
        cells += 1
        width, height = sizes[cell.name]
        region = db.Region(cell.begin_shapes_rec(npc)).merged()
        w = round(width / dbu)
        h = round(height / dbu)
        for family in FAMILIES:
            for orientation in family:
                placed = oriented(region, orientation, width, height, dbu)
                left = (placed & db.Region(db.Box(0, -h, reach, 2 * h))).merged()
                right = (placed & db.Region(db.Box(w - reach, -h, w, 2 * h))).merged()
                right.move(-w, 0)
                for side, shapes in (("L", left), ("R", right)):
                    key = (side, family[0], tuple(sorted(str(p) for p in shapes.each())))
                    if key not in profiles:
                        profiles[key] = (len(profiles), shapes)
                    sides.append((side, cell.name, orientation, profiles[key][0]))
    if cells == 0:
        sys.exit(f"npc_pairs: no cell of {lef_path} in {gds_path}")

    # Abut each right side (of the left cell) with each left side of its row family
    pairs = []
    for (side_r, family_r, _), (id_r, right) in profiles.items():
        if side_r != "R" or right.is_empty():
            continue
        for (side_l, family_l, _), (id_l, left) in profiles.items():
            if side_l != "L" or family_l != family_r or left.is_empty():
                continue
            merged = (right + left).merged()
            markers = db.EdgePairs()
            markers += merged.space_check(space)
            markers += merged.width_check(space)
            near = [m for m in markers.each()
                    if abs(m.first.p1.x) < space and abs(m.first.p2.x) < space
                    or abs(m.second.p1.x) < space and abs(m.second.p2.x) < space]
            if near:
                pairs.append((id_r, id_l))

    with open(out_path, "w") as out:
        out.write("# npc profiles and failing abutted pairs, written by flow/npc_pairs.py from the kit's cell GDS\n")
        for side, name, orientation, profile in sides:
            out.write(f"{side} {name} {orientation} {profile}\n")
        for id_r, id_l in pairs:
            out.write(f"pair {id_r} {id_l}\n")
    print(f"npc_pairs: {cells} cells, {len(profiles)} side profiles, {len(pairs)} failing pairs")


if __name__ == "__main__":
    main()
