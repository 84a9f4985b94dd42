"""How much of each variance pair's gap the sign-off command's drc draws covered.

The drc check runs its deck on a sample of the die's windows, and writes each
drawn window as a GDS clip (drc/windowN.gds in the run's folder). This script
takes a window's rectangle as the extent of its M5 shapes in x and of its M4
shapes in y (M5 runs vertically and M4 horizontally, so their clipped shapes
end at the window's edges), finds the gap between the two variance SRAMs of
each bank in the slice's DEF, and prints how many um of each gap's length lie
in a drawn window of any of the given runs, in the slice's own coordinates.
A run of the top (top=DIR, with --top-def) counts the gaps of every
dmap_slice instance in it, mirrored copies mapped back to the slice's
coordinates; a run of the slice is given as slice=DIR.

Run with a Python that has the klayout module:

    python3 runs/drc-gap-coverage.py --slice-def SLICE.def [--top-def TOP.def] slice=DIR top=DIR ...

With --gds, it also counts the routed shapes on M3 to M5 and their vias that
touch each gap in the level's own GDS, where the SRAMs are empty cells, and
reads from the SRAM's LEF how far its M4 supply pins end from its edges, which
gives the tip-to-tip distance of the two SRAMs' supply pins across the gap.

It exits 1 when a folder has no window clip or a clip lacks M4 or M5.
"""

import argparse
import glob
import os
import re
import sys

import klayout.db as db

M4, M5 = (40, 0), (50, 0)
SRAM = "fakeram7_256x32"


