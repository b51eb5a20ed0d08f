#!/usr/bin/env python3
# Run-time copy of an SRAM's LEF whose gate areas carry the SRAM's own metal
#
# The kit's antenna rule Ant.b bounds the cumulative metal area on a gate
# over the gate's area, at most 200, counting the SRAM's own wiring behind
# each pin, which the LEF gives as the pin's ANTENNAMAXAREACAR. OpenROAD's
# antenna checker and repair read the pin's ANTENNAGATEAREA but not that
# figure, so they pass a net whose routed ratio alone is under 200 but whose
# sum with the pin's own ratio (over 80 on some address pins) is over it,
# which the kit's deck fails. Each input
# pin's gate area is scaled here by (200 - own) / 200, so that the checker's
# limit of 200 on the routed metal alone is the rule's limit on the sum:
# routed / (gate * (200 - own) / 200) <= 200 exactly when
# routed / gate + own <= 200.
#
# The copy is written only where its content changes, so that the flow's
# stages that read it rerun on content alone.

import argparse
import os
import re
import sys

LIMIT = 200.0

PIN = re.compile(r"^(\s*)PIN\s+(\S+)\s*$")
END = re.compile(r"^\s*END\s+(\S+)\s*$")
GATE = re.compile(r"^(\s*ANTENNAGATEAREA\s+)([0-9.]+)(\s+LAYER\s+(\S+)\s*;.*)$")
OWN = re.compile(r"^\s*ANTENNAMAXAREACAR\s+([0-9.]+)\s+LAYER\s+(\S+)\s*;")


class Failure(Exception):
    pass


def scale(text):
    """The LEF with every gate area scaled by its pin's own ratio, and the pins scaled."""
    lines = text.splitlines(keepends=True)
    out = list(lines)
    pin = None
    gates = {}
    owns = {}
    scaled = []
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            if pin is not None:
                raise Failure(f"line {number + 1}: PIN {match.group(2)} inside PIN {pin}")
            pin = match.group(2)
            gates = {}
            owns = {}
            continue
        if pin is None:
            if GATE.match(line) or OWN.match(line):
                raise Failure(f"line {number + 1}: antenna figure outside a pin")
            continue
        match = END.match(line)
        if match and match.group(1) == pin:
            if set(gates) != set(owns):
                raise Failure(f"pin {pin}: gate areas on {sorted(gates)} but own ratios on {sorted(owns)}")
            for layer, (index, prefix, value, rest) in gates.items():
                own = owns[layer]
                if own >= LIMIT:
                    raise Failure(f"pin {pin}: own ratio {own} on {layer} at or over {LIMIT}")
                new = value * (LIMIT - own) / LIMIT
                out[index] = f"{prefix}{new:.6f}{rest}\n"
                scaled.append((pin, layer, value, own, new))
            pin = None
            continue
        match = GATE.match(line.rstrip("\n"))
        if match:
            layer = match.group(4)
            if layer in gates:
                raise Failure(f"pin {pin}: two gate areas on {layer}")
            gates[layer] = (number, match.group(1), float(match.group(2)), match.group(3))
            continue
        match = OWN.match(line)
        if match:
            owns[match.group(2)] = float(match.group(1))
    if pin is not None:
        raise Failure(f"pin {pin} has no END")
    if not scaled:
        raise Failure("no pin with a gate area")
    return "".join(out), scaled


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="the kit's LEF of the SRAM")
    parser.add_argument("out", help="the run-time copy to write")
    arguments = parser.parse_args()
    try:
        if not os.path.isfile(arguments.lef):
            raise Failure(f"no LEF at {arguments.lef}")
        with open(arguments.lef) as handle:
            text, scaled = scale(handle.read())
    except Failure as failure:
        print(f"sram-antenna-lef: FAIL: {failure}", file=sys.stderr)
        return 1
    worst = max(scaled, key=lambda row: row[3])
    print(f"sram-antenna-lef: {len(scaled)} gate areas scaled; largest own ratio {worst[3]} on {worst[0]}"
          f" ({worst[2]} to {worst[4]:.6f} um2)")
    old = None
    if os.path.isfile(arguments.out):
        with open(arguments.out) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out + ".new", "w") as handle:
            handle.write(text)
        os.replace(arguments.out + ".new", arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
