"""Routed length against pin bounding box for the clock trunk and tap nets of a routed DEF.

usage: trunk_detours.py FINAL_DEF REPORT

The trunk builder (flow/cts.tcl) places its repeaters on rectilinear Steiner edges and the tree is balanced on
wire estimated from the placement, which follows the same edges. A memory blocks Metal2 to Metal4, so an edge
that crosses one is routed round it. This report lists every net that carries the trunk's non-default rule or
drives from a tap, with its routed wire (segment lengths from the DEF, vias not counted), the half perimeter of
its pins' cell origins and the difference. It reads only; it fails when the DEF lacks a section or has no such
net, or when such a net has no routed wire.
"""
import re
import sys


def parse(path):
    components = {}
    nets = {}
    units = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END NETS"):
                section = "done"
                break
            if section == "components":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
            elif section == "nets":
                match = re.match(r"\s*-\s+(\S+)\s*(.*)", line)
                if match:
                    current = [match.group(2)]
                    nets[match.group(1)] = current
                elif current is not None:
                    current.append(line)
    if units is None or section != "done" or not components or not nets:
        sys.exit(f"{path}: UNITS, COMPONENTS or NETS missing or empty")
    return units, components, {name: " ".join(lines) for name, lines in nets.items()}


def routed_length(text):
    total = 0
    for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+-?\d+)?\s*\)", segment):
            if previous is None:
                previous = (int(x), int(y))
                continue
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            total += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
            previous = point
    return total


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, components, nets = parse(sys.argv[1])
    rows = []
    for name, text in nets.items():
        head = text.split("+")[0]
        if "clock_trunk" not in text and not name.startswith("clk_tap_"):
            continue
        points = []
        for instance, _pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                continue
            if instance not in components:
                sys.exit(f"net {name}: instance {instance} not among the components")
            points.append(components[instance][1:])
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        box = (min(xs), min(ys), max(xs), max(ys))
        bounding = (box[2] - box[0] + box[3] - box[1]) / units
        routed = routed_length(text) / units
        if routed == 0:
            sys.exit(f"net {name} has no routed wire")
        rows.append((routed - bounding, name, len(points), bounding, routed))
    if not rows:
        sys.exit("no clock trunk or tap net found")
    rows.sort(reverse=True)
    with open(sys.argv[2], "w") as report:
        report.write(f"# {len(rows)} clock trunk and tap nets of {sys.argv[1]}\n")
        report.write(f"# pin bounding box {sum(r[3] for r in rows):.0f} um, routed {sum(r[4] for r in rows):.0f} um\n")
        report.write("net pins bounding_um routed_um extra_um\n")
        for extra, name, pins, bounding, routed in rows:
            report.write(f"{name} {pins} {bounding:.1f} {routed:.1f} {extra:.1f}\n")


if __name__ == "__main__":
    main()
