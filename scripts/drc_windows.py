"""Which of the die's 10 um windows sign-off's DRC runs have checked, for the run record.

Usage: $PYTHON_EXE scripts/drc_windows.py DIE_W DIE_H NX NY LABEL=DRC_DIR [LABEL=DRC_DIR ...]

Each DRC_DIR is the drc folder of one `signoff run --only drc [--seed N]`, which holds one
windowK.gds for each window that the deck ran on. A window's place is the window whose box, widened
by 1.2 um, holds the most of its layers' extents. The output lists each run's windows and a map of the die (north
up), and ends with the count of windows checked at least once. Any folder without windows, or a
window that cannot be placed, stops the script with an error.
"""
import glob
import os
import sys

import klayout.db as db

BOUNDARY_LAYER = 235
HALO = 1.2


def window_of(path, pitch_x, pitch_y, nx, ny):
    """The window whose box, widened by HALO on each side, holds the most layers' extents.

    The deck's copy of a window keeps the shapes near it, clipped to a margin of about 0.6 um
    around the window on most layers; a few layers keep longer shapes whole. Any tie stops.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    extents = []
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if not box.empty():
            extents.append(box)
    if not extents:
        raise SystemExit(f"drc_windows: no shapes in {path}")
    scores = {}
    for column in range(nx):
        for row in range(ny):
            left, bottom = column * pitch_x - HALO, row * pitch_y - HALO
            right, top_edge = (column + 1) * pitch_x + HALO, (row + 1) * pitch_y + HALO
            inside = sum(1 for box in extents
                         if box.left >= left and box.right <= right
                         and box.bottom >= bottom and box.top <= top_edge)
            if inside:
                scores[(column, row)] = inside
    if not scores:
        raise SystemExit(f"drc_windows: {path} fits no window")
    best = max(scores.values())
    places = [place for place, score in scores.items() if score == best]
    if len(places) != 1:
        raise SystemExit(f"drc_windows: {path} fits {len(places)} windows equally: {places}")
    return places[0]


def main(argv):
    if len(argv) < 6:
        raise SystemExit(__doc__)
    width, height = float(argv[1]), float(argv[2])
    nx, ny = int(argv[3]), int(argv[4])
    pitch_x, pitch_y = width / nx, height / ny
    seen = {}
    for entry in argv[5:]:
        label, _, folder = entry.partition("=")
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window*.gds in {folder}")
        windows = sorted({window_of(path, pitch_x, pitch_y, nx, ny) for path in files})
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows: {folder}: {len(files)} files but {len(windows)} places")
        print(f"{label}: {len(windows)} windows: " + " ".join(f"{c},{r}" for c, r in windows))
        for place in windows:
            seen.setdefault(place, []).append(label)
    print(f"map, {nx} columns of {pitch_x:.2f} um by {ny} rows of {pitch_y:.2f} um, north up: "
          "x checked, . never")
    for row in reversed(range(ny)):
        print("  " + "".join("x" if (column, row) in seen else "." for column in range(nx)))
    never = [(c, r) for r in range(ny) for c in range(nx) if (c, r) not in seen]
    print(f"checked at least once: {len(seen)} of {nx * ny}; never: "
          + (" ".join(f"{c},{r}" for c, r in never) if never else "none"))


if __name__ == "__main__":
    main(sys.argv)
