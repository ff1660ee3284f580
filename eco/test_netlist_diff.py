#!/usr/bin/env python3
"""Tests of the rectification helpers of eco/netlist_diff.py on random functions.

variable_words must give each variable's truth table, isop a cover between its bounds, and
map_correction gates whose function is the 1.0 function combined with the cover. Each
comparison is also run once on a result spoiled on purpose, and must reject it.
"""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_diff as nd  # noqa: E402

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_*.lib*")
COUNT = 6


def cover_word(cubes, words, full):
    """Function of a sum of products."""
    result = 0
    for cube in cubes:
        term = full
        for index, value in cube:
            term &= words[index] if value else ~words[index] & full
        result |= term
    return result


def gates_word(library, gates, values, full):
    """Function of ABC's mapped gates at F, from the words of the inputs v0... and o."""
    nets = dict(values)
    pending = list(gates)
    while pending:
        rest = []
        for master, pins, output in pending:
            if all(net in nets for net in pins.values()):
                nets[output] = library.evaluate(master, {p: nets[n] for p, n in pins.items()}, full)
            else:
                rest.append((master, pins, output))
        if len(rest) == len(pending):
            raise AssertionError("mapped gates with an input that nothing drives")
        pending = rest
    return nets["F"]


def combined(combine, o, g, full):
    return {"and": o & g, "and_not": o & ~g & full, "or": o | g, "or_not": (o | ~g) & full,
            "xor": o ^ g, "xnor": ~(o ^ g) & full}[combine]


def main():
    failures = []
    generator = random.Random(2026)

    # Truth tables of the variables
    for count in range(1, 8):
        words, full = nd.variable_words(count)
        for index, word in enumerate(words):
            for minterm in range(1 << count):
                if (word >> minterm & 1) != (minterm >> index & 1):
                    failures.append(f"variable_words({count}): variable {index}, minterm {minterm}")
                    break
    words, full = nd.variable_words(COUNT)

    # Covers between their bounds
    def within(cubes, lower, upper):
        function = cover_word(cubes, words, full)
        return lower & ~function == 0 and function & ~upper == 0

    covers = 0
    for trial in range(300):
        lower = generator.getrandbits(1 << COUNT) & generator.getrandbits(1 << COUNT)
        upper = lower | generator.getrandbits(1 << COUNT)
        try:
            cubes = nd.isop(lower, upper, words, full)
        except nd.CoverTooLarge:
            continue
        covers += 1
        if not within(cubes, lower, upper):
            failures.append(f"isop: cover outside its bounds in trial {trial}")
        # The cover is irredundant: without any one cube it misses part of the lower bound
        for drop in range(len(cubes)):
            if within(cubes[:drop] + cubes[drop + 1:], lower, upper):
                failures.append(f"isop: cube {drop} of trial {trial} is redundant, or the comparison "
                                "accepts a cover without it")
    if covers < 100:
        failures.append(f"isop: only {covers} of 300 random functions within the cover limits")

    # Mapped corrections
    library = nd.Library(LIBERTY)
    if not library.texts:
        failures.append(f"no Liberty read from {LIBERTY}")
        print("\n".join(failures))
        return 1
    values_words, values_full = nd.variable_words(COUNT + 1)
    values = {f"v{i}": values_words[i] for i in range(COUNT)}
    values["o"] = values_words[COUNT]
    # The cover as a function of the first COUNT of COUNT + 1 variables
    spoiled_seen = False
    mapped = 0
    for trial in range(40):
        lower = generator.getrandbits(1 << COUNT) & generator.getrandbits(1 << COUNT) \
            & generator.getrandbits(1 << COUNT)
        if not lower:
            continue
        cubes = nd.isop(lower, lower, words, full)
        g = cover_word(cubes, values_words[:COUNT], values_full)
        for combine in sorted(nd.COMBINE):
            gates = nd.map_correction(library, cubes, COUNT, combine)
            if gates is None:
                continue
            mapped += 1
            want = combined(combine, values["o"], g, values_full)
            got = gates_word(library, gates, values, values_full)
            if got != want:
                failures.append(f"map_correction: {combine} in trial {trial} maps to another function")
            # The same comparison on the gates with the last one's inputs swapped for o
            master, pins, output = gates[-1]
            bad = gates[:-1] + [(master, {p: "o" for p in pins}, output)]
            if gates_word(library, bad, values, values_full) != want:
                spoiled_seen = True
    if mapped < 100:
        failures.append(f"map_correction: only {mapped} corrections mapped")
    if not spoiled_seen:
        failures.append("map_correction comparison never rejected a spoiled gate list")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"netlist_diff helpers: variable words for 1 to 7 variables, {covers} covers and "
          f"{mapped} mapped corrections compared; {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
