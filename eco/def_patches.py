#!/usr/bin/env python3
# Patch rectangles of every routed net in a DEF, with absolute corners

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: def_patches.py DEF OUTPUT")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"def_patches: cannot read {sys.argv[1]}: {error}")
start = text.find("\nNETS ")
end = text.find("END NETS", start)
if start < 0 or end < 0:
    sys.exit("def_patches: no NETS section")

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)")
count = 0
with open(sys.argv[2], "w") as out:
    for statement in text[start:end].split(";"):
        statement = statement.strip()
        if not statement.startswith("- ") or "+ ROUTED" not in statement:
            continue
        name = statement.split()[1]
        routing = statement[statement.index("+ ROUTED") + len("+ ROUTED"):]
        for piece in re.split(r"\bNEW\b", routing):
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            x = y = None
            for match in TOKEN.finditer(piece):
                if match.group(1) is not None:
                    x = x if match.group(1) == "*" else int(match.group(1))
                    y = y if match.group(2) == "*" else int(match.group(2))
                else:
                    if x is None:
                        sys.exit(f"def_patches: a patch of {name} has no point")
                    dx0, dy0, dx1, dy1 = (int(match.group(index)) for index in range(3, 7))
                    out.write(f"{name} {layer} {x + dx0} {y + dy0} {x + dx1} {y + dy1}\n")
                    count += 1
print(f"def_patches: {count} patches")
