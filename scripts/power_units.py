import argparse
import json
import re
import sys
from collections import defaultdict

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
STANDARD_CELLS = "sky130_fd_sc_"

# UNIT RULES
# Cells whose names carry no hierarchy: the physical-only cells, the spare clusters and the clock
# trees by name, and the cells that synthesis and the repair steps name themselves, which only the
# netlist can place in a unit.
PHYSICAL = re.compile(r"^(FILLER|TAP|PHY|ANTENNA|DECAP|WELLTAP)_")
SPARE = re.compile(r"^spare_")
SRAM_CLOCK = re.compile(r"^clkbuf_sram_")
CLOCK_TREE = re.compile(r"^(?:clkbuf_(?:leaf_\d+_|\d+_(?:\d+_)*(?:_f_)?)|clkload\d+_|clknet_\S*?_)(\S+)$")
CLOCK_BALANCE = re.compile(r"^(\S+)_balance\d+$")
GENERATED = re.compile(r"^(_\d+_|rebuffer\d+|load_slew\d+|max_cap\d+|max_length\d+|wire\d+|split\d+|hold\d+|"
                       r"input\d+|output\d+|antbuf\d+|antload\d+|remap\d+|eco_hold\d+|fanout\d+)$")
ADDRESS_DRIVER = re.compile(r"(^|\.)g_address\[\d+\]\.u_address\d+\.|^address_predriver\d+$")
INDEX = re.compile(r"\[\d+\]")


def fail(message):
    print(f"power_units: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with source:
        header = source.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            fail(f"{path}: no column {', '.join(missing)}")
        position = [header.index(column) for column in COLUMNS]
        rows = []
        for number, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"{path}:{number}: {len(fields)} fields, header has {len(header)}")
            name, cell = fields[position[0]], fields[position[1]]
            try:
                power = [float(fields[index]) for index in position[2:]]
            except ValueError:
                fail(f"{path}:{number}: power is not a number")
            if not name or not cell:
                fail(f"{path}:{number}: no instance or cell name")
            rows.append((name, cell, power))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def unit_of(name, cell, total, partitions):
    if cell in partitions:
        return f"partition {name}"
    if not cell.startswith(STANDARD_CELLS):
        # A partition's power is not in its parent's table, which lists it at 0 W.
        return f"macro {name}" if total else f"{name} ({cell}, no power in this table)"
    if PHYSICAL.match(name):
        return "physical cells"
    if SPARE.match(name):
        return "spare cells"
    if SRAM_CLOCK.match(name):
        return "clock tree, SRAM pins"
    match = CLOCK_TREE.match(name) or CLOCK_BALANCE.match(name)
    if match:
        root = match.group(1)
        return f"clock tree {root}" if re.match(r"^[a-z]\w*$", root) else "clock tree, gated clocks"
    if ADDRESS_DRIVER.search(name):
        return "address drivers"
    if "." in name:
        return INDEX.sub("", name.split(".")[0])
    if GENERATED.match(name):
        return None
    return "top level"


# NETLIST
# Only what the attribution needs: each instance's pins and nets, and each net's drivers and loads.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    loads = defaultdict(list)
    drivers = defaultdict(list)
    pins = {}
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(2).lstrip("\\").strip()
        pins[name] = []
        for pin, connected in CONNECTION.findall(match.group(3)):
            output = pin in OUTPUT_PINS or pin.startswith("dout")
            for net in connected.strip("{} \n").split(","):
                net = net.strip().lstrip("\\").strip()
                if net and not net.startswith(("1'b", "1'h")):
                    pins[name].append((net, output))
                    (drivers if output else loads)[net].append(name)
    if not pins:
        fail(f"{path}: no instances found")
    return pins, drivers, loads


# A generated cell goes to the unit that most of its nearest named loads belong to, or else its
# nearest named drivers. Clock trees, macros, partitions and physical cells are passed over, so a
# buffer in front of a macro pin goes to the logic that drives it. Cells that reach only those
# and the ports are listed as buffers between them.
NOT_TARGETS = ("clock tree", "macro ", "partition ", "physical cells", "spare cells")


def is_target(unit):
    return unit is not None and not unit.startswith(NOT_TARGETS) and not unit.endswith("no power in this table)")


def attribute(name, units, netlist, depth=12):
    pins, drivers, loads = netlist
    if name not in pins:
        return None
    for forward in (True, False):
        seen = {name}
        frontier = [name]
        for _ in range(depth):
            found = defaultdict(int)
            following = []
            for instance in frontier:
                for net, output in pins.get(instance, []):
                    if output != forward:
                        continue
                    for neighbour in (loads if forward else drivers).get(net, []):
                        if neighbour in seen:
                            continue
                        seen.add(neighbour)
                        unit = units.get(neighbour)
                        if is_target(unit):
                            found[unit] += 1
                        elif unit is None:
                            following.append(neighbour)
            if found:
                return max(sorted(found), key=found.get)
            frontier = following
            if not frontier:
                break
    return None


