import json
import os
import struct
import sys
import zlib

import numpy

# The drop of each rail with the tiles inside the cluster: each tile's own
# drop (its cells against its M6 pins) added to the cluster's drop at that
# tile's pins, and the band's cells as the cluster analysis gives them.

# The report is written beside the image, with the ending .txt.
usage = "usage: ir_map.py RAILS_FOLDER IMAGE.png [SIGNOFF_FOLDER]"
if len(sys.argv) not in (3, 4) or not sys.argv[2].endswith(".png"):
    sys.exit(usage)
rails, image_file = sys.argv[1:3]
report_file = image_file[:-len(".png")] + ".txt"
signoff = sys.argv[3] if len(sys.argv) == 4 else "build/signoff"

# the specification's Static IR drop target
supply = 0.7
scale = 1.25
limit_mv = 21.0
nets = ("VDD", "VSS")
cases = tuple(os.environ.get("IR_CASES", "simulated annotated").split())


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def read_drops(name, net):
    # instance, x, y and drop in mV of every cell's supply pin
    rows = []
    try:
        lines = open(name).read().splitlines()
    except OSError:
        fail(f"{name} cannot be read")
    if not lines or lines[0] != "Instance,Terminal,Layer,X location,Y location,Voltage":
        fail(f"{name} has no voltage file header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(",")
        try:
            x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
        except (IndexError, ValueError):
            fail(f"{name} line {number} is not read: {line}")
        drop = (supply - volts if net == "VDD" else volts) * 1000
        rows.append((fields[0], x, y, drop))
    if not rows:
        fail(f"{name} has no cells")
    return rows


def read_table(name):
    try:
        lines = open(name).read().splitlines()
    except OSError:
        fail(f"{name} cannot be read")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


tiles = {}
die = None
for fields in (line.split("\t") for line in open(f"{rails}/tiles.tsv").read().splitlines()):
    name, orient, x0, y0, x1, y1, dbu = fields
    box = [int(value) / int(dbu) for value in (x0, y0, x1, y1)]
    if name == "die":
        die = box
    else:
        tiles[name] = (orient, box)
if die is None or len(tiles) != 8:
    fail(f"{rails}/tiles.tsv gives {len(tiles)} tiles and {'a' if die else 'no'} die")


def to_cluster(tile, x, y):
    orient, (x0, y0, x1, y1) = tiles[tile]
    width, height = x1 - x0, y1 - y0
    local = {"R0": (x, y), "MX": (x, height - y), "R180": (width - x, height - y), "MY": (width - x, y)}
    if orient not in local:
        fail(f"{tile} is placed {orient}, which the map does not handle")
    return x0 + local[orient][0], y0 + local[orient][1]


def tile_of(x, y):
    for name, (_, (x0, y0, x1, y1)) in tiles.items():
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "band"


powers = {(row["case"], row["instance"]): float(row["total_mw"])
          for table in ("tile_power.tsv", "cluster_power.tsv") for row in read_table(f"{rails}/{table}")}

results = {}
bounds = {}
lines = []
for case in cases:
    for net in nets:
        cluster = read_drops(f"{rails}/{case}_cluster_{net}.csv", net)
        pins = {name: drop for name, _, _, drop in cluster if name in tiles}
        if len(pins) != 8:
            fail(f"{case}_cluster_{net}.csv gives the pins of {len(pins)} tiles, not 8")
        band = max((row for row in cluster if row[0] not in tiles), key=lambda row: row[3])
        per_tile = {}
        for tile in sorted(tiles):
            own = max(read_drops(f"{rails}/{case}_{tile.replace('u_', '')}_{net}.csv", net), key=lambda row: row[3])
            per_tile[tile] = (pins[tile], own)
        worst_tile = max(per_tile, key=lambda tile: per_tile[tile][0] + per_tile[tile][1][3])
        pin_drop, own = per_tile[worst_tile]
        total = pin_drop + own[3]
        if band[3] >= total:
            total, where = band[3], f"band, {band[0]} at ({band[1]:.2f}, {band[2]:.2f})"
        else:
            x, y = to_cluster(worst_tile, own[1], own[2])
            where = (f"{worst_tile}, {own[0]} at ({x:.2f}, {y:.2f}): {scale * pin_drop:.2f} at the tile's node "
                     f"and {scale * own[3]:.2f} inside")
        results[(case, net)] = (total, where, per_tile, band, cluster)
        # the limit is judged on each level's worst drop added, wherever they lie
        bounds[(case, net)] = max(own[3] for _, own in per_tile.values()) \
            + max(band[3], max(pins.values()))

    # each level's worst drop and its place, then the sum of both levels
    lines.append(f"{case}: drops in mV at {scale:g} times the peak workload's power (at 1.0 in brackets)")
    lines.append(f"{'rail':5} {'level':8} {'drop':>14}   place")
    for net in nets:
        total, where, per_tile, band, cluster = results[(case, net)]
        own_worst = max(per_tile, key=lambda tile: per_tile[tile][1][3])
        own = per_tile[own_worst][1]
        x, y = to_cluster(own_worst, own[1], own[2])
        nodes = {row[0]: row for row in cluster if row[0] in tiles}
        pin_worst = max(nodes, key=lambda tile: nodes[tile][3])
        if band[3] >= nodes[pin_worst][3]:
            cluster_worst, cluster_place = band[3], f"band, {band[0]} at ({band[1]:.2f}, {band[2]:.2f})"
        else:
            node = nodes[pin_worst]
            cluster_worst, cluster_place = node[3], f"{pin_worst} supply node at ({node[1]:.2f}, {node[2]:.2f})"
        for level, value, place in (("tile", own[3], f"{own_worst}, {own[0]} at ({x:.2f}, {y:.2f}) in the cluster"),
                                    ("cluster", cluster_worst, cluster_place), ("sum", total, where),
                                    ("bound", bounds[(case, net)], "each level's worst added, wherever they lie")):
            lines.append(f"{net:5} {level:8} {scale * value:6.2f} ({value:5.2f})   {place}")
    lines.append(f"{'tile':8} {'power mW':>9} " + " ".join(f"{net + ' pins':>9} {net + ' own':>8}" for net in nets))
    for tile in sorted(tiles):
        cells = [f"{powers.get((case, tile), float('nan')):9.3f}"]
        for net in nets:
            pin_drop, own = results[(case, net)][2][tile]
            cells.append(f"{scale * pin_drop:9.2f} {scale * own[3]:8.2f}")
        lines.append(f"{tile:8} " + " ".join(cells))
    total_power = sum(powers.get((case, tile), 0.0) for tile in tiles) + powers.get((case, "cluster"), 0.0)
    lines.append(f"power: {total_power:.2f} mW, of which {powers.get((case, 'cluster'), 0.0):.2f} mW in the cluster's own cells")
    lines.append("")

run_power = sum(powers.get(("run", tile), 0.0) for tile in tiles) + powers.get(("run", "cluster"), 0.0)
lines.append(f"power over the whole run: {run_power:.2f} mW")

# signoff's figures at the workload's power, for comparison
for level in ("dfc_tile", "dfc_cluster"):
    try:
        report = json.load(open(f"{signoff}/{level}/report.json"))
        items = report["checks"]["ir"]["items"]
        power = report["figures"]["power_mw"]
        lines.append(f"signoff {level}: {power:.2f} mW; " + "; ".join(f"{item['name']} {item['text']}" for item in items))
    except (OSError, KeyError, ValueError, TypeError):
        lines.append(f"signoff {level}: no IR result in {signoff}/{level}/report.json")

# drop map of the simulated case, both rails
pitch = 1.0
width = int((die[2] - die[0]) / pitch) + 1
height = int((die[3] - die[1]) / pitch) + 1
panels = []
top = max(scale * results[(case, net)][0] for case in cases for net in nets)
for net in nets:
    grid = numpy.full((height, width), numpy.nan)
    _, _, per_tile, _, cluster = results[("simulated", net)]

    def put(x, y, drop):
        column, row = int((x - die[0]) / pitch), int((y - die[1]) / pitch)
        if 0 <= column < width and 0 <= row < height:
            grid[row, column] = drop if numpy.isnan(grid[row, column]) else max(grid[row, column], drop)

    for name, x, y, drop in cluster:
        if name not in tiles:
            put(x, y, scale * drop)
    for tile in tiles:
        pin_drop = per_tile[tile][0]
        for name, x, y, drop in read_drops(f"{rails}/simulated_{tile.replace('u_', '')}_{net}.csv", net):
            put(*to_cluster(tile, x, y), scale * (pin_drop + drop))
    # close the gaps between cells
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=numpy.nan)
        neighbours = numpy.stack([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                                  for dy in (-1, 0, 1) for dx in (-1, 0, 1)])
        filled = numpy.nanmax(numpy.where(numpy.isnan(neighbours), -1.0, neighbours), axis=0)
        grid = numpy.where(numpy.isnan(grid) & (filled >= 0), filled, grid)
    panels.append(grid)


