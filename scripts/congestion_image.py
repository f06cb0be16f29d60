"""Picture of the top's global-route congestion, from the route stage's gcell map."""

import argparse
import re
import subprocess
import sys

import numpy as np


def fail(message):
    sys.exit(f"congestion_image: {message}")


# Gcell map
def read_map(path):
    with open(path) as file:
        header = file.readline().strip().split(",")
    if header[:4] != ["x1", "y1", "x2", "y2"] or len(header) < 6 or len(header) % 2:
        fail(f"{path}: header not understood: {','.join(header)}")
    layers = [name.removesuffix("_capacity") for name in header[4::2]]
    if header[5::2] != [f"{layer}_usage" for layer in layers]:
        fail(f"{path}: capacity and usage columns do not pair up")
    table = np.loadtxt(path, delimiter=",", skiprows=1, ndmin=2)
    if table.shape[1] != len(header) or not len(table):
        fail(f"{path}: {table.shape[1]} columns under a header of {len(header)}")
    return layers, table


# Macro sizes and the layers that each obstructs over its whole outline
def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        in_obstruction = False
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if line.startswith("MACRO "):
                name = words[1]
                macros[name] = {"size": None, "blocked": set()}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                x1, y1, x2, y2 = map(float, words[1:5])
                width, height = macros[name]["size"]
                if x1 <= 0 and y1 <= 0 and x2 >= width and y2 >= height:
                    macros[name]["blocked"].add(layer)
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
            elif name and words == ["END", name]:
                name = None
    missing = [name for name, macro in macros.items() if macro["size"] is None]
    if missing:
        fail(f"no SIZE for {' '.join(missing)}")
    return macros


# Die, notch and placed macros
def read_def(path, macros):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    die = [int(value) / dbu for value in die.groups()]

    notch = None
    blockages = re.search(r"^BLOCKAGES .*?^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for match in re.finditer(r"- PLACEMENT.*?RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", blockages.group(0)):
            box = [int(value) / dbu for value in match.groups()]
            if box[2] == die[2] and box[3] == die[3]:
                notch = box
    if notch is None:
        fail(f"{path}: no placement blockage in the die's north-east corner")

    components = re.search(r"^COMPONENTS .*?^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path}: no COMPONENTS")
    placed = []
    pattern = r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)"
    for match in re.finditer(pattern, components.group(0)):
        name, master, x, y, orientation = match.groups()
        if master not in macros:
            continue
        width, height = macros[master]["size"]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(x) / dbu
        y = int(y) / dbu
        placed.append({"name": name, "master": master, "box": (x, y, x + width, y + height)})
    return die, notch, placed


# Spine bands, as the spine check draws them
def spine_bands(die, notch, placed):
    group_a = [macro["box"] for macro in placed if re.fullmatch(r"u_tile_[0-3]", macro["name"])]
    group_b = [macro["box"] for macro in placed if re.fullmatch(r"u_tile_[4-7]", macro["name"])]
    if len(group_a) != 4 or len(group_b) != 4:
        fail("expected tiles u_tile_0 to u_tile_7")
    group_a_east = max(box[2] for box in group_a)
    group_b_north = max(box[3] for box in group_b)
    return {
        "spine_a": (group_a_east, notch[1], notch[0], die[3]),
        "spine_b": (notch[0], group_b_north, die[2], notch[1]),
    }


def inside(x, y, box):
    return (x >= box[0]) & (x < box[2]) & (y >= box[1]) & (y < box[3])


# Color scale, blue at 0 to red at 100% of capacity
SCALE = np.array([
    [0.00, 20, 30, 120],
    [0.25, 0, 130, 230],
    [0.50, 40, 190, 90],
    [0.75, 250, 210, 30],
    [1.00, 210, 20, 20],
])
OVER = (255, 0, 255)
NOTCH = (70, 70, 70)
BACKGROUND = (0, 0, 0)
OUTLINE = (255, 255, 255)


