import argparse
import re
import subprocess
import sys

# Draws each spare cell of a DEF over a picture of the whole die, which save_image wrote with the
# die as its area, so that a pixel is a fixed fraction of a micron.
# With a list of used spares and the released DEF, the used spares stand out from the others and
# the nets that the released DEF lacks are drawn along their routes.
# With --area, the picture holds only the window that the file gives (x0 y0 x1 y1 in um). The
# layout is then dimmed, the used spares are named, and --changed adds the released nets whose
# pins or routes changed.
parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("output")
parser.add_argument("cell_lef")
parser.add_argument("--used")
parser.add_argument("--released")
parser.add_argument("--area")
parser.add_argument("--changed", action="store_true")
arguments = parser.parse_args()
definition, picture, output = arguments.definition, arguments.picture, arguments.output
if arguments.changed and not arguments.released:
    sys.exit("spare_picture: --changed needs --released")

text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
window = die
if arguments.area:
    window = [round(float(value) * units) for value in open(arguments.area).read().split()]
    if len(window) != 4 or window[2] <= window[0] or window[3] <= window[1]:
        sys.exit(f"spare_picture: no window in {arguments.area}")
zoomed = window != die
sizes = {}
for match in re.finditer(r"MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(arguments.cell_lef).read(), re.S):
    sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

width, height = [int(value) for value in subprocess.check_output(
    ["identify", "-format", "%w %h", picture], text=True).split()]
scale = width / ((window[2] - window[0]) / units)

used = set()
if arguments.used:
    for line in open(arguments.used):
        if line.strip() and not line.startswith("#"):
            used.add(line.split()[0])


def pixel(x, y):
    return (x - window[0]) / units * scale, height - (y - window[1]) / units * scale


components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = []
used_boxes = []
labels = []
for match in re.finditer(r"- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    cell_width, cell_height = sizes[master]
    left, bottom = pixel(x, y)
    # Used spares are drawn larger, so that they show at the scale of the die.
    grow = 3 if name in used and not zoomed else 0
    right = left + max(cell_width * scale, 2) + grow
    top = bottom - max(cell_height * scale, 2) - grow
    box = f"rectangle {left - grow:.1f},{top:.1f} {right:.1f},{bottom + grow:.1f}"
    (used_boxes if name in used else boxes).append(box)
    if name in used:
        labels.append((left, top, right, bottom, name))
if not boxes and not used_boxes:
    sys.exit(f"spare_picture: no spare cell in {definition}")
missing = used - {match.group(1) for match in re.finditer(r"- (spare_\S+) ", components)}
if missing:
    sys.exit(f"spare_picture: used spares not in {definition}: {sorted(missing)}")


def net_routes(definition_text):
    nets = definition_text[definition_text.index("\nNETS"):definition_text.index("END NETS")]
    routes = {}
    for block in nets.split(" ;")[:-1]:
        match = re.search(r"- (\S+)", block)
        if match:
            routes[match.group(1)] = block
    return routes


def route_lines(block):
    lines = []
    for segment in re.split(r"\+ ROUTED|NEW", block)[1:]:
        points = []
        x = y = None
        for point in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", segment):
            x = x if point.group(1) == "*" else int(point.group(1))
            y = y if point.group(2) == "*" else int(point.group(2))
            points.append(pixel(x, y))
        for start, end in zip(points, points[1:]):
            lines.append(f"line {start[0]:.1f},{start[1]:.1f} {end[0]:.1f},{end[1]:.1f}")
    return lines


# The pins of a net are the part before its first option.
def connections(block):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0]))


lines = []
rewired_lines = []
rerouted_lines = []
if arguments.released:
    released = net_routes(open(arguments.released).read())
    for name, block in net_routes(text).items():
        if name not in released:
            lines += route_lines(block)
        elif arguments.changed and block != released[name]:
            if connections(block) != connections(released[name]):
                rewired_lines += route_lines(block)
            else:
                rerouted_lines += route_lines(block)
    if not lines:
        sys.exit(f"spare_picture: no new routed net in {definition}")