# Drops are drawn in bands of 0.5 mV on a palette, blue at zero to red at the
# worst drop, with a bar below that has a tick at every millivolt. An 8-bit
# palette holds 256 colours, white and black among them, so a worst drop over
# 127 mV widens the band in steps of 0.5 mV (in release 1.1's run the bad
# input with one bump reached that, and the map stopped before its verdict).
band_mv = 0.5 * max(1, int(numpy.ceil(top / (0.5 * 254))))
bands = max(1, int(numpy.ceil(top / band_mv)))
white, black = bands, bands + 1


def band_colour(band):
    stops = [(0, 0, 160), (0, 190, 230), (40, 180, 60), (240, 220, 0), (220, 30, 20)]
    position = band / max(1, bands - 1) * (len(stops) - 1)
    low = min(int(position), len(stops) - 2)
    fraction = position - low
    return tuple(int(stops[low][i] + fraction * (stops[low + 1][i] - stops[low][i])) for i in range(3))


palette = [band_colour(band) for band in range(bands)] + [(255, 255, 255), (0, 0, 0)]


def band_of(value):
    if numpy.isnan(value):
        return white
    return min(int(max(value, 0.0) / band_mv), bands - 1)


gap = 8
bar = 10
image_width = 2 * width + gap
image_height = height + gap + bar
pixels = [[white] * image_width for _ in range(image_height)]
for index, grid in enumerate(panels):
    offset = index * (width + gap)
    for row in range(height):
        line = pixels[height - 1 - row]
        for column in range(width):
            line[offset + column] = band_of(grid[row, column])
    for _, (x0, y0, x1, y1) in tiles.values():
        left, right = int((x0 - die[0]) / pitch), min(width - 1, int((x1 - die[0]) / pitch))
        bottom, upper = int((y0 - die[1]) / pitch), min(height - 1, int((y1 - die[1]) / pitch))
        for column in range(left, right + 1):
            pixels[height - 1 - bottom][offset + column] = black
            pixels[height - 1 - upper][offset + column] = black
        for row in range(bottom, upper + 1):
            pixels[height - 1 - row][offset + left] = black
            pixels[height - 1 - row][offset + right] = black

