#!/usr/bin/env python3
# Netlist difference report: registers added, removed and changed

import argparse
import re
import sys

REGISTER = re.compile(r"^\s*sg13g2_(?:s?df\w+|dl[hl]\w+)\s+\\?(\S+)\s*\(", re.M)
UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+ \\(\S+)\$_\w+\.D_gold \\\S+\.D_gate$")


def fail(message):
    sys.exit(f"eco diff: FAIL, {message}")


def registers(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {name.split("$_")[0] for name in REGISTER.findall(text)}
    if not names:
        fail(f"no registers in {path}")
    return names


parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True)
parser.add_argument("--patched", required=True)
parser.add_argument("--status", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

frozen = registers(arguments.frozen)
patched = registers(arguments.patched)

# Read the comparison's verdict on every matched register
try:
    lines = open(arguments.status).read().splitlines()
except OSError as error:
    fail(f"cannot read {arguments.status}: {error}")
total = None
unproven = None
changed = set()
for line in lines:
    text = line.strip()
    if text.startswith("Found") and text.endswith("$equiv cells in equiv:"):
        match = re.match(r"^Found (\d+) \$equiv cells in equiv:$", text)
        if not match:
            fail(f"unparsed line: {text}")
        total = int(match.group(1))
    elif text.startswith("Of those cells"):
        match = re.match(r"^Of those cells (\d+) are proven and (\d+) are unproven\.$", text)
        if not match:
            fail(f"unparsed line: {text}")
        unproven = int(match.group(2))
    elif text.startswith("Unproven $equiv"):
        match = UNPROVEN.match(line)
        if not match:
            fail(f"unparsed line: {text}")
        changed.add(match.group(1))
if total is None or unproven is None:
    fail("the comparison's status has no count of equivalence points")
if unproven != len(changed):
    fail(f"{unproven} unproven points, but {len(changed)} registers read")
unknown = changed - frozen
if unknown:
    fail(f"changed points that are no frozen register: {', '.join(sorted(unknown))}")

added = sorted(patched - frozen)
removed = sorted(frozen - patched)
with open(f"{arguments.out}/changed.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(changed)))
with open(f"{arguments.out}/added.txt", "w") as handle:
    handle.write("".join(f"{name}\n" for name in added))
print(f"eco diff: {len(frozen)} registers in the frozen netlist, {len(patched)} in the patched one")
print(f"eco diff: {total} equivalence points, {len(changed)} registers whose next state changes:")
for name in sorted(changed):
    print(f"  changed {name}")
for name in added:
    print(f"  added   {name}")
for name in removed:
    print(f"  removed {name}")
if removed:
    fail(f"{len(removed)} registers removed")
print("eco diff: PASS")
