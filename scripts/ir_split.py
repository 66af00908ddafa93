#!/usr/bin/env python3
import csv
import heapq
import math
import re
import sys

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
SEGMENTS = ["M9 strap", "V8 vias", "M8 strap", "V7 vias", "M7 strap", "V6 vias", "M6 and below"]
SEGMENT_OF = {("M9", "M9"): 0, ("M8", "M9"): 1, ("M8", "M8"): 2, ("M7", "M8"): 3,
              ("M7", "M7"): 4, ("M6", "M7"): 5}

# A node's voltage is rebuilt from the run's currents to within this of the
# analysis' own instance voltages, or the split is not trusted.
TOLERANCE_VOLTS = 20e-6

# feed points closer than this belong to one bump
BUMP_GAP_UM = 20.0


def fail(message):
    print(f"ir-split: FAIL, {message}")
    sys.exit(1)


def read_units(path):
    units = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: cannot parse '{line.rstrip()}'")
                units[fields[0]] = float(fields[1])
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key in ("dbu", "volts", "feed_points"):
        if key not in units:
            fail(f"{path} gives no {key}")
    return units


class Grid:
    def __init__(self):
        self.index = {}
        self.names = []
        self.pairs = {}
        self.feeds = []

    def node(self, name):
        number = self.index.get(name)
        if number is None:
            number = len(self.names)
            self.index[name] = number
            self.names.append(name)
        return number

    def key(self, first, second):
        return (first, second) if first < second else (second, first)


def read_spice(path, grid):
    resistor = re.compile(r"^R\S+ (\S+) (\S+) R=(\S+)$")
    source = re.compile(r"^V\S+ (\S+) 0 DC (\S+)$")
    sink = re.compile(r"^I\S+ \S+ 0 DC \S+$")
    feed_volts = None
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line = line.rstrip("\n")
                if not line or line.startswith("*") or line.startswith("."):
                    continue
                match = resistor.match(line)
                if match:
                    try:
                        ohms = float(match.group(3))
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse '{line[:80]}'")
                    if not ohms > 0:
                        fail(f"{path}:{number}: resistance {ohms}")
                    pair = grid.key(grid.node(match.group(1)), grid.node(match.group(2)))
                    # parallel resistors between one pair of nodes add as conductances
                    grid.pairs[pair] = grid.pairs.get(pair, 0.0) + 1.0 / ohms
                    continue
                match = source.match(line)
                if match:
                    try:
                        volts = float(match.group(2))
                    except ValueError:
                        fail(f"{path}:{number}: cannot parse '{line[:80]}'")
                    if feed_volts is not None and volts != feed_volts:
                        fail(f"{path}:{number}: feed point at {volts} V, others at {feed_volts} V")
                    feed_volts = volts
                    grid.feeds.append(grid.node(match.group(1)))
                    continue
                if sink.match(line):
                    continue
                fail(f"{path}:{number}: cannot parse '{line[:80]}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not grid.pairs:
        fail(f"no resistors in {path}")
    if not grid.feeds:
        fail(f"no feed points in {path}")
    return feed_volts


def node_name(layer, x, y, dbu, kind="Node"):
    return f"{kind}_{layer}_{round(float(x) * dbu)}_{round(float(y) * dbu)}"


def read_currents(path, grid, dbu):
    currents = {}
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            if next(rows, None) != CURRENT_HEADER:
                fail(f"{path}: header is not that of an EM file")
            for number, row in enumerate(rows, 2):
                if len(row) != 7:
                    fail(f"{path}:{number}: {len(row)} fields in '{','.join(row)[:80]}'")
                try:
                    first = grid.index[node_name(row[0], row[1], row[2], dbu)]
                    second = grid.index[node_name(row[3], row[4], row[5], dbu)]
                    amperes = float(row[6])
                except KeyError:
                    fail(f"{path}:{number}: resistor {','.join(row[:6])} is not in the network")
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{','.join(row)[:80]}'")
                if not math.isfinite(amperes) or amperes < 0:
                    fail(f"{path}:{number}: current {row[6]}")
                pair = grid.key(first, second)
                if pair not in grid.pairs:
                    fail(f"{path}:{number}: resistor {','.join(row[:6])} is not in the network")
                currents[pair] = currents.get(pair, 0.0) + amperes
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not currents:
        fail(f"no resistors in {path}")
    return currents


def layer_of(name):
    return name.split("_")[1]


def is_terminal(name):
    return not name.startswith("Node_")


def segment(first, second):
    layers = tuple(sorted((layer_of(first), layer_of(second)), key=lambda layer: (len(layer), layer)))
    return SEGMENT_OF.get(layers, 6)


def read_voltages(path):
    rows = []
    try:
        with open(path, newline="") as handle:
            reader = csv.reader(handle)
            if next(reader, None) != VOLTAGE_HEADER:
                fail(f"{path}: header is not that of a voltage file")
            for number, row in enumerate(reader, 2):
                if len(row) != 6:
                    fail(f"{path}:{number}: {len(row)} fields in '{','.join(row)[:80]}'")
                try:
                    rows.append((row[0], row[2], row[3], row[4], float(row[5])))
                except ValueError:
                    fail(f"{path}:{number}: cannot parse '{','.join(row)[:80]}'")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"no instances in {path}")
    return rows


