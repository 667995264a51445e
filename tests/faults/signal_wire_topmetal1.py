#!/usr/bin/env python3
"""Deliberate test bug: move one signal net's Metal5 wire to TopMetal1 in the final DEF, in
place, for the signal layers check to catch."""
import re
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/gomti_tcu/6_final.def"
text = open(path).read()
start = text.index("\nNETS ")
match = re.compile(r"NEW Metal5 ").search(text, start)
if not match:
    sys.exit("no Metal5 wire in NETS")
text = text[:match.start()] + "NEW TopMetal1 " + text[match.end():]
open(path, "w").write(text)
print(f"moved one wire to TopMetal1 at character {match.start()}")
