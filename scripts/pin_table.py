#!/usr/bin/env python3
"""Pin map of the top's abstract as an RST list-table, one row for each port or bus."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_check import read_lef  # noqa: E402


def edge_of(box, width, height):
    if abs(box[0]) < 1e-3:
        return "west", (box[1] + box[3]) / 2
    if abs(box[1]) < 1e-3:
        return "south", (box[0] + box[2]) / 2
    if abs(box[3] - height) < 1e-3:
        return "north", (box[0] + box[2]) / 2
    if abs(box[2] - width) < 1e-3:
        return "east", (box[1] + box[3]) / 2
    return f"notch, y = {box[3]:.2f}", (box[0] + box[2]) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef", type=Path, nargs="?", default=Path("build/handoff/qsic/qsic.lef"))
    args = parser.parse_args()
    lef = read_lef(args.lef)
    width, height = lef["size"]

    # signal pins gathered by bus, in order along their edge
    rows = {}
    for name, pin in lef["pins"].items():
        if pin["use"] != "SIGNAL":
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"pin_table: {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge, position = edge_of(box, width, height)
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        row = rows.setdefault((base, edge), {"direction": pin["direction"].lower(), "bits": [], "layers": set(),
                                             "positions": []})
        row["bits"].append(bit)
        row["layers"].add(layer)
        row["positions"].append(position)
        row.setdefault("at", {})[bit] = position

    axis = {"west": "y", "east": "y"}
    print(".. list-table::")
    print("   :header-rows: 1")
    print("   :widths: 26 8 20 18 28")
    print()
    for header in ("Port", "Dir", "Edge", "Layers", "Centre (um), bit 0 first"):
        print(f"   {'*' if header == 'Port' else ' '} - {header}")
    order = {"west": 0, "south": 1}
    for (base, edge), row in sorted(rows.items(), key=lambda item: (order.get(item[0][1], 2), item[0][1],
                                                                   min(item[1]["positions"]))):
        bits = [b for b in row["bits"] if b is not None]
        name = f"{base}[{max(bits)}:{min(bits)}]" if bits else base
        low, high = (row["at"][min(bits)], row["at"][max(bits)]) if bits else (row["positions"][0],) * 2
        span = f"{low:.2f}" if low == high else f"{low:.2f} to {high:.2f}"
        print(f"   * - ``{name}``")
        print(f"     - {row['direction']}")
        print(f"     - {edge}")
        print(f"     - {', '.join(sorted(row['layers']))}")
        print(f"     - {axis.get(edge.split(',')[0], 'x')} {span}")


if __name__ == "__main__":
    main()