def read_log(path):
    figures = {}
    lines = {"power": ("Total power", "W"), "worst": ("Worstcase IR drop", "V"), "percent": ("Percentage drop", "%")}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for key, (label, unit) in lines.items():
        match = re.search(rf"^{label}\s*:\s*(\S+) {unit}$", text, re.MULTILINE)
        if not match:
            fail(f"{path} has no '{label}' line")
        try:
            figures[key] = float(match.group(1))
        except ValueError:
            fail(f"{path}: cannot parse '{match.group(0)}'")
    return figures


def read_partition_powers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(r"^set ::so::watts \[list (.*)\]$", text, re.MULTILINE)
    if not match:
        fail(f"{path} sets no ::so::watts")
    words = re.findall(r'"([^"]*)"', match.group(1))
    return {words[i]: float(words[i + 1]) for i in range(0, len(words) - 1, 2)
            if re.fullmatch(r"u_limb\d+", words[i])}


def clusters(values, gap):
    groups = {}
    number = -1
    previous = None
    for value in sorted(set(values)):
        if previous is None or value - previous > gap:
            number += 1
        groups[value] = number
        previous = value
    return groups


def main():
    if len(sys.argv) != 6 or sys.argv[2] not in ("VDD", "VSS"):
        fail("usage: ir_split.py IR_DIR VDD|VSS NETWORK.spice RUN OUT.txt")
    folder, net, spice, run, output = sys.argv[1:]
    ground = net == "VSS"

    units = read_units(spice + ".units")
    dbu = units["dbu"]
    grid = Grid()
    feed_volts = read_spice(spice, grid)
    if feed_volts != (0.0 if ground else units["volts"]):
        fail(f"feed points of {net} at {feed_volts} V")
    currents = read_currents(f"{folder}/{net}.current.csv", grid, dbu)
    voltages = read_voltages(f"{folder}/{net}.voltage.csv")
    log = read_log(f"{folder}/{net}.log")
    powers = read_partition_powers(f"{folder}/{net}.tcl")
    supply = units["volts"]
    names = grid.names
    count = len(names)

    # Every resistor between grid nodes must carry a current of the run. Only
    # the 1 mOhm links to instance and pin terminals are missing there.
    links = list(grid.pairs.items())
    neighbours = [[] for _ in range(count)]
    weights = []
    terminal_links = []
    for number, ((first, second), siemens) in enumerate(links):
        amperes = currents.get((first, second))
        if amperes is None:
            if not (is_terminal(names[first]) or is_terminal(names[second])):
                fail(f"resistor {names[first]} to {names[second]} has no current in {net}.current.csv")
            terminal_links.append(number)
            weights.append(0.0)
        else:
            weights.append(amperes / siemens)
        neighbours[first].append((second, number))
        neighbours[second].append((first, number))

    # A node's drop is its shortest distance from a feed point, with the
    # voltage across each resistor as its length. Along a path that only
    # climbs, the lengths add up to exactly the drop, and no path is shorter.
    def distances():
        result = [math.inf] * count
        heap = [(0.0, feed) for feed in set(grid.feeds)]
        for _, feed in heap:
            result[feed] = 0.0
        heapq.heapify(heap)
        while heap:
            distance, node = heapq.heappop(heap)
            if distance > result[node]:
                continue
            for other, number in neighbours[node]:
                length = distance + weights[number]
                if length < result[other]:
                    result[other] = length
                    heapq.heappush(heap, (length, other))
        return result

    def inflow(node):
        total = 0.0
        for other, number in neighbours[node]:
            pair = links[number][0]
            if pair in currents:
                total += math.copysign(currents[pair], drop[node] - drop[other])
        return total

    # The terminal links carry no current in the EM file. A second pass takes
    # each one's current from the balance at its grid node, where that node
    # has one such link, because a partition's 26 pin links would otherwise
    # short its pins together.
    drop = distances()
    terminal_set = set(terminal_links)
    unreached = [names[node] for node in range(count) if drop[node] == math.inf]
    if unreached:
        fail(f"{len(unreached)} nodes not connected to a feed point, {unreached[0]} first")
    for number in terminal_links:
        (first, second), siemens = links[number]
        grid_node = second if is_terminal(names[first]) else first
        if sum(1 for _, other in neighbours[grid_node] if other in terminal_set) == 1:
            weights[number] = abs(inflow(grid_node)) / siemens
    drop = distances()

    def volts(node):
        return drop[node] if ground else supply - drop[node]

    # check against the analysis' own instance voltages
    worst_error = (0.0, None)
    for instance, layer, x, y, reported in voltages:
        node = grid.index.get(node_name(layer, x, y, dbu, "ITermNode"))
        if node is None:
            fail(f"{instance} at ({x}, {y}) is not in the network")
        error = abs(volts(node) - reported)
        if error > worst_error[0]:
            worst_error = (error, instance)
    if worst_error[0] > TOLERANCE_VOLTS:
        fail(f"rebuilt voltage of {worst_error[1]} is {worst_error[0] * 1e6:.1f} uV from {net}.voltage.csv")

    # partitions and their pins
    partitions = {}
    for instance, layer, x, y, _ in voltages:
        if instance in powers:
            partitions[instance] = grid.index[node_name(layer, x, y, dbu, "ITermNode")]
    if not partitions:
        fail(f"no partition u_limb* in {net}.voltage.csv")
    pins = {}
    for instance, base in partitions.items():
        pins[instance] = [other for other, _ in neighbours[base] if not is_terminal(names[other])]
        if not pins[instance]:
            fail(f"{instance} has no pin nodes")

    partition_amperes = {instance: sum(inflow(pin) for pin in pins[instance]) for instance in partitions}

    def point(node):
        layer, x, y = names[node].split("_")[1:4]
        return layer, int(x) / dbu, int(y) / dbu

    # bumps, from the feed points under each pad
    feeds = sorted(set(grid.feeds))
    feed_set = set(feeds)
    positions = {feed: point(feed)[1:] for feed in feeds}
    columns = clusters([x for x, _ in positions.values()], BUMP_GAP_UM)
    rows = clusters([y for _, y in positions.values()], BUMP_GAP_UM)
    bumps = {}
    for feed in feeds:
        x, y = positions[feed]
        amperes = sum(currents.get(grid.key(feed, other), 0.0)
                      for other, _ in neighbours[feed] if other not in feed_set)
        bump = bumps.setdefault((columns[x], rows[y]), {"amperes": 0.0, "y": []})
        bump["amperes"] += amperes
        bump["y"].append(y)

    def where(node):
        layer, x, y = point(node)
        return f"{layer} ({x:.3f}, {y:.3f})"

    # Climb from a node to a feed point, at each node up the resistor that
    # brings it the most current. The largest rise per step would instead
    # follow the partition's M6 pins, where little current flows but each
    # segment is worth several ohms.
    def split(start):
        parts = [0.0] * len(SEGMENTS)
        runs = []
        node = start
        steps = 0
        while node not in feed_set:
            steps_up = [(currents[links[number][0]], other) for other, number in neighbours[node]
                        if not is_terminal(names[other]) and drop[other] < drop[node]]
            if not steps_up:
                fail(f"the path from {names[start]} stops at {names[node]} short of a feed point")
            best = max(steps_up)[1]
            kind = segment(names[node], names[best])
            layers = sorted({layer_of(names[node]), layer_of(names[best])})
            label = layers[0] if len(layers) == 1 else f"{layers[0]} to {layers[1]}"
            _, x0, y0 = point(node)
            _, x1, y1 = point(best)
            if not runs or runs[-1]["label"] != label:
                runs.append({"label": label, "from": node, "length": 0.0, "drop": 0.0})
            runs[-1]["to"] = best
            runs[-1]["length"] += abs(x1 - x0) + abs(y1 - y0)
            runs[-1]["drop"] += drop[node] - drop[best]
            parts[kind] += drop[node] - drop[best]
            node = best
            steps += 1
            if steps > count:
                fail(f"the path from {names[start]} does not end")
        return parts, runs, node

    plain = [node for node in range(count) if not is_terminal(names[node])]
    worst = max(plain, key=lambda node: drop[node])
    cells = [node for node in plain if layer_of(names[node]) == "M1"]
    if not cells:
        fail("no M1 nodes of the top's cells")
    worst_cell = max(cells, key=lambda node: drop[node])
    pin_nodes = [(pin, instance) for instance in pins for pin in pins[instance]]
    worst_pin, worst_partition = max(pin_nodes, key=lambda item: drop[item[0]])

    def bump_of(feed):
        x, y = positions[feed]
        return columns[x], rows[y]

    lines = []
    kind = "rise" if ground else "drop"
    title = f"{run}: static {kind} on {net}"
    lines += [title, "=" * len(title), ""]
    lines.append(f"Sign-off log: total power {log['power'] * 1000:.1f} mW, worst {kind} {log['worst'] * 1000:.2f} mV "
                 f"({log['percent']:.2f}%).")
    lines.append(f"Node voltages rebuilt from the currents of {len(currents)} resistors in {net}.current.csv, "
                 f"of {len(grid.pairs)} in the network, match the {len(voltages)} instance voltages of "
                 f"{net}.voltage.csv within {worst_error[0] * 1e6:.1f} uV; worst node {drop[worst] * 1000:.2f} mV.")
    lines.append("")

    starts = [("partition pins", worst_pin), ("top cells", worst_cell)]
    if worst != worst_pin:
        starts.insert(1, ("overall", worst))
    paths = [(label, node) + split(node) for label, node in starts]
    header = ["segment"] + [f"{label}, mV" for label, *_ in paths]
    table = []
    for part, name in enumerate(SEGMENTS):
        table.append([name] + [f"{path[2][part] * 1000:.2f} ({100 * path[2][part] / drop[path[1]]:.1f}%)"
                               for path in paths])
    table.append(["total"] + [f"{drop[path[1]] * 1000:.2f}" for path in paths])
    lines += rst_table(header, table)
    lines.append("")
    if worst == worst_pin:
        lines.append("The worst node overall is the worst partition pin.")
        lines.append("")
    for label, node, parts, runs, feed in paths:
        column, row = bump_of(feed)
        owner = f" of {worst_partition}" if label == "partition pins" else ""
        lines.append(f"Worst {label}: {where(node)}{owner}, {drop[node] * 1000:.2f} mV "
                     f"({100 * drop[node] / supply:.2f}%), fed from the bump in column {column}, row {row}:")
        lines.append("")
        table = [[run_item["label"], where(run_item["from"]), where(run_item["to"]),
                  f"{run_item['length']:.2f}" if run_item["length"] else "", f"{run_item['drop'] * 1000:.3f}"]
                 for run_item in runs]
        lines += rst_table(["layer", "from", "to", "length, um", kind + ", mV"], table)
        lines.append("")

    total = sum(bump["amperes"] for bump in bumps.values())
    largest = max(bumps, key=lambda key: bumps[key]["amperes"])
    smallest = min(bumps, key=lambda key: bumps[key]["amperes"])

    def bump_text(key):
        heights = bumps[key]["y"]
        return f"{bumps[key]['amperes'] * 1000:.2f} mA in column {key[0]}, row {key[1]} (y {sum(heights) / len(heights):.1f} um)"

    lines.append(f"{len(bumps)} bumps with {units['feed_points']:.0f} feed points on {len(feeds)} grid nodes carry {total * 1000:.1f} mA "
                 f"({log['power'] / supply * 1000:.1f} mA from the log's power at {supply:g} V), "
                 f"{total / len(bumps) * 1000:.2f} mA on average; largest {bump_text(largest)}, "
                 f"smallest {bump_text(smallest)}.")
    lines.append("")
    column_count = max(key[0] for key in bumps) + 1
    row_count = max(key[1] for key in bumps) + 1
    header = ["row"] + [f"column {column}" for column in range(column_count)]
    table = []
    for row in reversed(range(row_count)):
        table.append([str(row)] + [f"{bumps[(column, row)]['amperes'] * 1000:.2f}" if (column, row) in bumps else ""
                                   for column in range(column_count)])
    lines.append(f"Bump currents of {net} in mA, north at the top:")
    lines.append("")
    lines += rst_table(header, table)
    lines.append("")

    header = ["partition", "current, mA", "from power, mA", "pins", f"worst pin {kind}, mV", f"instance {kind}, mV"]
    table = []
    for instance in sorted(partitions):
        reported = next(volts for name, _, _, _, volts in voltages if name == instance)
        table.append([instance, f"{partition_amperes[instance] * 1000:.2f}", f"{powers[instance] / supply * 1000:.2f}",
                      str(len(pins[instance])), f"{max(drop[pin] for pin in pins[instance]) * 1000:.2f}",
                      f"{(reported if ground else supply - reported) * 1000:.2f}"])
    table.append(["total", f"{sum(partition_amperes.values()) * 1000:.2f}",
                  f"{sum(powers.values()) / supply * 1000:.2f}", "", "", ""])
    lines += rst_table(header, table)

    try:
        with open(output, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {output}: {error}")
    print("\n".join(lines))
    print(f"ir-split: {net} written to {output}")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


if __name__ == "__main__":
    main()
