#!/usr/bin/env python3
"""Static drop maps of the supply rails, from voltage CSV files, as one PNG."""

import argparse
import csv
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt  # noqa: E402
import numpy as np  # noqa: E402


def column(header, *names):
    lowered = [h.strip().lower() for h in header]
    for name in names:
        for i, h in enumerate(lowered):
            if h == name or h.startswith(name + " "):
                return i
    sys.exit(f"no column named {names[0]} in {header}")


def read_points(path, ground, supply):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows)
        x_col = column(header, "x", "x location", "x_um")
        y_col = column(header, "y", "y location", "y_um")
        v_col = column(header, "voltage", "v", "volts")
        points = []
        for row in rows:
            if len(row) <= max(x_col, y_col, v_col):
                continue
            x, y, volts = float(row[x_col]), float(row[y_col]), float(row[v_col])
            points.append((x, y, volts if ground else supply - volts))
    if not points:
        sys.exit(f"no points in {path}")
    return np.array(points)


# Worst drop in each square of the map, so a hot spot is never averaged away
def binned(points, step):
    x0, y0 = points[:, 0].min(), points[:, 1].min()
    columns = int((points[:, 0].max() - x0) / step) + 1
    rows = int((points[:, 1].max() - y0) / step) + 1
    grid = np.full((rows, columns), np.nan)
    i = ((points[:, 1] - y0) / step).astype(int)
    j = ((points[:, 0] - x0) / step).astype(int)
    for r, c, drop in zip(i, j, points[:, 2]):
        if np.isnan(grid[r, c]) or drop > grid[r, c]:
            grid[r, c] = drop
    return grid, (x0, x0 + columns * step, y0, y0 + rows * step)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, required=True, help="nominal supply in V")
    parser.add_argument("--step", type=float, default=2.0, help="map square in um")
    parser.add_argument("--title", default="")
    parser.add_argument("--panel", nargs=3, action="append", required=True,
                        metavar=("LABEL", "NET", "CSV"))
    args = parser.parse_args()

    figure, axes = plt.subplots(1, len(args.panel), figsize=(4.2 * len(args.panel), 2.9),
                                squeeze=False)
    for axis, (label, net, path) in zip(axes[0], args.panel):
        points = read_points(path, net.upper() in ("VSS", "GND"), args.supply)
        drops_mv = points[:, 2] * 1000.0
        if len(points) < 4:
            axis.text(0.5, 0.5, f"{label}\n{len(points)} point(s), worst {drops_mv.max():.2f} mV",
                      ha="center", va="center", transform=axis.transAxes, fontsize=8)
            axis.set_axis_off()
            continue
        grid, extent = binned(np.column_stack([points[:, :2], drops_mv]), args.step)
        image = axis.imshow(grid, origin="lower", extent=extent, cmap="inferno",
                            vmin=0.0, interpolation="nearest", aspect="equal")
        axis.set_title(f"{label}: worst {drops_mv.max():.2f} mV "
                       f"({100.0 * drops_mv.max() / 1000.0 / args.supply:.2f}%)", fontsize=8)
        axis.set_xlabel("x (um)", fontsize=7)
        axis.set_ylabel("y (um)", fontsize=7)
        axis.tick_params(labelsize=6)
        bar = figure.colorbar(image, ax=axis, shrink=0.8)
        bar.set_label("drop (mV)", fontsize=7)
        bar.ax.tick_params(labelsize=6)
    if args.title:
        figure.suptitle(args.title, fontsize=9)
    figure.tight_layout()
    figure.savefig(args.out, dpi=110)


if __name__ == "__main__":
    main()