for column in range(image_width):
    value = column / (image_width - 1) * bands * band_mv
    for row in range(height + gap, image_height):
        pixels[row][column] = min(int(value / band_mv), bands - 1)
for millivolt in range(1, int(bands * band_mv) + 1):
    column = min(image_width - 1, round(millivolt / (bands * band_mv) * (image_width - 1)))
    for row in range(height + gap, height + gap + 4):
        pixels[row][column] = black

raw = b"".join(b"\x00" + bytes(line) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(image_file, "wb") as file:
    file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image_width, image_height, 8, 3, 0, 0, 0))
               + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
lines.append(f"map: {image_file}, VDD left and VSS right, {pitch:g} um a pixel, bands of {band_mv:g} mV "
             f"from 0 (blue) to {bands * band_mv:g} mV (red), bar below with a tick at every mV")

report = "\n".join(lines)
print(report)
with open(report_file, "w") as file:
    file.write(report + "\n")

over = [f"{net} {scale * bounds[(case, net)]:.2f} mV ({case})" for case in cases for net in nets
        if scale * bounds[(case, net)] > limit_mv]
if over:
    print(f"FAIL ir_map: {', '.join(over)} over the {limit_mv:g} mV limit")
    sys.exit(1)
worst = max(cases, key=lambda case: max(bounds[(case, net)] for net in nets))
print(f"PASS ir_map: " + ", ".join(f"{net} {scale * bounds[(worst, net)]:.2f} mV" for net in nets)
      + f" ({worst}, each level's worst added), within {limit_mv:g} mV")
