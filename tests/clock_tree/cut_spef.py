#!/usr/bin/env python3
# Cut nets out of a SPEF

import argparse
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--nets", required=True, help="file of net names to cut, one a line")
    args = parser.parse_args()

    with open(args.nets) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    if not wanted:
        sys.exit(f"cut_spef: no net names in {args.nets}")

    # Map the name indices, if the file has a name map
    names = {}
    cut = set()
    kept = 0
    section = []
    section_name = None
    in_map = False
    with open(args.source) as spef, open(args.target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()

            # Hold each D_NET up to its *END, then keep or drop it
            if line.startswith("*D_NET "):
                section_name = plain(names.get(line.split()[1], line.split()[1]))
            if section_name is None:
                out.write(line)
                continue
            section.append(line)
            if not line.startswith("*END"):
                continue
            if section_name in wanted:
                cut.add(section_name)
            else:
                out.writelines(section)
                kept += 1
            section = []
            section_name = None

    print(f"cut_spef: {args.source}: {len(cut)} of {len(wanted)} listed nets cut, {kept} nets kept")
    missing = sorted(wanted - cut)
    if missing:
        print(f"cut_spef: {len(missing)} listed nets have no D_NET, such as {' '.join(missing[:5])}")
        sys.exit(1)


if __name__ == "__main__":
    main()
