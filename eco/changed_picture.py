"""Draws a routed DEF with the cells that an ECO touched as large bright marks over the other
cells, so that a few dozen cells stand out on a die of hundreds of micrometres. Macros are
drawn as grey blocks from their LEF sizes; fill and taps are left out."""
import argparse
import re

from PIL import Image, ImageDraw

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="def")
parser.add_argument("changed", help="names of the touched cells, one a line")
parser.add_argument("output")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files that size the macros")
parser.add_argument("--width", type=int, default=560)
parser.add_argument("--title", default="")
args = parser.parse_args()

# macro sizes
sizes = {}
blocks = set()
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:2] == ["CLASS", "BLOCK"] and macro:
            blocks.add(macro)
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
sizes = {macro: size for macro, size in sizes.items() if macro in blocks}

# placed components
text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
placement = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
changed = {line.strip() for line in open(args.changed) if line.strip()}
cells, marks, macros = [], [], []
for match in placement.finditer(section):
    name, master, x, y, orient = match.groups()
    x, y = int(x) / units, int(y) / units
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((x, y, x + width, y + height))
    elif name in changed:
        marks.append((x, y))
    elif not master.startswith(("FILLER", "TAPCELL", "DECAP")):
        cells.append((x, y))
missing = len(changed) - len(marks)
if missing:
    raise SystemExit(f"{missing} of the {len(changed)} touched cells are not placed in {args.def_file}")

# picture, north up
scale = args.width / (die[2] - die[0])
height = round((die[3] - die[1]) * scale)
picture = Image.new("RGB", (args.width, height), (0, 0, 0))
draw = ImageDraw.Draw(picture)


def point(x, y):
    return (x - die[0]) * scale, height - 1 - (y - die[1]) * scale


for x0, y0, x1, y1 in macros:
    left, bottom = point(x0, y0)
    right, top = point(x1, y1)
    draw.rectangle((left, top, right, bottom), fill=(70, 70, 80), outline=(140, 140, 150))
for x, y in cells:
    draw.point(point(x, y), fill=(45, 90, 45))
radius = max(3, args.width // 160)
for x, y in marks:
    px, py = point(x, y)
    draw.ellipse((px - radius, py - radius, px + radius, py + radius), fill=(255, 40, 40), outline=(255, 255, 255))
draw.rectangle((0, 0, args.width - 1, height - 1), outline=(200, 200, 200))
if args.title:
    draw.text((6, 4), args.title, fill=(255, 255, 255))
picture.quantize(colors=64).save(args.output, optimize=True)
print(f"{len(marks)} touched cells drawn over {len(cells)} cells and {len(macros)} macros, {args.output}")
