"""Chain reports of the scan stitching, and the search for a chain's length in a shift log"""

import random


def read_report(path):
    """{port index: (length, end inverted)} from a scan_chains.txt."""
    chains = {}
    with open(path) as file:
        for line in file:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            chains[int(fields[0])] = (int(fields[1]), int(fields[2]))
    if not chains:
        raise ValueError(f"{path}: no chains")
    return chains


def make_pattern(chains, cycles, seed):
    """Random bits, one column per chain."""
    generator = random.Random(seed)
    return [[generator.randint(0, 1) for _ in range(chains)] for _ in range(cycles)]


def find_length(sent, seen, shortest_match=64):
    """The delay and polarity by which a chain's output repeats its input, or None.

    seen holds '0', '1', 'x' or 'z' per cycle. A delay counts only where every later output is
    known and equals the input of that many cycles before, directly or inverted, over at least
    shortest_match cycles.
    """
    cycles = len(seen)
    for delay in range(cycles - shortest_match + 1):
        window = seen[delay:]
        if any(bit not in "01" for bit in window):
            continue
        for inverted in (0, 1):
            if all(int(bit) == sent[index] ^ inverted for index, bit in enumerate(window)):
                return delay, inverted
    return None
