import re
import sys
from collections import Counter

CELL = re.compile(r"^\s+(\d+)\s+[0-9.]+(?:E[+-]?\d+)?\s+(\S+)$")


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flops"
    if cell.startswith("fakeram"):
        return "macros"
    if cell.startswith(("BUF", "INV")):
        return "buffers and inverters"
    return "logic gates"


# The cell lines of the last design in a Yosys stat report, checked against its cell total.
def read_stat(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    starts = [i for i, line in enumerate(lines) if line.startswith("=== ")]
    if not starts:
        raise ValueError(f"{path}: no design in the report")
    cells = Counter()
    total = None
    for line in lines[starts[-1]:]:
        match = CELL.match(line)
        if not match:
            continue
        count, name = int(match.group(1)), match.group(2)
        if name == "cells":
            total = count
        elif name.endswith("_ASAP7_75t_R") or name.startswith("fakeram"):
            cells[name] += count
        else:
            raise ValueError(f"{path}: unknown cell line: {line.strip()}")
    if total is None:
        raise ValueError(f"{path}: no cell total")
    if sum(cells.values()) != total:
        raise ValueError(f"{path}: cell lines sum to {sum(cells.values())}, the total says {total}")
    return cells


def main(arguments):
    if len(arguments) != 3:
        print("usage: cell_diff.py BASE_STAT ECO_STAT MAX_GATES", file=sys.stderr)
        return 2
    try:
        base, eco = read_stat(arguments[0]), read_stat(arguments[1])
        limit = int(arguments[2])
    except (OSError, ValueError) as error:
        print(f"cell_diff: {error}", file=sys.stderr)
        return 2

    kinds = ["flops", "logic gates", "buffers and inverters", "macros"]
    base_kinds, eco_kinds = Counter(), Counter()
    for cell, count in base.items():
        base_kinds[kind(cell)] += count
    for cell, count in eco.items():
        eco_kinds[kind(cell)] += count
    print(f"{'cells':<24}{'base':>8}{'eco':>8}{'added':>8}")
    for name in kinds:
        print(f"{name:<24}{base_kinds[name]:>8}{eco_kinds[name]:>8}{eco_kinds[name] - base_kinds[name]:>8}")
    print(f"{'total':<24}{sum(base.values()):>8}{sum(eco.values()):>8}{sum(eco.values()) - sum(base.values()):>8}")

    # every cell that is not a flop or a macro counts as a gate
    gates = sum(eco_kinds[name] - base_kinds[name] for name in ("logic gates", "buffers and inverters"))
    flops = eco_kinds["flops"] - base_kinds["flops"]
    verdict = "pass" if gates < limit else "FAIL"
    print(f"added: {flops} flops, {gates} gates (under {limit} required): {verdict}")
    return 0 if gates < limit else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
