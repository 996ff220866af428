"""Which of the die's 10 um windows sign-off's DRC runs have checked, for the run record.

Usage: $PYTHON_EXE scripts/drc_windows.py DIE_W DIE_H NX NY [--macros FILE] LABEL=DRC_DIR|LIST [...]
       $PYTHON_EXE scripts/drc_windows.py DIE_W DIE_H NX NY --list DRC_DIR LIST

Each DRC_DIR is the drc folder of one `signoff run --only drc [--seed N]`, which holds one
windowK.gds for each window that the deck ran on. --list writes a run's windows to LIST (one line of
COLUMN,ROW pairs), so that the copies, 0.8 GB a run, can be deleted; a LIST then stands for its folder. A window's column and row come from the supply straps' layers,
which the copy clips across (see window_of). The output lists each run's windows and a map of the die (north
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
# a layer whose extent runs over this share of the die one way is a strap layer
SPAN = 0.9


def window_of(path, pitch_x, pitch_y, nx, ny, width, height):
    """The window of one copy, from the layers whose shapes cross the whole die one way.

    The deck's copy of a window keeps the shapes that reach it, and clips a long shape at the
    window's margin. A layer whose extent runs the die's height (the vertical straps) is clipped
    across, so the middle of its x extent lies in the window's column; one that runs the die's
    width gives the row the same way. Each such layer votes, and any disagreement stops.
    """
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    columns, rows = set(), set()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BOUNDARY_LAYER:
            continue
        box = top.dbbox_per_layer(index)
        if box.empty():
            continue
        if box.height() > SPAN * height and box.width() < 2 * pitch_x:
            columns.add(int(box.center().x // pitch_x))
        if box.width() > SPAN * width and box.height() < 2 * pitch_y:
            rows.add(int(box.center().y // pitch_y))
    if len(columns) != 1 or len(rows) != 1:
        raise SystemExit(f"drc_windows: {path}: the straps give columns {sorted(columns)} "
                         f"and rows {sorted(rows)}")
    column, row = columns.pop(), rows.pop()
    if not (0 <= column < nx and 0 <= row < ny):
        raise SystemExit(f"drc_windows: {path} lies outside the die")
    return column, row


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

    def windows_in(folder):
        files = glob.glob(os.path.join(folder, "window*.gds"))
        if not files:
            raise SystemExit(f"drc_windows: no window*.gds in {folder}")
        windows = sorted({window_of(path, pitch_x, pitch_y, nx, ny, width, height) for path in files})
        if len(windows) != len(files):
            raise SystemExit(f"drc_windows: {folder}: {len(files)} files but {len(windows)} places")
        return windows

    def windows_listed(path):
        with open(path) as file:
            lines = file.read().split("\n")
        if len(lines) != 2 or lines[1] or not lines[0]:
            raise SystemExit(f"drc_windows: {path} is not one line of windows")
        windows = []
        for pair in lines[0].split(" "):
            fields = pair.split(",")
            if len(fields) != 2 or not all(field.isdigit() for field in fields):
                raise SystemExit(f"drc_windows: {path}: unparsed window {pair!r}")
            column, row = int(fields[0]), int(fields[1])
            if not (0 <= column < nx and 0 <= row < ny):
                raise SystemExit(f"drc_windows: {path}: window {pair} lies outside the die")
            windows.append((column, row))
        if len(set(windows)) != len(windows):
            raise SystemExit(f"drc_windows: {path} lists a window twice")
        return sorted(windows)

    if entries and entries[0] == "--list":
        if len(entries) != 3:
            raise SystemExit(__doc__)
        windows = windows_in(entries[1])
        with open(entries[2], "w") as file:
            file.write(" ".join(f"{c},{r}" for c, r in windows) + "\n")
        print(f"drc_windows: {len(windows)} windows of {entries[1]} written to {entries[2]}")
        return

    seen = {}
    for entry in entries:
        label, _, folder = entry.partition("=")
        windows = windows_listed(folder) if os.path.isfile(folder) else windows_in(folder)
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