command = ["convert", picture]
if zoomed:
    command += ["-fill", "black", "-colorize", "55%"]
command += ["-fill", "#ffff00", "-stroke", "#ffff00"]
for box in boxes:
    command += ["-draw", box]
command += ["-fill", "#ff00ff", "-stroke", "#ff00ff", "-strokewidth", "1"]
for box in used_boxes:
    command += ["-draw", box]
stroke = "3" if zoomed else "2"
for colour, group in (("#ffffff", rerouted_lines), ("#ff9900", rewired_lines), ("#00ffff", lines)):
    command += ["-stroke", colour, "-strokewidth", stroke]
    for line in group:
        command += ["-draw", line]
if zoomed:
    # Each cluster with used spares is named beside them. The cluster with the most is shown again
    # three times larger in the top right corner, with each used spare named.
    clusters = {}
    for left, top, right, bottom, name in labels:
        cluster = re.match(r"spare_\d+_\d+", name).group(0)
        extent = clusters.get(cluster, [left, top, right, bottom])
        clusters[cluster] = [min(extent[0], left), min(extent[1], top), max(extent[2], right), max(extent[3], bottom)]
    busiest = max(clusters, key=lambda cluster: sum(name.startswith(cluster + "_") for *_, name in labels))
    left, top, right, bottom = clusters[busiest]
    left, top, right, bottom = int(left) - 12, int(top) - 12, int(right) + 12, int(bottom) + 12
    factor = 3
    command += ["-stroke", "none", "-font", "DejaVu-Sans-Bold"]
    inset = ["(", "+clone", "-crop", f"{right - left}x{bottom - top}+{left}+{top}", "+repage",
             "-resize", f"{factor * 100}%", "-pointsize", "13", "-undercolor", "#000000c0", "-fill", "#ffffff"]
    for cell_left, cell_top, cell_right, cell_bottom, name in labels:
        if name.startswith(busiest + "_"):
            x = (cell_left - left) * factor + 2
            y = ((cell_top + cell_bottom) / 2 - top) * factor + 5
            inset += ["-annotate", f"+{x:.0f}+{y:.0f}", name[len(busiest) + 1:]]
    inset += ["-pointsize", "16", "-fill", "#ff00ff", "-annotate", "+6+20", f"{busiest}, {factor} times larger"]
    inset += ["-bordercolor", "#ffffff", "-border", "2", ")"]
    command += inset + ["-geometry", f"+{width - (right - left) * factor - 14}+10", "-composite"]
    command += ["-fill", "none", "-stroke", "#ffffff", "-strokewidth", "1", "-draw",
                f"rectangle {left},{top} {right},{bottom}", "-stroke", "none", "-pointsize", "16", "-fill", "#ff00ff"]
    for cluster, (left, top, right, bottom) in clusters.items():
        command += ["-annotate", f"+{right + 16:.0f}+{(top + bottom) / 2 + 6:.0f}", cluster]
    legend = [("#ff00ff", "used spare cells"), ("#ffff00", "other spare cells"), ("#00ffff", "new nets")]
    if arguments.changed:
        legend += [("#ff9900", "released nets with new pins"), ("#ffffff", "released nets rerouted")]
    command += ["-fill", "#000000", "-draw", f"rectangle 0,0 300,{12 + 22 * len(legend)}", "-pointsize", "16"]
    for row, (colour, words) in enumerate(legend):
        command += ["-fill", colour, "-annotate", f"+10+{26 + 22 * row}", words]
subprocess.check_call(command + [output])
print(f"spare_picture: {len(boxes) + len(used_boxes)} spare cells ({len(used_boxes)} used) and "
      f"{len(lines)} new wire segments drawn on {output}"
      + (f", with {len(rewired_lines)} segments of rewired and {len(rerouted_lines)} of rerouted released nets"
         if arguments.changed else ""))
