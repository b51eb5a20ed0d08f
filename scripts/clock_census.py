#!/usr/bin/env python3
"""Clock cell census of a level from its sign-off output."""

import argparse
import collections
import csv
import os
import re
import sys

# Cell groups of the clock network, by the names that the flow gives them
GROUPS = [
    ("tree builder's buffers", r"^(clkbuf_|clkload|clksplit_)"),
    ("padding buffers", r"^(clkpad_|block_clkpad_)"),
    ("macro taps", r"^(sram_clkbuf_|block_clkbuf_)"),
    ("trunk and arms", r"^(clktrunk_|clkarm_)"),
    ("shared segment and trims", r"^(clkshared_|clktrim_)"),
    ("routes and taps", r"^(clkroute_|clktap_)"),
    ("clock gates", r"u_cell$|_gate\b"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff_out", help="sign-off output folder of the level, e.g. build/signoff/cdm_top")
    arguments = parser.parse_args()
    table = os.path.join(arguments.signoff_out, "power", "instances.tsv")
    if not os.path.exists(table):
        print("clock census: no power table at %s" % table)
        return 1

    # Sum each group's cells and power
    count = collections.Counter()
    power = collections.Counter()
    total = 0.0
    rows = 0
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            watts = float(row["total_w"])
            total += watts
            name = row["instance"].replace("\\", "")
            for group, pattern in GROUPS:
                if re.search(pattern, name) and (group != "clock gates" or row["cell"].startswith("sg13g2_slgcp")):
                    count[group] += 1
                    power[group] += watts
                    break
    if not rows or total <= 0:
        print("clock census: the power table at %s is empty" % table)
        return 1

    # Report each group and the clock network's share
    print("clock census of %s: %d instances, %.3f mW in all" % (arguments.signoff_out, rows, total * 1e3))
    clock = 0.0
    for group, _ in GROUPS:
        clock += power[group]
        print("  %-26s %6d cells %9.3f mW" % (group, count[group], power[group] * 1e3))
    print("  clock network              %9.3f mW, %.1f%% of the level's power" % (clock * 1e3, 100.0 * clock / total))
    print("  (the registers' own clock pin power is in their internal power and not counted here)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