def colors(values):
    return np.stack([np.interp(values, SCALE[:, 0], SCALE[:, channel]) for channel in (1, 2, 3)], axis=-1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--width", type=int, default=1300)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    layers, table = read_map(args.map)
    macros = read_lefs(args.lef)
    die, notch, placed = read_def(args.def_file, macros)
    bands = spine_bands(die, notch, placed)

    x1, y1, x2, y2 = table[:, :4].T
    capacity = table[:, 4::2]
    usage = table[:, 5::2]
    center_x = (x1 + x2) / 2
    center_y = (y1 + y2) / 2
    tag = f"congestion_image {args.design}"

    # Figures of the whole map, as the route stage prints them
    columns = len(np.unique(x1))
    rows = len(np.unique(y1))
    if columns * rows != len(table):
        fail(f"{args.map}: {len(table)} gcells do not fill a {columns} x {rows} grid")
    covered = [float(value) for value in (x1.min(), y1.min(), x2.max(), y2.max())]
    if not np.allclose(covered, die, atol=0.001):
        fail(f"{args.map}: the gcells cover {covered} and the die is {die}")
    over = (usage > capacity).any(axis=1)
    ratio = np.where(capacity > 0, usage / np.maximum(capacity, 1), 0)
    print(f"{tag}: congestion map of {columns} x {rows} gcells on {layers[0]}-{layers[-1]}, "
          f"usage at most {100 * ratio.max():.1f}% of capacity, {int(over.sum())} gcells over")

    # Layers drawn in each gcell
    # Over a macro, the layers that it obstructs everywhere are left out, since the
    # router counts their tracks as used. The notch is outside the L.
    counted = np.ones_like(capacity, dtype=bool)
    for macro in placed:
        within = inside(center_x, center_y, macro["box"])
        for index, layer in enumerate(layers):
            if layer in macros[macro["master"]]["blocked"]:
                counted[within, index] = False
    in_notch = inside(center_x, center_y, notch)
    counted_capacity = np.where(counted, capacity, 0).sum(axis=1)
    counted_usage = np.where(counted, usage, 0).sum(axis=1)
    fill = np.where(counted_capacity > 0, counted_usage / np.maximum(counted_capacity, 1), 0)
    drawn = ~in_notch & (counted_capacity > 0)
    print(f"{tag}: drawn usage of the free layers at most {100 * fill[drawn].max():.1f}%, "
          f"mean {100 * fill[drawn].mean():.1f}%")
    for name, box in bands.items():
        within = inside(center_x, center_y, box) & drawn
        print(f"{tag}: {name} {' '.join(f'{value:.1f}' for value in box)} "
              f"usage at most {100 * fill[within].max():.1f}%, mean {100 * fill[within].mean():.1f}%, "
              f"{int(over[within].sum())} gcells over")

    # Raster, north up
    scale = args.width / (die[2] - die[0])
    margin = 20
    legend = 70
    size = args.width + 2 * margin
    image = np.zeros((size + legend, size, 3))
    image[:] = BACKGROUND
    grid_x = np.unique(x1)
    grid_y = np.unique(y1)
    pixel_x = die[0] + (np.arange(args.width) + 0.5) / scale
    pixel_y = die[3] - (np.arange(args.width) + 0.5) / scale
    column = np.searchsorted(grid_x, pixel_x, side="right") - 1
    row = np.searchsorted(grid_y, pixel_y, side="right") - 1
    order = np.lexsort((y1, x1))
    index = order[column[None, :] * rows + row[:, None]]
    picture = colors(fill[index])
    picture[over[index]] = OVER
    picture[in_notch[index]] = NOTCH
    image[margin:margin + args.width, margin:margin + args.width] = picture

    def to_pixel(x, y):
        return margin + int(round((x - die[0]) * scale)), margin + int(round((die[3] - y) * scale))

    def rectangle(box, dash=0):
        left, top = to_pixel(box[0], box[3])
        right, bottom = to_pixel(box[2], box[1])
        for step in range(left, right + 1):
            if not dash or (step // dash) % 2 == 0:
                image[top, step] = OUTLINE
                image[bottom, step] = OUTLINE
        for step in range(top, bottom + 1):
            if not dash or (step // dash) % 2 == 0:
                image[step, left] = OUTLINE
                image[step, right] = OUTLINE

    for macro in placed:
        rectangle(macro["box"])
    for box in bands.values():
        rectangle(box, dash=6)

    # Legend: the scale from 0 to 100%, then over capacity and the notch
    bar_left = margin
    bar_width = 400
    bar_top = size + 10
    steps = np.linspace(0, 1, bar_width)
    image[bar_top:bar_top + 16, bar_left:bar_left + bar_width] = colors(steps)[None, :, :]
    image[bar_top:bar_top + 16, bar_left + 440:bar_left + 456] = OVER
    image[bar_top:bar_top + 16, bar_left + 620:bar_left + 636] = NOTCH

    labels = [
        (bar_left, bar_top + 36, "0%"),
        (bar_left + bar_width // 2 - 16, bar_top + 36, "50%"),
        (bar_left + bar_width - 40, bar_top + 36, "100%"),
        (bar_left + 462, bar_top + 14, "over capacity"),
        (bar_left + 642, bar_top + 14, "notch"),
        (bar_left + 740, bar_top + 14, "usage over capacity of the layers free to the top"),
    ]
    for name, box in bands.items():
        x, y = to_pixel(box[0], box[3])
        labels.append((x + 4, y + 18, name))
    command = ["magick", "-size", f"{size}x{size + legend}", "-depth", "8", "rgb:-",
               "-font", "DejaVu-Sans", "-pointsize", "14", "-fill", "white"]
    for x, y, text in labels:
        command += ["-annotate", f"+{x}+{y}", text]
    command.append(args.output)
    subprocess.run(command, input=image.astype(np.uint8).tobytes(), check=True)


if __name__ == "__main__":
    main()
