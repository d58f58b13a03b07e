#!/usr/bin/env python3
"""SRAM power for IR analysis, from the measured access rates.

Reads the ACCESS_RATE lines that the SRAM enable probe prints for the
bench's measuring window (make check-sram-enable) and scales the
requirements' estimates by them: each macro draws its full-access power
in the cycles it is enabled and its disabled power in the rest. Each
macro type takes the highest rate among its instances. Prints the
[power.macro_mw] entries for the sign-off configurations.
"""

import re
import sys

# requirements, Power delivery: mW at one access per cycle, and disabled
ESTIMATES = {
    "fakeram_256x128": 3.0,
    "fakeram7_64x256": 3.5,
    "fakeram7_256x34": 2.0,
}
DISABLED_MW = 0.1

# probe instance name to macro type
TYPES = [
    (r"u_directory$", "fakeram7_256x34"),
    (r"u_pointer\d_\d$", "fakeram_256x128"),
    (r"u_(leaf|upper|staging_low|staging_high)\d$", "fakeram7_64x256"),
]

LINE = re.compile(r"^ACCESS_RATE (\S+) (\d+) accesses in (\d+) window cycles")


def main(path):
    rates = {}
    with open(path) as log:
        for text in log:
            match = LINE.match(text)
            if not match:
                continue
            name, accesses, cycles = match.group(1), int(match.group(2)), int(match.group(3))
            kind = next((kind for pattern, kind in TYPES if re.search(pattern, name)), None)
            if kind is None:
                sys.exit(f"sram_power: no macro type for {name}")
            rates.setdefault(kind, []).append(accesses / cycles)
    missing = [kind for kind in ESTIMATES if kind not in rates]
    if missing:
        sys.exit(f"sram_power: no access rate for {', '.join(missing)} in {path}")
    for kind, values in rates.items():
        rate = max(values)
        power = rate * ESTIMATES[kind] + (1.0 - rate) * DISABLED_MW
        print(f"{kind} = {power:.3f}  # {len(values)} instances, highest rate {rate:.4f} a cycle")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: sram_power.py WORKLOAD_LOG")
    main(sys.argv[1])
