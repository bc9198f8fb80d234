#!/usr/bin/env python3
# ============================================================================
# scan_break.py
# Netlist copy with one scan chain cut
# ============================================================================
#
# scan_break.py NETLIST OUT NAME
#
# Ties the scan data input of the first scan flop whose instance name holds
# NAME to 0, which cuts the one chain through that flop. The scan shift
# check must then fail on exactly one chain.

import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_sdf\w+)\s+(\\\S+|\w+)\s*\(")
SCAN_INPUT = re.compile(r"\.SCD\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def fail(message):
    print(f"FAIL  scan break: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_break.py NETLIST OUT NAME")
    netlist, out, name = sys.argv[1:]
    try:
        with open(netlist) as handle:
            statements = handle.read().split(";")
    except OSError as error:
        fail(f"cannot read {netlist}: {error}")

    for index, statement in enumerate(statements):
        instance = INSTANCE.match(statement)
        if not instance or name not in instance.group(2):
            continue
        scan_input = SCAN_INPUT.search(statement)
        if not scan_input:
            fail(f"{instance.group(2).strip()} has no SCD connection")
        statements[index] = statement[:scan_input.start()] + ".SCD(1'b0)" + statement[scan_input.end():]
        break
    else:
        fail(f"no scan flop named like {name} in {netlist}")

    try:
        with open(out, "w") as handle:
            handle.write(";".join(statements))
    except OSError as error:
        fail(f"cannot write {out}: {error}")
    print(f"LDG: scan input of {instance.group(2).strip()} ({instance.group(1)}) tied to 0, "
          f"was {scan_input.group(1).strip()}")


if __name__ == "__main__":
    main()
