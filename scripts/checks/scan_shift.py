#!/usr/bin/env python3
"""Pattern for the scan shift bench, and the judgement of its log.

usage: scan_shift.py pattern FILE ROUNDS
       scan_shift.py judge LOG PATTERN PART_CHAINS POOL_CHAINS
"""
import random
import re
import sys

# Chains 0 to 31 are the top's, and chain 32 + 24*P + i is chain i of u_partP
CHAINS = 224
MAX_LENGTH = 300


def group_of(chain):
    return 0 if chain < 32 else (chain - 32) // 48


def port_name(chain):
    return f"scan_out[{chain}]" if chain < 32 else f"pscan_out[{chain - 32}]"


def write_pattern(path, rounds):
    generator = random.Random(20251)
    with open(path, "w") as out:
        for _ in range(rounds):
            out.write("".join(generator.choice("01") for _ in range(CHAINS)) + "\n")


def read_pattern(path):
    rows = [line.strip() for line in open(path) if line.strip()]
    # Each row is written MSB first, chain CHAINS-1 on the left
    return [[row[CHAINS - 1 - chain] for chain in range(CHAINS)] for row in rows]


def read_lengths(path):
    lengths = {}
    with open(path) as tsv:
        header = tsv.readline().split()
        if header != ["chain", "position", "instance"]:
            sys.exit(f"unparsed header in {path}: {header}")
        for line in tsv:
            fields = line.split("\t")
            if len(fields) != 3 or not fields[0].isdigit():
                sys.exit(f"unparsed line in {path}: {line!r}")
            chain = int(fields[0])
            lengths[chain] = lengths.get(chain, 0) + 1
    return lengths


def judge(log_path, pattern_path, part_chains, pool_chains):
    pattern = read_pattern(pattern_path)
    rounds = len(pattern)
    part_lengths = read_lengths(part_chains)
    pool_lengths = read_lengths(pool_chains)
    if sorted(part_lengths) != list(range(24)) or sorted(pool_lengths) != list(range(32)):
        sys.exit("chain reports do not list 24 partition and 32 top chains")
    expected = [pool_lengths[c] if c < 32 else part_lengths[(c - 32) % 24] for c in range(CHAINS)]

    strobes = {}
    changes = []
    done = None
    start = None
    for line in open(log_path):
        line = line.rstrip("\n")
        if match := re.fullmatch(r"STROBE (\d) (\d+) ([01xz]{%d})" % CHAINS, line):
            group, round_, bits = int(match[1]), int(match[2]), match[3]
            strobes[(group, round_)] = bits
        elif match := re.fullmatch(r"CHANGE (\d+) ([01xz]{%d})" % CHAINS, line):
            changes.append((int(match[1]), match[2]))
        elif match := re.fullmatch(r"START ([01xz]{%d})" % CHAINS, line):
            start = match[1]
        elif match := re.fullmatch(r"DONE rounds (\d+) edges (\d+)", line):
            done = int(match[1])
        elif line.startswith(("STROBE", "CHANGE", "DONE", "START")):
            sys.exit(f"unparsed bench line: {line[:80]}")
    if start is None:
        sys.exit("the bench printed no start state")
    if done != rounds:
        sys.exit(f"the bench did not finish {rounds} rounds")
    if len(strobes) != 4 * rounds:
        sys.exit(f"{len(strobes)} strobes for {4 * rounds}")

    failures = 0

    # Stagger and phase: a group's outputs change only just after its shift
    # clock rises, at S+4+2g+8r. After the last round ends at F = S+8n+6,
    # the capture pulses at F+4 and F+5 may change them too, whenever the
    # pattern has loaded ones into the capture sequencer.
    capture_edges = {8 * rounds + 6 + 4, 8 * rounds + 6 + 5}
    previous = start
    for edge, bits in changes:
        for chain in range(CHAINS):
            if bits[CHAINS - 1 - chain] == previous[CHAINS - 1 - chain]:
                continue
            if edge in capture_edges:
                continue
            offset = edge - 4 - 2 * group_of(chain)
            if offset < 0 or offset % 8 != 0 or offset // 8 >= rounds:
                print(f"FAIL {port_name(chain)}: changed at edge S+{edge}, not a rise of shift_clk{group_of(chain)}")
                failures += 1
        previous = bits

    # Length and the pattern. SDFH has only QN, so a bit applied in round r
    # leaves a chain of n flops in round r+n-1, inverted when n is odd. We
    # look for the one length at which every later strobe fits.
    lengths = []
    for chain in range(CHAINS):
        group = group_of(chain)
        applied = [pattern[r][chain] for r in range(rounds)]
        seen = [strobes[(group, r)][CHAINS - 1 - chain] for r in range(rounds)]
        matches = []
        for length in range(1, MAX_LENGTH + 1):
            lag = length - 1
            if rounds - lag < 32:
                break
            flip = length % 2
            if all(seen[r] in "01" and int(seen[r]) == int(applied[r - lag]) ^ flip
                   for r in range(lag, rounds)):
                matches.append(length)
        name = port_name(chain)
        if len(matches) != 1:
            print(f"FAIL {name} group {group}: {'no' if not matches else len(matches)} delay fits "
                  f"the pattern (expected {expected[chain]} flops); last strobes {''.join(seen[-16:])}")
            failures += 1
            continue
        length = matches[0]
        lengths.append(length)
        verdict = "pass" if length == expected[chain] and length <= MAX_LENGTH else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"CHAIN {name} group {group} length {length} expected {expected[chain]} "
              f"rounds {rounds} {verdict}")

    if lengths:
        print(f"scan shift: {len(lengths)} of {CHAINS} chains intact, lengths {min(lengths)} to {max(lengths)}, "
              f"{len(changes)} output changes all at their group's shift edges" if failures == 0 else
              f"scan shift: {failures} misses")
    if failures or len(lengths) != CHAINS:
        print(f"scan shift: FAIL, {failures} misses")
        sys.exit(1)
    print("scan shift: PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "pattern":
        write_pattern(sys.argv[2], int(sys.argv[3]))
    elif len(sys.argv) == 6 and sys.argv[1] == "judge":
        judge(*sys.argv[2:])
    else:
        sys.exit(__doc__)
