#!/usr/bin/env python3
import csv
import json
import math
import re
import sys


def fail(message):
    print(f"ir-report: FAIL, {message}")
    sys.exit(1)


if len(sys.argv) != 5 or sys.argv[2] not in ("VDD", "VSS"):
    fail("usage: ir_report.py SIGNOFF_DIR VDD|VSS RAIL_VOLTS OUT.txt")
run, net, output = sys.argv[1], sys.argv[2], sys.argv[4]
try:
    rail = float(sys.argv[3])
except ValueError:
    fail(f"cannot read the rail voltage '{sys.argv[3]}'")
log_path = f"{run}/ir/{net}.log"
table_path = f"{run}/ir/{net}.voltage.csv"
json_path = f"{run}/report.json"


def figure(value, what):
    try:
        number = float(value)
    except (TypeError, ValueError):
        fail(f"cannot read {what} ('{value}')")
    if not math.isfinite(number):
        fail(f"cannot read {what} ('{value}')")
    return number


# solver log
fields = {}
try:
    with open(log_path) as handle:
        for line in handle:
            match = re.match(r"^(Net|Total power|Supply voltage|Worstcase voltage|Worstcase IR drop)\s*:\s*(\S+)", line)
            if match and match.group(1) not in fields:
                fields[match.group(1)] = match.group(2)
except OSError as error:
    fail(f"cannot read {log_path}: {error}")
for name in ("Net", "Total power", "Supply voltage", "Worstcase voltage", "Worstcase IR drop"):
    if name not in fields:
        fail(f"no '{name}' line in {log_path}")
if fields["Net"] != net:
    fail(f"{log_path} is for net {fields['Net']}")
log_power = figure(fields["Total power"], "the total power")
log_supply = figure(fields["Supply voltage"], "the supply voltage")
log_drop = figure(fields["Worstcase IR drop"], "the worst drop")
expected_supply = rail if net == "VDD" else 0.0
if abs(log_supply - expected_supply) > 0.005:
    fail(f"{log_path} gives a supply of {log_supply} V, not {expected_supply} V")

# worst node, the first in the file where several share its voltage
worst = None
ties = []
points = 0
try:
    with open(table_path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = figure(row["Voltage"], f"a voltage in {table_path}")
            drop = log_supply - volts if net == "VDD" else volts - log_supply
            place = (row["Instance"], row["Layer"], figure(row["X location"], "an x location"),
                     figure(row["Y location"], "a y location"))
            points += 1
            if worst is None or drop > worst[0]:
                worst = (drop, place)
                ties = []
            elif drop == worst[0]:
                ties.append(place)
except (OSError, KeyError, csv.Error) as error:
    fail(f"cannot read {table_path}: {error}")
if worst is None:
    fail(f"no nodes in {table_path}")
drop, (instance, layer, x, y) = worst

# The log prints three significant digits, so the two must agree to half the
# last one.
exponent = math.floor(math.log10(abs(log_drop))) if log_drop else -6
if abs(drop - log_drop) > 0.5 * 10 ** (exponent - 2) + 1e-9:
    fail(f"the worst drop in {table_path} ({drop * 1e3:.3f} mV) differs from {log_path} ({log_drop * 1e3:.3g} mV)")

# sign-off run
try:
    with open(json_path) as handle:
        report = json.load(handle)
    name = report["name"]
    version = report["version"]
    verdict = report["verdict"]
    power_mw = figure(report["figures"]["power_mw"], "power_mw")
    items = {item["name"]: item for item in report["checks"]["ir"]["items"]}
    item = items[f"drop/{net}"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read {json_path}: {error}")
match = re.match(r"^(\S+) % \(at most (\S+)\)", item["text"])
if not match:
    fail(f"cannot read the item drop/{net} in {json_path}: '{item['text']}'")
checked_pct = figure(match.group(1), "the checked drop")
limit_pct = figure(match.group(2), "the drop limit")
pct = 100 * drop / rail
if abs(checked_pct - pct) > 0.01:
    fail(f"{json_path} gives {checked_pct}% on {net}, the voltage table {pct:.4f}%")
if abs(power_mw - log_power * 1e3) > 0.005 * power_mw:
    fail(f"{json_path} gives {power_mw:.2f} mW, {log_path} {log_power * 1e3:.2f} mW")

lines = [
    f"Static IR drop of {name} on {net}, power-virus workload",
    "",
    f"sign-off run      {name} ({run}, signoff {version}, verdict {verdict})",
    f"supply            {log_supply:.3f} V on {net}, rail {rail:.3f} V",
    f"total power       {power_mw:.2f} mW",
    f"worst drop        {drop * 1e3:.2f} mV, {pct:.3f}% of the rail (limit {limit_pct}%, {item['status']})",
    f"worst place       x {x:.3f} um, y {y:.3f} um, {layer}, {instance}",
]
if ties:
    others = ", ".join(place[0] for place in ties[:4]) + (", ..." if len(ties) > 4 else "")
    lines.append(f"same voltage at   {len(ties)} more node{'s' if len(ties) > 1 else ''} ({others})")
lines.append(f"nodes             {points}")
try:
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
except OSError as error:
    fail(f"cannot write {output}: {error}")
print(f"ir-report: {name} {net}: {drop * 1e3:.2f} mV ({pct:.3f}%) at {instance} ({x:.3f}, {y:.3f}) on {layer}, "
      f"{power_mw:.2f} mW")
