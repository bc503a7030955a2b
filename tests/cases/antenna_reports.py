"""Bad and good inputs of report_antenna.py: report databases of the stricter antenna deck

Writes, into the folder given as its argument:
  antenna_over.lyrdb      one gate at 255.1 in two items, above the 220 that may stand
  antenna_within.lyrdb    one gate at 200.5, within 220
  antenna_no_items.lyrdb  a report without its item list
  antenna_no_ratio.lyrdb  an item without any ratio value
The items follow the form of the kit deck's report: a polygon, then one float
value per tag.
"""

import os
import sys

folder = sys.argv[1]
os.makedirs(folder, exist_ok=True)


def item(category, x, y, ratios):
    values = [f"<value>polygon: ({x},{y};{x},{y + 1};{x + 0.13},{y + 1};{x + 0.13},{y})</value>"]
    values += [f"<value>[#{name}] float: {ratio}</value>" for name, ratio in ratios.items()]
    return (f"<item><tags/><category>'{category}'</category><cell>wrasse_pmv</cell><values>"
            + "".join(values) + "</values></item>")


def report(items):
    body = "<items>" + "".join(items) + "</items>" if items is not None else ""
    return ('<?xml version="1.0" encoding="utf-8"?>\n<report-database><top-cell>wrasse_pmv</top-cell>'
            + body + "</report-database>\n")


cases = {
    "antenna_over": [item("Ant.b_Metal2", 1000.0, 500.0, {"m2_ratio": 255.1, "m1_ratio": 3.2}),
                     item("Ant.b_Metal3", 1000.5, 500.5, {"sum_m1_m3": 250.0})],
    "antenna_within": [item("Ant.b_Metal4", 1910.185, 606.86, {"sum_m1_m4": 200.5, "m4_ratio": 12.0})],
    "antenna_no_items": None,
    "antenna_no_ratio": [item("Ant.b_Metal2", 1000.0, 500.0, {})],
}
for name, items in cases.items():
    with open(os.path.join(folder, name + ".lyrdb"), "w") as out:
        out.write(report(items))
    print(f"antenna_reports: wrote {name}.lyrdb")
