"""Which of the die's 10 um windows sign-off's DRC runs have checked, for the run record.

Usage: $PYTHON_EXE scripts/drc_windows.py DIE_W DIE_H NX NY [--macros FILE] LABEL=DRC_DIR [...]

Each DRC_DIR is the drc folder of one `signoff run --only drc [--seed N]`, which holds one
windowK.gds for each window that the deck ran on. A window's place is the window whose box, widened
by 1.2 um, every layer's extent comes within 4 um of (a cell that touches a window is kept
whole), and which holds the most extents whole. The output lists each run's windows and a map of the die (north
up), and ends with the count of windows checked at least once. Any folder without windows, or a
window that cannot be placed, stops the script with an error. With --macros (the outlines that
scripts/macro_outlines.tcl writes), the windows never checked are split into those wholly inside
one macro's outline and the rest, and the map shows the former as 'm'.
"""
import glob
import os
import sys

import klayout.db as db

BOUNDARY_LAYER = 235
HALO = 1.2
# a cell that touches the window is kept whole, so its shapes may end a cell's width away
REACH = 4.0


def window_of(path, pitch_x, pitch_y, nx, ny):
    """The window whose box, widened by HALO on each side, every layer's extent comes within REACH
    of, and which holds the most of those extents whole.

    The deck's copy of a window keeps the shapes that reach it, clipped to a margin of about
    0.6 um around the window on most layers; a few layers keep longer shapes whole. Any tie stops.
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
            touching = sum(1 for box in extents
                           if box.left < right + REACH and box.right > left - REACH
                           and box.bottom < top_edge + REACH and box.top > bottom - REACH)
            if touching < len(extents):
                continue
            scores[(column, row)] = sum(1 for box in extents
                                        if box.left >= left and box.right <= right
                                        and box.bottom >= bottom and box.top <= top_edge)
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
    entries = argv[5:]
    macros = []
    if entries and entries[0] == "--macros":
        with open(entries[1]) as file:
            for line in file:
                fields = line.split()
                if len(fields) != 5:
                    raise SystemExit(f"drc_windows: unparsed macro line: {line!r}")
                macros.append(tuple(float(value) for value in fields[1:]))
        if not macros:
            raise SystemExit(f"drc_windows: no macro in {entries[1]}")
        entries = entries[2:]

    def in_macro(column, row):
        x1, y1 = column * pitch_x, row * pitch_y
        x2, y2 = x1 + pitch_x, y1 + pitch_y
        return any(mx1 <= x1 and x2 <= mx2 and my1 <= y1 and y2 <= my2
                   for mx1, my1, mx2, my2 in macros)

    seen = {}
    for entry in entries:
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
          "x checked, . never" + (", m never and wholly inside a macro" if macros else ""))
    for row in reversed(range(ny)):
        print("  " + "".join("x" if (column, row) in seen else "m" if in_macro(column, row) else "."
                             for column in range(nx)))
    never = [(c, r) for r in range(ny) for c in range(nx) if (c, r) not in seen]
    inside = [place for place in never if in_macro(*place)]
    outside = [place for place in never if not in_macro(*place)]
    print(f"checked at least once: {len(seen)} of {nx * ny}")
    if macros:
        print(f"never, wholly inside a macro: {len(inside)}")
    print(f"never, with standard cells or wiring: {len(outside if macros else never)}: "
          + (" ".join(f"{c},{r}" for c, r in (outside if macros else never)) or "none"))


if __name__ == "__main__":
    main(sys.argv)
