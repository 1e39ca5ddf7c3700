#!/usr/bin/env python3
# Supply drop map

import argparse
import os
import re

import matplotlib

matplotlib.use("Agg")
import matplotlib.patches as patches
import matplotlib.pyplot as plt
import numpy as np
import pandas as pd


def read_def(path):
    """Return the die size, the placed instances as {name: (master, x, y)} and the M9 straps by net."""
    die = None
    instances = {}
    straps = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "special"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name, master, x, y = match.groups()
                    instances[name] = (master, int(x) / 1000.0, int(y) / 1000.0)
            elif section == "special":
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1)
                match = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (?:\*|\d+) (\d+) \)", line)
                if match:
                    width, x, y0, y1 = (int(value) / 1000.0 for value in match.groups())
                    straps.setdefault(net, []).append((x, width, y0, y1))
    return die, instances, straps


def macro_sizes(lef_dir, masters):
    """Read the size of each macro master from its LEF."""
    sizes = {}
    for master in masters:
        path = os.path.join(lef_dir, master + ".lef")
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
        if match:
            sizes[master] = (float(match.group(1)), float(match.group(2)))
    return sizes


def drop_table(path, supply):
    """Read a voltage file and give each node's drop in mV."""
    table = pd.read_csv(path)
    table.columns = ["instance", "terminal", "layer", "x", "y", "voltage"]
    net = table["terminal"].iloc[0]
    table["drop_mv"] = 1000.0 * (supply - table["voltage"] if net.startswith("VDD") else table["voltage"])
    return net, table


def draw(axis, net, table, die, instances, sizes, straps, bin_um, vmax, figure):
    """Draw one net's drop binned over the die, each macro in the colour of its own node, and the net's M9 straps."""
    columns = int(np.ceil(die[0] / bin_um))
    rows = int(np.ceil(die[1] / bin_um))
    grid = np.full((rows, columns), np.nan)
    column = np.clip((table["x"] / bin_um).astype(int), 0, columns - 1)
    row = np.clip((table["y"] / bin_um).astype(int), 0, rows - 1)
    for r, c, value in zip(row, column, table["drop_mv"]):
        if np.isnan(grid[r, c]) or value > grid[r, c]:
            grid[r, c] = value
    colours = matplotlib.colormaps["inferno"].copy()
    colours.set_bad("0.75")
    image = axis.imshow(grid, origin="lower", extent=(0, die[0], 0, die[1]), cmap=colours, vmin=0, vmax=vmax,
                        interpolation="nearest")

    # Fill each macro with the drop at its own node
    macro_drop = table.set_index("instance")["drop_mv"]
    for name, (master, x, y) in instances.items():
        if master not in sizes:
            continue
        width, height = sizes[master]
        key = name.replace("\\", "")
        value = macro_drop.get(key, np.nan)
        face = colours(value / vmax) if not np.isnan(value) else "0.75"
        axis.add_patch(patches.Rectangle((x, y), width, height, facecolor=face, edgecolor="deepskyblue", linewidth=0.8))
        if not np.isnan(value):
            axis.text(x + width / 2, y + height / 2, f"{value:.1f}", color="black" if value > 0.6 * vmax else "white",
                      ha="center", va="center",
                      fontsize=7, rotation=90)

    # Outline the net's M9 straps, which feed it
    for x, width, y0, y1 in straps.get(net, []):
        axis.add_patch(patches.Rectangle((x - width / 2, y0), width, y1 - y0, fill=False, edgecolor="limegreen",
                                         linewidth=0.5, alpha=0.7))
    worst = table.loc[table["drop_mv"].idxmax()]
    axis.plot(worst["x"], worst["y"], marker="x", color="lime", markersize=9, markeredgewidth=2)
    axis.set_title(f"{net}: worst {worst['drop_mv']:.1f} mV at ({worst['x']:.1f}, {worst['y']:.1f}) um")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")
    figure.colorbar(image, ax=axis, label="drop (mV)", shrink=0.8)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Draw the static supply drop of each net over the die.")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--voltage", nargs="+", required=True, help="node voltage files, one a net")
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in V")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit in percent of the supply, the top of the scale")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--title", default="Static supply drop")
    parser.add_argument("--out", required=True, help="PNG to write")
    arguments = parser.parse_args()

    print(f"ir_map: reading {arguments.def_path}")
    die, instances, straps = read_def(arguments.def_path)
    sizes = macro_sizes(arguments.lef_dir, {master for master, _, _ in instances.values()
                                            if master.startswith(("fakeram", "fakeregfile"))})
    tables = []
    for path in arguments.voltage:
        print(f"ir_map: reading {path}")
        tables.append(drop_table(path, arguments.supply))
    vmax = 10.0 * arguments.limit * arguments.supply

    # Draw the nets side by side, on a scale that ends at the limit
    figure, axes = plt.subplots(1, len(tables), figsize=(8 * len(tables), 6), squeeze=False)
    for axis, (net, table) in zip(axes[0], tables):
        worst = draw(axis, net, table, die, instances, sizes, straps, arguments.bin, vmax, figure)
        print(f"ir_map: {net} worst {worst['drop_mv']:.2f} mV ({100 * worst['drop_mv'] / 1000 / arguments.supply:.2f}%)"
              f" at {worst['instance']} ({worst['x']:.3f}, {worst['y']:.3f})")
    figure.suptitle(arguments.title)
    figure.tight_layout()
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    figure.savefig(arguments.out, dpi=110)
    print(f"ir_map: wrote {arguments.out}")


if __name__ == "__main__":
    main()
