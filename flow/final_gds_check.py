"""Check a streamed GDS against its DEF and the streaming log."""

import argparse
import re
import sys

import klayout.db as db

# Warnings that every clean run prints. Blockages have no layer in the map and
# belong in no GDS.
BENIGN = [
    re.compile(r"^Warning: DEF UNITS does not match reader DBU"),
    re.compile(r"^Warning: No mapping for layer '\w+', purpose 'BLK' - layer is ignored"),
    re.compile(r"^\[WARNING\] LEF Cell 'fakeram_256x128' ignored\. Matches GDS_ALLOW_EMPTY\."),
]

# Cut layers of the platform's layer map
CUT_LAYERS = {
    "V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
    "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0), "V9": (95, 0),
}

# A via name follows a point in a route. RECT (a patch) and VIRTUAL may stand
# there too.
VIA_AFTER_POINT = re.compile(r"\)\s+(?:MASK\s+\d+\s+)?([A-Za-z_][^\s;()]*)")
NOT_VIAS = {"NEW", "RECT", "VIRTUAL"}


def log_faults(path):
    faults = []
    finished = False
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("[INFO] No orphan cells"):
                finished = True
            if not re.match(r"^(Warning|Error|\[WARNING\]|\[ERROR\])", line, re.IGNORECASE):
                continue
            if not any(pattern.match(line) for pattern in BENIGN):
                faults.append(line)
    if not finished:
        faults.append("the streaming script did not reach its last step")
    return faults


def used_vias(path):
    """Via names that the DEF's routing refers to, with their use counts."""
    counts = {}
    section = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split(None, 1)
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and section and line.split()[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            for name in VIA_AFTER_POINT.findall(line):
                if name not in NOT_VIAS:
                    counts[name] = counts.get(name, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    faults = log_faults(args.log)
    for line in faults[:10]:
        print(f"log: {line}")
    if len(faults) > 10:
        print(f"log: ... {len(faults) - 10} more")

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Shapes on each cut layer
    for name, (layer, datatype) in CUT_LAYERS.items():
        index = layout.find_layer(layer, datatype)
        shapes = 0
        if index is not None:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                shapes += 1
                iterator.next()
        print(f"{name} shapes: {shapes}")

    # Each via of the DEF as a cell with cuts
    cut_indexes = [layout.find_layer(*pair) for pair in CUT_LAYERS.values()]
    cut_indexes = [index for index in cut_indexes if index is not None]
    vias = used_vias(args.def_file)
    if not vias:
        faults.append("the DEF routes no via")
    for name, uses in sorted(vias.items()):
        cell = layout.cell("VIA_" + name)
        if cell is None:
            faults.append(f"via {name} ({uses} uses in the DEF) is missing from the GDS")
            print(f"via {name}: {uses} uses, missing")
        elif not any(not cell.shapes(index).is_empty() for index in cut_indexes):
            faults.append(f"via {name} has no cut in the GDS")
            print(f"via {name}: {uses} uses, no cut")
        else:
            print(f"via {name}: {uses} uses")

    if faults:
        print(f"FAIL: {len(faults)} faults in {args.gds}")
        return 1
    print(f"PASS: {len(vias)} vias of the DEF are in {args.gds}, and the log is clean")
    return 0


if __name__ == "__main__":
    sys.exit(main())
