import gzip
import os
import re
import statistics

lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
families = {
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_{}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_{}_nldm_211120.lib.gz",
}
table = re.compile(r"(cell_rise|cell_fall)\s*\([^)]*\)\s*\{(.*?)\}", re.S)
values = re.compile(r"values\s*\((.*?)\)\s*;", re.S)


def delays(path):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    found = {}
    for block in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = block.split(")", 1)[0].strip().strip('"')
        numbers = []
        for match in table.finditer(block):
            body = values.search(match.group(2)).group(1)
            numbers += [float(x) for x in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", body)]
        found[name] = numbers
    return found


def ratios(corner):
    result = []
    skipped = []
    cells = 0
    for family, pattern in families.items():
        typical = delays(os.path.join(lib_dir, pattern.format("TT")))
        other = delays(os.path.join(lib_dir, pattern.format(corner)))
        for name, base in typical.items():
            if name not in other or len(other[name]) != len(base):
                skipped.append(name)
                continue
            cells += 1
            result += [o / b for o, b in zip(other[name], base) if b > 0]
    return cells, skipped, result


for corner in ("SS", "FF"):
    cells, skipped, found = ratios(corner)
    found.sort()
    low = found[len(found) // 20]
    high = found[len(found) * 19 // 20]
    print(f"{corner}/TT cells {cells} entries {len(found)} "
          f"median {statistics.median(found):.3f} mean {statistics.fmean(found):.3f} "
          f"5% {low:.3f} 95% {high:.3f} min {found[0]:.3f} max {found[-1]:.3f}")
    if skipped:
        print(f"  tables unlike TT, left out: {' '.join(skipped)}")
