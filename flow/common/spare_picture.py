import re
import subprocess
import sys

# Draws each spare cell of a DEF over a picture of the whole die, which save_image wrote with the
# die as its area, so that a pixel is a fixed fraction of a micron.
definition, picture, output = sys.argv[1:4]

text = open(definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
sizes = {}
for match in re.finditer(r"MACRO (\S+)\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(sys.argv[4]).read(), re.S):
    sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))

width, height = [int(value) for value in subprocess.check_output(
    ["identify", "-format", "%w %h", picture], text=True).split()]
scale = width / ((die[2] - die[0]) / units)

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = []
for match in re.finditer(r"- (spare_\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components):
    name, master, x, y = match.group(1), match.group(2), int(match.group(3)), int(match.group(4))
    cell_width, cell_height = sizes[master]
    left = (x - die[0]) / units * scale
    bottom = height - (y - die[1]) / units * scale
    right = left + max(cell_width * scale, 2)
    top = bottom - max(cell_height * scale, 2)
    boxes.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
if not boxes:
    sys.exit(f"spare_picture: no spare cell in {definition}")

command = ["convert", picture, "-fill", "#ffff00", "-stroke", "#ffff00"]
for box in boxes:
    command += ["-draw", box]
subprocess.check_call(command + [output])
print(f"spare_picture: {len(boxes)} spare cells drawn on {output}")
