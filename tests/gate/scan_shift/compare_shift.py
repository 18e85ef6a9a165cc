#!/usr/bin/env python3
# ============================================================================
# compare_shift.py - shifted pattern against the traced chain lengths
# ============================================================================
"""Compare each chain's scan_out with its scan_in, delayed by its length.

usage: compare_shift.py CHAINS RECORD

CHAINS holds chain number, length and polarity, one chain a line, as
trace_chains.py writes it. RECORD holds one line for each test_clk edge:
scan_in[19:0] taken at the edge, then scan_out[19:0] after it. Once the
pattern has filled a chain of length L, scan_out after edge t must equal
scan_in at edge t - L + 1, inverted for polarity 1. Every chain needs at
least MINIMUM_BITS compared bits.
"""

import sys

CHAINS = 20
MINIMUM_BITS = 64


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    chains = {}
    for line in open(sys.argv[1]):
        chain, length, polarity = (int(field) for field in line.split())
        chains[chain] = (length, polarity)
    if sorted(chains) != list(range(CHAINS)):
        print(f"FAIL compare_shift: chains {sorted(chains)}")
        sys.exit(1)

    inputs = {chain: [] for chain in range(CHAINS)}
    outputs = {chain: [] for chain in range(CHAINS)}
    for line in open(sys.argv[2]):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != CHAINS or len(fields[1]) != CHAINS:
            print(f"FAIL compare_shift: record line {line.strip()!r}")
            sys.exit(1)
        for chain in range(CHAINS):
            inputs[chain].append(fields[0][CHAINS - 1 - chain])
            outputs[chain].append(fields[1][CHAINS - 1 - chain])
    cycles = len(inputs[0])

    failed = 0
    for chain in range(CHAINS):
        length, polarity = chains[chain]
        sent = "".join(inputs[chain])
        if polarity:
            sent = sent.translate(str.maketrans("01", "10"))
        received = "".join(outputs[chain])

        # bits from the first edge at which the pattern reaches scan_out
        expected = sent[:cycles - length + 1]
        observed = received[length - 1:]
        compared = len(expected)
        mismatches = [index for index in range(compared) if expected[index] != observed[index]]

        # the delay at which the output matches, for the record
        delay = next((candidate for candidate in range(1, cycles - MINIMUM_BITS + 2)
                      if received[candidate - 1:] == sent[:cycles - candidate + 1]), None)

        ones = expected.count("1")
        verdict = "ok"
        if length <= 0 or compared < MINIMUM_BITS:
            verdict = f"only {compared} bits compared"
        elif mismatches:
            verdict = f"{len(mismatches)} mismatches, first at edge {mismatches[0] + length}"
        elif ones == 0 or ones == compared:
            verdict = "pattern constant"
        if verdict != "ok":
            failed += 1
        print(f"chain {chain:2d}: length {length:5d}, matched delay {delay}, {compared} bits, {verdict}")

    if failed:
        print(f"FAIL compare_shift: {failed} chains")
        sys.exit(1)
    print(f"PASS compare_shift: {CHAINS} chains over {cycles} edges")


if __name__ == "__main__":
    main()
