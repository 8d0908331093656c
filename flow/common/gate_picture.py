import argparse
import re
import subprocess
import sys

# Rings each SRAM port clock gate of a DEF on a picture of the whole die, which save_image wrote with
# the die as its area, so that a pixel is a fixed fraction of a micron.
parser = argparse.ArgumentParser()
parser.add_argument("definition")
parser.add_argument("picture")
parser.add_argument("output")
parser.add_argument("--count", type=int, required=True)
arguments = parser.parse_args()

text = open(arguments.definition).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
width, height = [int(value) for value in subprocess.check_output(
    ["identify", "-format", "%w %h", arguments.picture], text=True).split()]
scale = width / ((die[2] - die[0]) / units)

components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
gates = re.findall(r"- (\S*u_port[01]_gate\S*) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components)
if len(gates) != arguments.count:
    sys.exit(f"gate_picture: {len(gates)} port clock gates in {arguments.definition}, not {arguments.count}")

command = ["convert", arguments.picture, "-fill", "none", "-stroke", "#ff00ff", "-strokewidth", "3"]
for name, master, x, y in gates:
    centre_x = (int(x) - die[0]) / units * scale
    centre_y = height - (int(y) - die[1]) / units * scale
    command += ["-draw", f"circle {centre_x:.1f},{centre_y:.1f} {centre_x + 9:.1f},{centre_y:.1f}"]
command.append(arguments.output)
subprocess.run(command, check=True)
print(f"gate_picture: {len(gates)} port clock gates ringed on {arguments.output}")
