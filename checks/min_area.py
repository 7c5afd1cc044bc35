# Minimum metal area of a GDS

import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    import pya as db

# The kit's minimum areas (um2), rules M2.d to M5.d of its extra deck
LIMITS = [
    ("Metal2", (10, 0), 0.144),
    ("Metal3", (30, 0), 0.144),
    ("Metal4", (50, 0), 0.144),
    ("Metal5", (67, 0), 0.144),
]
SHOWN = 5


def main():
    gds = os.environ["GDS"]
    report = os.environ["REPORT"]
    top_name = os.environ.get("TOP", "")
    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Read the layout
    if not os.path.isfile(gds):
        say(f"min_area: FAIL {gds} is missing")
        write(report, lines)
        return 1
    start = time.time()
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        say(f"min_area: FAIL no cell {top_name} in {gds}")
        write(report, lines)
        return 1
    say(f"min_area: {gds}, top cell {top.name}, read in {time.time() - start:.0f} s")

    # Merge each metal through the hierarchy and list the polygons under the limit
    store = db.DeepShapeStore()
    store.threads = int(os.environ.get("THREADS", "4"))
    failed = 0
    for name, (layer, datatype), limit in LIMITS:
        index = layout.find_layer(layer, datatype)
        if index is None:
            say(f"min_area: FAIL {name} ({layer}/{datatype}) is not in the layout")
            failed += 1
            continue
        start = time.time()
        region = db.Region(top.begin_shapes_rec(index), store).merged()
        small = region.with_area(0, int(round(limit / layout.dbu / layout.dbu)), False).flatten()
        small_flat = [polygon.to_dtype(layout.dbu) for polygon in small.each()]
        verdict = "FAIL" if small_flat else "PASS"
        say(f"min_area: {verdict} {name}: {len(small_flat)} polygons under {limit} um2 "
            f"({region.count()} merged polygons, {time.time() - start:.0f} s)")
        for polygon in small_flat[:SHOWN]:
            box = polygon.bbox()
            say(f"  {name} {polygon.area():.4f} um2 at ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f})")
        if small_flat:
            failed += 1
    say(f"min_area: {'FAIL' if failed else 'PASS'} {failed} of {len(LIMITS)} layers with polygons under their minimum area")
    write(report, lines)
    return 1 if failed else 0


def write(report, lines):
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
