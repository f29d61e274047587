"""What-if parasitics: each clock net routed round a memory scaled to its pins' bounding box.

usage: spef_scale.py DETOURS_REPORT SPEF_IN SPEF_OUT [MIN_EXTRA_UM]

For every net of the trunk detour report (flow/trunk_detours.py) whose routed wire exceeds its pins' half
perimeter by MIN_EXTRA_UM (100 by default), the total capacitance, every capacitance and every resistance of its
own section of SPEF_IN are multiplied by half perimeter / routed length. Coupling capacitance listed under a
neighbour's section is left as it is. The result approximates the same nets routed along their bounding boxes; it
is no extraction, and serves only to read how much of the clock insertion the detours take. It fails when a
listed net is missing from the SPEF.
"""
import re
import sys


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    minimum = float(sys.argv[4]) if len(sys.argv) == 5 else 100.0
    factors = {}
    with open(sys.argv[1]) as report:
        for line in report:
            fields = line.split()
            if len(fields) != 5 or line.startswith(("#", "net ")):
                continue
            name, _pins, bounding, routed, extra = fields
            if float(extra) >= minimum:
                factors[name] = float(bounding) / float(routed)
    if not factors:
        sys.exit(f"no net in {sys.argv[1]} is routed {minimum} um beyond its bounding box")
    by_id = {}
    scaled = set()
    section = None
    factor = None
    with open(sys.argv[2]) as source, open(sys.argv[3], "w") as out:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "map"
            elif section == "map":
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    if match.group(2) in factors:
                        by_id[match.group(1)] = match.group(2)
                elif line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                name = by_id.get(fields[1], fields[1] if fields[1] in factors else None)
                factor = factors.get(name) if name else None
                if factor is not None:
                    scaled.add(name)
                    line = f"*D_NET {fields[1]} {float(fields[2]) * factor:g}\n"
            elif line.startswith(("*CAP", "*RES")):
                section = "values"
            elif line.startswith("*END"):
                section = None
                factor = None
            elif factor is not None and section == "values":
                fields = line.split()
                if len(fields) >= 3:
                    fields[-1] = f"{float(fields[-1]) * factor:g}"
                    line = " ".join(fields) + "\n"
            out.write(line)
    missing = sorted(set(factors) - scaled)
    if missing:
        sys.exit(f"nets not found in {sys.argv[2]}: {' '.join(missing)}")
    for name in sorted(factors):
        print(f"{name} scaled by {factors[name]:.3f}")


if __name__ == "__main__":
    main()
