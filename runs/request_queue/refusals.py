#!/usr/bin/env python3
# ============================================================================
# refusals.py
# Refusal and head-hold counts from the probe, over the slices
# ============================================================================

import collections
import re
import sys

refused = 0
refusals = collections.Counter()
holds = collections.Counter()

for line in open(sys.argv[1]):
    fields = line.split(None, 3)
    if not fields:
        continue
    if fields[0] == "REFUSED":
        refused += int(fields[2])
    elif fields[0] == "REFUSAL":
        refusals[fields[3].strip()] += int(fields[2])
    elif fields[0] == "HOLD":
        holds[fields[3].strip()] += int(fields[2])

if not refused and not holds:
    sys.exit("refusals.py: no probe lines in " + sys.argv[1])

print(f"cycles in which a slice refused the waiting router: {refused}")
for cause, count in refusals.most_common():
    print(f"  {count:6d}  {cause}")

print("issue cycles in which the request queue's head was held:")
for cause, count in holds.most_common():
    print(f"  {count:6d}  {cause}")
