"""Picture of the change in global-route usage per gcell between two maps of one partition, with
the replay macros outlined, the revision B region drawn in grey and the ECO's cells as black
dots.

Usage: usage_delta_image.py BEFORE_CSV AFTER_CSV REGIONS_TXT WIRES_JSON PNG

BEFORE_CSV and AFTER_CSV are usage_All.csv maps of doc/gen/channel_usage.tcl (the same gcells),
REGIONS_TXT its regions.txt, WIRES_JSON the output of doc/gen/channel_wires.py run with the start
DEF (its "eco" places). A rise is drawn red and a fall blue, full colour at SCALE_POINTS or more;
no change is white. The PNG is written by flow/d2d_chan/congestion_image.py's writer, one pixel
for its PIXEL_UM. The script stops (exit 1) when the two maps hold different gcells.
"""

import csv
import json
import os
import sys

sys.dont_write_bytecode = True  # nothing written into the flow's folder
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "flow", "d2d_chan"))
import congestion_image  # noqa: E402  the flow's picture writer

SCALE_POINTS = 20.0  # the largest changes of the new global route are about 30 points
DOT_PX = 1           # half-width of an ECO cell's dot


def fail(message):
    print(f"USAGE DELTA FAIL: {message}")
    sys.exit(1)


def read_map(path):
    with open(path) as handle:
        reader = csv.reader(handle)
        next(reader)
        return {tuple(float(v) for v in row[:4]): float(row[4]) for row in reader}


def colour(delta):
    part = max(-1.0, min(delta / SCALE_POINTS, 1.0))
    fade = int(255 * (1.0 - abs(part)))
    if part >= 0.0:
        return (255, fade, fade)
    return (fade, fade, 255)


def main():
    if len(sys.argv) != 6:
        fail("usage: usage_delta_image.py BEFORE_CSV AFTER_CSV REGIONS_TXT WIRES_JSON PNG")
    before_path, after_path, regions_path, wires_path, png_path = sys.argv[1:6]
    before = read_map(before_path)
    after = read_map(after_path)
    if set(before) != set(after):
        fail(f"{before_path} and {after_path} hold different gcells")
    macros = []
    eco_region = None
    die = None
    with open(regions_path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append([float(v) for v in fields[2:6]])
            elif fields[0] == "eco_region":
                eco_region = [float(v) for v in fields[1:5]]
            elif fields[0] == "die":
                die = [float(v) for v in fields[1:5]]
    with open(wires_path) as handle:
        places = json.load(handle).get("eco", {}).get("places_um", [])

    pixel = congestion_image.PIXEL_UM
    width = int(round((die[2] - die[0]) / pixel))
    height = int(round((die[3] - die[1]) / pixel))
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for key, value in after.items():
        x0, y0, x1, y1 = key
        fill = colour(value - before[key])
        for py in range(int(y0 / pixel), min(int(round(y1 / pixel)), height)):
            row = pixels[height - 1 - py]
            for px in range(int(x0 / pixel), min(int(round(x1 / pixel)), width)):
                row[px] = fill

    def outline(box, shade):
        px0, px1 = int(box[0] / pixel), min(int(box[2] / pixel), width - 1)
        py0, py1 = int(box[1] / pixel), min(int(box[3] / pixel), height - 1)
        for px in range(px0, px1 + 1):
            for py in (py0, py1):
                pixels[height - 1 - py][px] = shade
        for py in range(py0, py1 + 1):
            for px in (px0, px1):
                pixels[height - 1 - py][px] = shade

    for box in macros:
        outline(box, (0, 0, 0))
    if eco_region:
        outline(eco_region, (128, 128, 128))
    for x, y in places:
        cx, cy = int(x / pixel), int(y / pixel)
        for py in range(max(cy - DOT_PX, 0), min(cy + DOT_PX + 1, height)):
            for px in range(max(cx - DOT_PX, 0), min(cx + DOT_PX + 1, width)):
                pixels[height - 1 - py][px] = (0, 0, 0)
    congestion_image.write_png(png_path, width, height, pixels)
    moved = sum(1 for key in after if after[key] != before[key])
    print(f"USAGE DELTA PASS: {moved} of {len(after)} gcells changed, {len(places)} ECO cells, {width} x {height} px -> {png_path}")


if __name__ == "__main__":
    main()
