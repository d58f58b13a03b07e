#!/usr/bin/env python3
# ============================================================================
# offers.py
# Port idle cycles and their causes from probe output
# ============================================================================

import collections
import re
import sys

ports = {}
offers = collections.defaultdict(dict)
refusals = collections.Counter()
waits = collections.Counter()
longest = collections.defaultdict(float)

for line in open(sys.argv[1]):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "PORTS":
        ports[int(fields[1])] = dict(zip(fields[2::2], fields[3::2]))
    elif fields[0] == "OFFER":
        slice_index = int(re.search(r"u_slice(\d)", fields[1]).group(1))
        offers[int(fields[2])][slice_index] = dict(zip(fields[3::2], fields[4::2]))
    elif fields[0] == "REFUSE":
        state = dict(zip(fields[3::2], fields[4::2]))
        if state["queue"] == "4":
            cause = "request queue full" + (", no command credit" if state["credit"] == "0" else "")
        elif state["slot"] == "0":
            cause = "no free staging slot"
        elif state["write"] == "1" and state["return_full"] == "1":
            cause = "return buffer full"
        else:
            cause = "other"
        refusals[cause] += 1
    elif fields[0] == "WAIT":
        state = dict(zip(fields[3::2], fields[4::2]))
        waits[state["path"]] += 1
        longest[state["path"]] = max(longest[state["path"]], float(state["total"]))

if not ports:
    sys.exit("offers.py: no PORTS lines in " + sys.argv[1])


# ----------------------------------------------------------------------------
# Idle ports
# ----------------------------------------------------------------------------

def idle_report(name, idle):
    states = collections.Counter()
    for time in idle:
        for slice_index in range(4):
            offer = offers[time].get(slice_index)
            if offer is None:
                states["no word"] += 1
                continue
            command = offer["command"]
            response = "response offered" if offer["response"] == "1" else "no response offered"
            states[f"command {command}, {response}, {offer['responses']} responses queued"] += 1
    print(f"{name} port idle in {len(idle)} of {len(ports)} cycles; slice states in those cycles:")
    for state, count in states.most_common(8):
        print(f"  {count:6d}  {state}")


response_idle = [time for time, state in sorted(ports.items())
                 if state["response_grant"] == "0000" and state["own"] == "0"]
command_idle = [time for time, state in sorted(ports.items()) if state["command_grant"] == "0000"]
idle_report("response", response_idle)
idle_report("command", command_idle)

refused = sum(1 for state in ports.values() if state["req_ready"] == "0")
print(f"req_ready low in {refused} cycles; slice refusals by cause (slice-cycles):")
for cause, count in refusals.most_common():
    print(f"  {count:6d}  {cause}")

print("responses over the wait shown (+probe_wait, 600 cycles unless set), by path:")
for path, count in waits.most_common():
    print(f"  {count:6d}  {path}, longest {longest[path]:.0f} cycles")