def die_and_macros(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    comps = re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
    return units, (x1 - x0) / units, (y1 - y0) / units, comps


def sram_size(lef_dir):
    lef = open(os.path.join(lef_dir, SRAM + ".lef")).read()
    w, h = re.search(r"MACRO %s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % SRAM, lef, re.S).groups()
    return float(w), float(h)


def slice_gaps(slice_def, lef_dir):
    """Gaps between neighbouring variance SRAMs that stand within 0.5 um."""
    units, _, _, comps = die_and_macros(slice_def)
    w, h = sram_size(lef_dir)
    boxes = sorted((int(x) / units, int(y) / units) for name, master, x, y, _ in comps
                   if master == SRAM and "u_variance_map" in name)
    gaps = []
    for (xa, ya), (xb, yb) in zip(boxes, boxes[1:]):
        if ya == yb and 0 <= xb - (xa + w) <= 0.5:
            gaps.append((xa + w, xb, ya, ya + h))
    if len(gaps) != 2:
        sys.exit("expected 2 variance pair gaps in %s, found %d" % (slice_def, len(gaps)))
    return gaps


def supply_pin_ends(lef_dir):
    """Smallest distance of an M4 VDD or VSS pin shape from the SRAM's west and east edges."""
    w, _ = sram_size(lef_dir)
    lef = open(os.path.join(lef_dir, SRAM + ".lef")).read()
    west = east = None
    for pin in re.findall(r"PIN (?:VDD|VSS)\b(.*?)END (?:VDD|VSS)", lef, re.S):
        layer = None
        for line in pin.splitlines():
            m = re.match(r"\s*LAYER\s+(\S+)", line)
            if m:
                layer = m.group(1)
            m = re.match(r"\s*RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", line)
            if m and layer == "M4":
                x0, x1 = float(m.group(1)), float(m.group(2))
                west = x0 if west is None else min(west, x0)
                east = w - x1 if east is None else min(east, w - x1)
    if west is None:
        sys.exit("no M4 supply pin in the LEF of %s" % SRAM)
    return west, east


def shapes_in_gaps(gds, gaps):
    layout = db.Layout()
    layout.read(gds)
    top = layout.top_cell()
    for gx0, gx1, gy0, gy1 in gaps:
        # inside the gap, clear of the SRAMs' edges by one database unit
        box = db.DBox(gx0 + layout.dbu, gy0, gx1 - layout.dbu, gy1)
        counts = []
        for name, key in (("M3", (30, 0)), ("V3", (35, 0)), ("M4", M4), ("V4", (45, 0)), ("M5", M5)):
            index = layout.find_layer(*key)
            n = 0
            if index is not None:
                it = top.begin_shapes_rec_touching(index, box)
                while not it.at_end():
                    n += 1
                    it.next()
            counts.append("%s %d" % (name, n))
        print("x %.2f-%.2f in %s: %s" % (gx0, gx1, os.path.basename(gds), ", ".join(counts)))


def windows(run_dir):
    clips = sorted(glob.glob(os.path.join(run_dir, "drc", "window*.gds")))
    if not clips:
        sys.exit("no window clip in %s/drc" % run_dir)
    rects = []
    for clip in clips:
        layout = db.Layout()
        layout.read(clip)
        top = layout.top_cell()
        ext = {}
        for key in (M4, M5):
            index = layout.find_layer(*key)
            if index is None or top.shapes(index).is_empty():
                sys.exit("%s has no shape on layer %d/%d" % (clip, *key))
            ext[key] = top.dbbox_per_layer(index)
        rects.append((ext[M5].left, ext[M4].bottom, ext[M5].right, ext[M4].top))
    return rects


def placements(top_def, slice_height):
    """(name, x0, y0, flipped in y) of each dmap_slice instance."""
    units, _, _, comps = die_and_macros(top_def)
    out = []
    for name, master, x, y, orient in comps:
        if master != "dmap_slice":
            continue
        if orient not in ("N", "FS"):
            sys.exit("%s: orientation %s is not handled" % (name, orient))
        out.append((name, int(x) / units, int(y) / units, orient == "FS"))
    return out


def covered(segments):
    total, cur = 0.0, None
    for a, b in sorted(segments):
        if cur is None or a > cur[1]:
            if cur:
                total += cur[1] - cur[0]
            cur = [a, b]
        else:
            cur[1] = max(cur[1], b)
    if cur:
        total += cur[1] - cur[0]
    return total


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--slice-def", required=True)
    ap.add_argument("--top-def")
    ap.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    ap.add_argument("--gds", help="the slice's own GDS, for the shapes inside each gap")
    ap.add_argument("runs", nargs="*", help="slice=DIR or top=DIR")
    args = ap.parse_args()
    gaps = slice_gaps(args.slice_def, args.lef_dir)
    west, east = supply_pin_ends(args.lef_dir)
    for gx0, gx1, _, _ in gaps:
        print("x %.2f-%.2f: gap %.3f um, M4 supply pins end %.3f and %.3f um from the SRAMs' edges, "
              "%.3f um tip to tip across it" % (gx0, gx1, gx1 - gx0, west, east, gx1 - gx0 + west + east))
    if args.gds:
        shapes_in_gaps(args.gds, gaps)
    if not args.runs:
        return
    _, _, slice_h, _ = die_and_macros(args.slice_def)
    levels = {"slice": [("dmap_slice", 0.0, 0.0, False)]}
    if args.top_def:
        levels["top"] = placements(args.top_def, slice_h)
    runs = []
    for spec in args.runs:
        level, _, run = spec.partition("=")
        if level not in levels or not run:
            sys.exit("%s: give slice=DIR, or top=DIR with --top-def" % spec)
        runs.append((levels[level], run))
    print("%-12s %-28s %-22s %s" % ("gap", "run", "copy", "slice y covered (um)"))
    for gx0, gx1, gy0, gy1 in gaps:
        segments = []
        for copies, run in runs:
            for wx0, wy0, wx1, wy1 in windows(run):
                for name, x0, y0, flipped in copies:
                    if wx0 > x0 + gx1 or wx1 < x0 + gx0:
                        continue
                    # the window's y range in the slice's own coordinates
                    if flipped:
                        ly0, ly1 = y0 + slice_h - wy1, y0 + slice_h - wy0
                    else:
                        ly0, ly1 = wy0 - y0, wy1 - y0
                    a, b = max(ly0, gy0), min(ly1, gy1)
                    if a < b:
                        segments.append((a, b))
                        print("x %.2f-%.2f %-28s %-22s %.1f-%.1f" % (
                            gx0, gx1, os.path.basename(os.path.normpath(run)), name, a, b))
        print("x %.2f-%.2f: %.1f of %.1f um of the gap in a drawn window" % (
            gx0, gx1, covered(segments), gy1 - gy0))


if __name__ == "__main__":
    main()
