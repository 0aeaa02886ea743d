#!/usr/bin/env python3
"""Scan shift result against the chains that the layout stitched."""

import re
import sys

CHAINS = 16
CLOCKS = ["core_clk"] * 11 + ["rx_clk0", "rx_clk1", "tx_clk0", "tx_clk1", "reg_clk"]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_lengths.py SIMULATION_LOG LAYOUT_LOG...")
    simulation_log, layout_logs = sys.argv[1], sys.argv[2:]
    failures = []

    # Lengths seen in the shift
    try:
        with open(simulation_log) as handle:
            simulation = handle.read()
    except OSError as error:
        sys.exit(f"SCAN FAIL: {error}")
    shifted = {int(chain): int(length) for chain, length in re.findall(r"^CHAIN (\d+) LENGTH (\d+)$", simulation, re.M)}
    for line in re.findall(r"^CHAIN \d+ (?:BROKEN|CORRUPT).*$", simulation, re.M):
        failures.append(line)
    if not re.search(r"^SCAN SHIFT PASS$", simulation, re.M):
        failures.append("the shift did not finish with a pass")

    # Lengths that the stitching reported, where a later stitch replaces an earlier one
    stitched = {}
    for layout_log in layout_logs:
        try:
            with open(layout_log) as handle:
                layout = handle.read()
        except OSError as error:
            sys.exit(f"SCAN FAIL: {error}")
        for chain, clock, length in re.findall(r"Scan chain (\d+) on (\S+): (\d+) flops", layout):
            stitched[int(chain)] = (clock, int(length))

    print(f"{'chain':>5} {'clock':<9} {'stitched':>8} {'shifted':>8}")
    for chain in range(CHAINS):
        clock, expected = stitched.get(chain, ("-", None))
        length = shifted.get(chain)
        print(f"{chain:>5} {clock:<9} {expected if expected else '-':>8} {length if length else '-':>8}")
        if expected is None:
            failures.append(f"chain {chain}: no length in the layout log")
        elif clock != CLOCKS[chain]:
            failures.append(f"chain {chain}: stitched on {clock}, expected {CLOCKS[chain]}")
        if not length:
            failures.append(f"chain {chain}: did not shift")
        elif expected is not None and length != expected:
            failures.append(f"chain {chain}: {length} flops shifted, {expected} stitched")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN FAIL: {len(failures)} problems")
        sys.exit(1)
    print(f"SCAN PASS: {CHAINS} chains, {sum(shifted.values())} flops")


if __name__ == "__main__":
    main()