# ENABLE REGISTER GROUPS
# Registers that synthesis built with an enable carry E in their type suffix. A group is one RTL
# register in one instance, all its indices together. The per-pin activity gives each flop's Q
# changes a clock cycle, and a group holds its value in at least one less their sum of the cycles.
ENABLE_REGISTER = re.compile(r"^(.*)\$_[A-Z]*DFF[A-Z]*E_[A-Z0-9]*_$")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    try:
        source = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    activity = {}
    with source:
        for number, line in enumerate(source, start=1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                fail(f"{path}:{number}: activity line not understood")
            pin = match.group(1).replace("\\", "")
            activity[pin] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no pin activity")
    return activity


def enable_groups(rows, activity, minimum):
    groups = defaultdict(lambda: {"flops": 0, "power": 0.0, "changes": 0.0, "cycles": 0.0})
    for name, cell, power in rows:
        match = ENABLE_REGISTER.match(name)
        if not match:
            continue
        clock = activity.get(f"{name}.CLK")
        change = activity.get(f"{name}.Q")
        if clock is None or change is None:
            fail(f"no activity for {name}.CLK or {name}.Q")
        scope, _, register = match.group(1).rpartition(".")
        group = groups[f"{scope}.{INDEX.sub('', register)}" if scope else INDEX.sub("", register)]
        cycles = clock[0] / 2
        per_cycle = change[0] / cycles if cycles else 0.0
        group["flops"] += 1
        group["power"] += power[3]
        group["changes"] += per_cycle
        group["cycles"] = max(group["cycles"], cycles)
    return {name: group for name, group in groups.items() if group["flops"] >= minimum}


def main():
    parser = argparse.ArgumentParser(description="Sum a sign-off run's per-instance power by unit.")
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", help="the run's netlist, to place cells without hierarchy by connection")
    parser.add_argument("--partition", action="append", default=[], metavar="CELL=REPORT",
                        help="count each instance of CELL at power_mw of that run's report.json")
    parser.add_argument("--activity", help="the run's activity/activity.tcl, to list enable register groups")
    parser.add_argument("--minimum-flops", type=int, default=16)
    arguments = parser.parse_args()

    partitions = {}
    for item in arguments.partition:
        cell, _, report = item.partition("=")
        if not report:
            fail(f"--partition {item}: expected CELL=REPORT")
        try:
            partitions[cell] = float(json.load(open(report))["figures"]["power_mw"])
        except (OSError, ValueError, KeyError, TypeError) as error:
            fail(f"{report}: no figures.power_mw ({error})")

    rows = read_table(arguments.table)
    units = {name: unit_of(name, cell, power[3], partitions) for name, cell, power in rows}

    attributed = 0
    if arguments.netlist:
        netlist = read_netlist(arguments.netlist)
        for name, unit in list(units.items()):
            if unit is None:
                unit = attribute(name, units, netlist)
                attributed += unit is not None
                units[name] = unit or "buffers between partitions, macros and ports"
    else:
        for name, unit in units.items():
            if unit is None:
                units[name] = "no hierarchy"

    # SUMS BY UNIT
    sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, cell, power in rows:
        total = sums[units[name]]
        total[0] += 1
        if cell in partitions:
            total[4] += partitions[cell]
            continue
        for index in range(4):
            total[index + 1] += power[index] * 1e3
    grand = sum(total[4] for total in sums.values())
    table_total = sum(power[3] for _, _, power in rows) * 1e3

    width = max(len(unit) for unit in sums) + 2
    print(f"{'unit':<{width}}{'cells':>8}{'internal_mw':>13}{'switching_mw':>14}{'leakage_mw':>12}{'total_mw':>10}{'share':>8}")
    for unit, total in sorted(sums.items(), key=lambda item: -item[1][4]):
        share = 100 * total[4] / grand if grand else 0.0
        print(f"{unit:<{width}}{total[0]:>8}{total[1]:>13.3f}{total[2]:>14.3f}{total[3]:>12.4f}{total[4]:>10.3f}{share:>7.1f}%")
    print(f"{'total':<{width}}{len(rows):>8}{'':>13}{'':>14}{'':>12}{grand:>10.3f}{100.0:>7.1f}%")
    print(f"table total {table_total:.3f} mW")
    for cell, power in partitions.items():
        count = sum(1 for _, row_cell, _ in rows if row_cell == cell)
        print(f"partitions: {count} x {cell} at {power:.3f} mW from its report")
    if arguments.netlist:
        print(f"cells without hierarchy placed by connection: {attributed}")

    if arguments.activity:
        groups = enable_groups(rows, read_activity(arguments.activity), arguments.minimum_flops)
        print()
        print(f"{'enable register group':<40}{'flops':>6}{'total_mw':>10}{'clock_mhz':>11}{'changes':>9}{'holds_at_least':>16}")
        for name, group in sorted(groups.items(), key=lambda item: -item[1]["power"]):
            holds = max(0.0, 1.0 - group["changes"])
            print(f"{name:<40}{group['flops']:>6}{group['power'] * 1e3:>10.3f}{group['cycles'] / 1e6:>11.2f}"
                  f"{group['changes']:>9.3f}{100 * holds:>15.1f}%")
        print(f"enable register groups of {arguments.minimum_flops} flops or more: {len(groups)}")


if __name__ == "__main__":
    main()
