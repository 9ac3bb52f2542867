#!/usr/bin/env python3
"""Pick the flip-flops whose synchronous reset goes into logic.

nextpnr-ecp5 puts the flip-flops of one logic tile (eight) on one clock and
one set/reset net. A synchronous reset or clear that only a few flip-flops
share takes a whole tile's flip-flops for those few, and the register
block's per-queue flags and the counters' pending counts made some 150 such
sets in the link region. This script reads the design after gate mapping,
before flip-flop mapping, groups the flip-flops with a synchronous reset by
clock and reset net (and their polarities), and lists every flip-flop of a
group smaller than the threshold, for ``dffunmap -srst-only``, which makes
the reset a gate in front of D. Asynchronous resets are left as they are.

Usage: control_sets.py DESIGN.json THRESHOLD SELECTION_OUT
"""
import collections
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    design, threshold, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
    with open(design) as f:
        modules = json.load(f)["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"control_sets: {len(tops)} top modules in {design}")
    top = tops[0]
    groups = collections.defaultdict(list)
    flip_flops = 0
    for name, cell in modules[top]["cells"].items():
        match = re.fullmatch(r"\$_SDFF(C?E)?_([NP])([NP])[01]([NP])?_", cell["type"])
        if cell["type"].startswith("$_") and "DFF" in cell["type"]:
            flip_flops += 1
        if not match:
            continue
        connections = cell["connections"]
        key = (tuple(connections["C"]), match.group(2), tuple(connections["R"]), match.group(3))
        groups[key].append(name)
    if flip_flops == 0:
        sys.exit(f"control_sets: no flip-flop in {design}, so it was not written before flip-flop mapping")
    picked = [name for names in groups.values() if len(names) < threshold for name in names]
    with open(out, "w") as f:
        for name in sorted(picked):
            f.write(f"{top}/{name}\n")
    sizes = collections.Counter(min(len(names), threshold) for names in groups.values())
    small = sum(1 for names in groups.values() if len(names) < threshold)
    print(f"control_sets: {flip_flops} flip-flops, {sum(len(n) for n in groups.values())} with a synchronous "
          f"reset in {len(groups)} clock and reset sets; {len(picked)} flip-flops of the {small} sets "
          f"under {threshold} get their reset as logic")
    print("control_sets: sets by size: " + ", ".join(
        f"{'%d+' % size if size == threshold else size}: {count}" for size, count in sorted(sizes.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
