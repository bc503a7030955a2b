"""Bad sign-off folders for release_record.py

Writes, into the folder given as the second argument, one folder per case that
links to the sign-off folder given as the first argument and replaces one file:
  no_hold_slacks    the fast corner's timing table without its hold (min) slack lines
  bad_power_line    the power table with one instance's total power unreadable
"""

import os
import sys

signoff, cases = sys.argv[1:3]
inputs = {
    "report": "report.json",
    "setup": "timing/func/slow_1p08V_125C/sta.tsv",
    "hold": "timing/func/fast_1p32V_m40C/sta.tsv",
    "groups": "power/clocks.log",
    "power": "power/instances.tsv",
}
for path in inputs.values():
    if not os.path.isfile(os.path.join(signoff, path)):
        sys.exit(f"record_inputs: FAIL, {os.path.join(signoff, path)} is missing")


def make_case(name, replaced, edit, change):
    folder = os.path.join(cases, name)
    for key, path in inputs.items():
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        if os.path.lexists(target):
            os.remove(target)
        if key != replaced:
            os.symlink(os.path.abspath(os.path.join(signoff, path)), target)
            continue
        with open(os.path.join(signoff, path)) as source:
            lines = source.readlines()
        edited = edit(lines)
        if edited == lines:
            sys.exit(f"record_inputs: FAIL, {name} left {path} unchanged")
        with open(target, "w") as copy:
            copy.writelines(edited)
        print(f"record_inputs: wrote {name}, {path} with {change(lines, edited)}")


def drop_hold(lines):
    return [line for line in lines if not line.startswith("slack\tmin\t")]


# Spoil the total of the first instance that draws power
def spoil_power(lines):
    edited = list(lines)
    for number, line in enumerate(edited[1:], 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and float(fields[5]) > 0.0:
            fields[5] = "0.0x" + fields[5]
            edited[number] = "\t".join(fields) + "\n"
            break
    return edited


make_case("no_hold_slacks", "hold", drop_hold, lambda lines, edited: f"{len(lines) - len(edited)} lines removed")
make_case("bad_power_line", "power", spoil_power,
          lambda lines, edited: f"line {[old == new for old, new in zip(lines, edited)].index(False) + 1} spoiled")
