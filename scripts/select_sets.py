#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CONTEXTS = 24
STEPS = 5
ALL = (1 << CONTEXTS) - 1
BENCH = Path(__file__).resolve().parent.parent / "tb" / "dfc_cluster_tb.sv"
TABLE = re.compile(r"localparam logic \[23:0\] SPREAD \[SPREAD_SETS\] = '\{(.*?)\};", re.S)


# prefix network with one pin forced
def prefix(value, fault=None):
    below = (value << 1) & ALL
    for step in range(STEPS):
        a = below
        b = (below << (1 << step)) & ALL
        if fault and fault[1] == step:
            _, _, pin, bit, level = fault
            if pin == "a":
                a = a | (1 << bit) if level else a & ~(1 << bit)
            elif pin == "b":
                b = b | (1 << bit) if level else b & ~(1 << bit)
        below = a | b
        if fault and fault[1] == step and fault[2] == "y":
            bit, level = fault[3], fault[4]
            below = below | (1 << bit) if level else below & ~(1 << bit)
    return below


def faults():
    for network in ("masked", "ready"):
        for step in range(STEPS):
            for pin in "aby":
                for bit in range(CONTEXTS):
                    for level in (0, 1):
                        yield (network, step, pin, bit, level)


# A single context at a time is enough to expose a stuck-at-0, and no context at
# all a stuck-at-1, because the network is made of OR gates only. Bit 0 of the
# masked input is never set, since no pointer includes context 0.
def changes_output(fault):
    first = 1 if fault[0] == "masked" else 0
    inputs = [1 << bit for bit in range(first, CONTEXTS)]
    if fault[4]:
        inputs.append(0)
    return any(prefix(value, fault) != prefix(value) for value in inputs)


def tag(grant):
    number = 0
    for context in range(CONTEXTS):
        if grant >> context & 1:
            number |= context
    return number


# sending class with the ready set held, one tag per grant
def order(members, after_last, count, fault=None):
    masked_fault = fault if fault and fault[0] == "masked" else None
    ready_fault = fault if fault and fault[0] == "ready" else None
    below_ready = prefix(members, ready_fault)
    if not (below_ready >> (CONTEXTS - 1) | members >> (CONTEXTS - 1)) & 1:
        return []
    tags = []
    for _ in range(count):
        masked = members & after_last
        below_masked = prefix(masked, masked_fault)
        if (below_masked >> (CONTEXTS - 1) | masked >> (CONTEXTS - 1)) & 1:
            grant, after_last = masked & ~below_masked, below_masked
        else:
            grant, after_last = members & ~below_ready, below_ready
        tags.append(tag(grant & ALL))
    return tags


def mask(members):
    return sum(1 << context for context in members)


# The pointer only reaches the select through the masked input, so the starts
# are the distinct values of the set above each context.
def starts(members):
    value = mask(members)
    seen = []
    for context in range(CONTEXTS):
        after = value & (ALL << (context + 1)) & ALL
        if after not in seen:
            seen.append(after)
    return seen


# The first set of the run accepts any member as its first token, so the
# reference then follows the faulty first token.
def caught(members, fault, any_first=False):
    inputs = starts(members) if fault[0] == "masked" else [mask(members)]
    if all(prefix(value, fault) == prefix(value) for value in inputs):
        return False
    count = 2 * len(members) + 1
    for after_last in starts(members):
        bad = order(mask(members), after_last, count, fault)
        good = order(mask(members), after_last, count)
        if any_first and bad and bad[0] in members:
            first = members.index(bad[0])
            good = [members[(first + n) % len(members)] for n in range(count)]
        if bad == good:
            return False
    return True


def candidates():
    found = set()
    for spacing in range(1, CONTEXTS):
        for first in range(CONTEXTS):
            spaced = tuple(range(first, CONTEXTS, spacing))
            found.add(spaced)
            for extra in range(first):
                found.add(tuple(sorted({extra, *spaced})))
    return sorted(found, key=lambda members: (len(members), members))


def choose(detectable):
    pool = candidates()
    cover = []
    for members in pool:
        bits = 0
        for index, fault in enumerate(detectable):
            if caught(members, fault):
                bits |= 1 << index
        cover.append(bits)
    left = (1 << len(detectable)) - 1
    chosen = []
    while left:
        best = max(range(len(pool)), key=lambda i: (bin(cover[i] & left).count("1"), -i))
        if not cover[best] & left:
            break
        chosen.append(pool[best])
        left &= ~cover[best]
    missed = [fault for index, fault in enumerate(detectable) if left >> index & 1]
    return sorted(chosen, key=lambda members: (len(members), members)), missed


def table(sets):
    words = [f"24'h{mask(members):06x}" for members in sets]
    lines = [", ".join(words[i:i + 8]) for i in range(0, len(words), 8)]
    return "  localparam logic [23:0] SPREAD [SPREAD_SETS] = '{\n    " + ",\n    ".join(lines) + "\n  };"


def read_table(path):
    text = Path(path).read_text()
    match = TABLE.search(text)
    if not match:
        return None
    sets = []
    for word in match.group(1).replace("\n", " ").split(","):
        word = word.strip()
        if not re.fullmatch(r"24'h[0-9a-fA-F]{6}", word):
            return None
        value = int(word[4:], 16)
        sets.append(tuple(c for c in range(CONTEXTS) if value >> c & 1))
    declared = re.search(r"localparam int SPREAD_SETS = (\d+);", text)
    if not declared or int(declared.group(1)) != len(sets) or not all(sets):
        return None
    return sets


def check(path):
    sets = read_table(path)
    if sets is None:
        print(f"no SPREAD table could be read from {path}")
        return 1
    every = list(faults())
    detectable = [fault for fault in every if changes_output(fault)]
    missed = [fault for fault in detectable
              if not any(caught(members, fault, index == 0) for index, members in enumerate(sets))]
    print(f"{len(sets)} sets, {len(every)} faults, {len(detectable)} can change the output, "
          f"{len(every) - len(detectable)} cannot, {len(detectable) - len(missed)} caught, {len(missed)} missed")
    for fault in missed:
        print("missed: %s network, step %d, pin %s, bit %d, stuck at %d" % fault)
    return 1 if missed else 0


def main(argv):
    if argv and argv[0] == "--check":
        return check(argv[1] if len(argv) > 1 else BENCH)
    every = list(faults())
    detectable = [fault for fault in every if changes_output(fault)]
    sets, missed = choose(detectable)
    for fault in missed:
        print("missed: %s network, step %d, pin %s, bit %d, stuck at %d" % fault, file=sys.stderr)
    print(f"  localparam int SPREAD_SETS = {len(sets)};")
    print(table(sets))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
