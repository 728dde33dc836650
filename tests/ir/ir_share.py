"""The static drops of the levels add: a cell inside a partition sees the top's drop and its own. Each level's
sign-off holds its own share (2% a partition, 1% the top); this sums the worst partition's drop and the top's
against the 3% a rail that the requirements allow.

Arguments: the sign-off results folder, then optionally the tile's, the bank's and the top's run names (the base's by
default; the ECO revision's are dce_tile, dce_bank_eco and hadar_dce_eco)."""

import json
import sys

TOTAL_PCT = 3.0


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise KeyError(f"{path} has no ir_drop_pct figure (verdict {report.get('verdict')})")
    return float(figures["ir_drop_pct"])


def main(results, names=("dce_tile", "dce_bank", "hadar_dce")):
    if len(names) != 3:
        print(f"ir share: three run names wanted (tile, bank, top), got {len(names)}")
        return 1
    tile, bank, top = names
    try:
        levels = {name: drop(f"{results}/{name}/report.json") for name in names}
    except (OSError, KeyError, ValueError) as error:
        print(f"ir share: {error}")
        return 1
    for name, value in levels.items():
        print(f"ir share: {name} {value:.2f}%")
    total = max(levels[tile], levels[bank]) + levels[top]
    verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
    print(f"ir share: worst partition plus top {total:.2f}% against {TOTAL_PCT:.1f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1] if len(sys.argv) > 1 else "build/signoff", *([tuple(sys.argv[2:])] if len(sys.argv) > 2 else [])))
