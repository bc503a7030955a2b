"""Antenna report of the stricter deck, failing on a gate above the ratio that may stand"""

import re
import sys
import xml.etree.ElementTree as ElementTree

# Ratios up to this may stand, against the deck's limit of 200
ALLOWED_RATIO = 220.0

report = sys.argv[1]
print(f"report_antenna: reading {report}")
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    sys.exit(f"report_antenna: FAIL, cannot read {report}: {error}")
items = root.find("items")
if items is None:
    sys.exit(f"report_antenna: FAIL, {report} has no item list")

# List each flagged gate with its largest ratio and where it lies
flagged = []
for item in items.findall("item"):
    category = item.findtext("category", "").strip("'")
    values = [value.text or "" for value in item.find("values").findall("value")]
    ratios = {}
    where = None
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
        elif value.startswith("polygon:") and where is None:
            points = [tuple(map(float, point.split(","))) for point in value[9:].strip("()").split(";")]
            where = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    if not ratios:
        sys.exit(f"report_antenna: FAIL, item of {category} without ratios: {values}")
    name, ratio = max(ratios.items(), key=lambda entry: entry[1])
    flagged.append((ratio, category, name, where))

# Gather the items of one gate, which the deck flags once for each layer
# and finger, by their place
gates = []
for ratio, category, name, where in sorted(flagged, key=lambda entry: -entry[0]):
    for gate in gates:
        if where and gate["where"] and abs(gate["where"][0] - where[0]) < 3.0 and abs(gate["where"][1] - where[1]) < 3.0:
            gate["items"] += 1
            break
    else:
        gates.append({"ratio": ratio, "category": category, "name": name, "where": where, "items": 1})

# Print each gate with its largest ratio, and count those above the allowed ratio
over = 0
for gate in gates:
    where = gate["where"]
    location = f"({where[0]:.1f}, {where[1]:.1f}) um" if where else "no location"
    mark = "over" if gate["ratio"] > ALLOWED_RATIO else "within"
    over += gate["ratio"] > ALLOWED_RATIO
    print(f"report_antenna: gate at {location}: {gate['ratio']:.1f} ({gate['name']}, worst in {gate['category']}, "
          f"{gate['items']} items), {mark} {ALLOWED_RATIO:.0f}")
print(f"report_antenna: {len(gates)} gates flagged in {len(flagged)} items, {over} above {ALLOWED_RATIO:.0f}")
if over:
    sys.exit(f"report_antenna: FAIL, {over} gates above {ALLOWED_RATIO:.0f}")
print("report_antenna: PASS")
