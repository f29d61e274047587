"""The highest layer on the way from each memory input to its antenna diode, on a routed database.

usage: openroad -python -exit flow/diode_joins.py   (DIODE_DATABASE and DIODE_REPORT in the environment)

For every input pin of every memory whose net carries an sg13g2_antennanp diode, the net's routed wire is decoded
into a graph of points by layer: wire segments join points on one layer (cut where another point of the layer
lies on them), vias join the layers at a point, and the shapes of each pin on the net join the points that lie
on them. A pin counts as joined at a point of the wire that lies on one of its pin shapes' layers inside that
shape. The report gives, for each memory pin, the lowest layer L such that the wire joins the pin to a diode
through Metal1 to L only (the bottleneck path), and a histogram of L. Until layer L is made, the metal below it
that reaches the gate inside the memory is not yet joined to that diode, so it counts towards the gate's antenna
ratio. The report also lists each memory input whose net carries no diode, with the net's driver, and counts the
inputs without a net.

It reads only. It fails when the database is missing or has no memory, when no memory input carries a diode,
when a memory input's net with a diode has no wire, or when the wire joins the pin to no diode at all.
"""
import heapq
import os

import odb


def layer_index(layer):
    return layer.getRoutingLevel() if layer.getRoutingLevel() > 0 else None


def decode(wire):
    """Edges between points (x, y, level) of a wire: pairs of points and the level of the edge."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    edges = []
    current = None
    level = None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            level = layer_index(decoder.getLayer())
            current = None
            if opcode != odb.dbWireDecoder.PATH:
                start = points.get(decoder.getJunctionValue())
                if start is not None:
                    current = (start[0], start[1], level)
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            x, y = point[0], point[1]
            node = (x, y, level)
            if current is not None and current != node:
                edges.append((current, node, level))
            current = node
            points[decoder.getJunctionId()] = node
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            bottom = layer_index(via.getBottomLayer())
            top = layer_index(via.getTopLayer())
            if current is None:
                raise SystemExit(f"{wire.getNet().getName()}: via without a point")
            x, y = current[0], current[1]
            other = top if current[2] == bottom else bottom
            node = (x, y, other)
            edges.append(((x, y, bottom), (x, y, top), max(bottom, top)))
            current = node
            level = other
            points[decoder.getJunctionId()] = node
    return edges


def split(edges):
    """Segments cut at every point of the same layer that lies on them, since the router joins wires at
    T-junctions by shared coordinates alone."""
    nodes = {node for edge in edges for node in edge[:2]}
    result = []
    for a, b, level in edges:
        if a[2] != b[2]:
            result.append((a, b, level))
            continue
        inner = [node for node in nodes if node[2] == a[2] and node not in (a, b)
                 and min(a[0], b[0]) <= node[0] <= max(a[0], b[0]) and min(a[1], b[1]) <= node[1] <= max(a[1], b[1])
                 and (a[0] == b[0] == node[0] or a[1] == b[1] == node[1])]
        chain = sorted([a, b] + inner, key=lambda node: (abs(node[0] - a[0]) + abs(node[1] - a[1])))
        for first, second in zip(chain, chain[1:]):
            result.append((first, second, level))
    return result


def pin_shapes(iterm):
    """Pin shapes of an instance pin, as (level, x0, y0, x1, y1) in the die's coordinates."""
    transform = iterm.getInst().getTransform()
    orient = transform.getOrient()
    offset = transform.getOffset()
    flips = {"R0": (1, 1), "MX": (1, -1), "MY": (-1, 1), "R180": (-1, -1)}
    if orient not in flips:
        raise SystemExit(f"{iterm.getInst().getName()}: orientation {orient} not handled")
    fx, fy = flips[orient]
    shapes = []
    for mpin in iterm.getMTerm().getMPins():
        for box in mpin.getGeometry():
            layer = box.getTechLayer()
            if layer is None or layer_index(layer) is None:
                continue
            xs = sorted((fx * box.xMin() + offset[0], fx * box.xMax() + offset[0]))
            ys = sorted((fy * box.yMin() + offset[1], fy * box.yMax() + offset[1]))
            shapes.append((layer_index(layer), xs[0], ys[0], xs[1], ys[1]))
    if not shapes:
        raise SystemExit(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape")
    return shapes


def touching(nodes, shapes):
    found = set()
    for node in nodes:
        for level, x0, y0, x1, y1 in shapes:
            if node[2] == level and x0 <= node[0] <= x1 and y0 <= node[1] <= y1:
                found.add(node)
    return found


def bottleneck(edges, sources, targets):
    """Least possible highest level on a path from a source to a target, or None."""
    neighbours = {}
    for a, b, level in edges:
        neighbours.setdefault(a, []).append((b, level))
        neighbours.setdefault(b, []).append((a, level))
    best = {}
    heap = []
    for source in sources:
        best[source] = source[2]
        heapq.heappush(heap, (source[2], source))
    while heap:
        cost, node = heapq.heappop(heap)
        if cost > best.get(node, 1 << 30):
            continue
        if node in targets:
            return cost
        for other, level in neighbours.get(node, []):
            new = max(cost, level, other[2])
            if new < best.get(other, 1 << 30):
                best[other] = new
                heapq.heappush(heap, (new, other))
    return None


def main():
    database = os.environ.get("DIODE_DATABASE")
    report_path = os.environ.get("DIODE_REPORT")
    if not database or not report_path:
        raise SystemExit(__doc__)
    if not os.path.isfile(database):
        raise SystemExit(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    tech = db.getTech()
    names = {layer.getRoutingLevel(): layer.getName() for layer in tech.getLayers() if layer.getRoutingLevel() > 0}
    rows = []
    bare = []
    unconnected = 0
    memories = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not memories:
        raise SystemExit("no memory in the database")
    for memory in sorted(memories, key=lambda inst: inst.getName()):
        for iterm in memory.getITerms():
            if iterm.getIoType() != "INPUT":
                continue
            net = iterm.getNet()
            if net is None:
                unconnected += 1
                continue
            diodes = [other for other in net.getITerms()
                      if other.getInst().getMaster().getName() == "sg13g2_antennanp"]
            if not diodes:
                drivers = [f"{other.getInst().getName()} ({other.getInst().getMaster().getName()})"
                           for other in net.getITerms() if other.isOutputSignal()]
                bare.append((memory.getName(), iterm.getMTerm().getName(), net.getName(), ",".join(drivers) or "-"))
                continue
            wire = net.getWire()
            if wire is None:
                raise SystemExit(f"{net.getName()} has diodes but no wire")
            edges = split(decode(wire))
            nodes = {node for edge in edges for node in edge[:2]}
            # a cell's pin joins the points that reach it, as the router counts it
            for other in net.getITerms():
                reached = sorted(touching(nodes, pin_shapes(other)))
                for first, second in zip(reached, reached[1:]):
                    edges.append((first, second, max(first[2], second[2])))
            sources = touching(nodes, pin_shapes(iterm))
            targets = set()
            for diode in diodes:
                targets |= touching(nodes, pin_shapes(diode))
            if not sources or not targets:
                raise SystemExit(f"{net.getName()}: the wire touches no shape of "
                                 f"{'the memory pin' if not sources else 'any diode'}")
            level = bottleneck(edges, sources, targets)
            if level is None:
                raise SystemExit(f"{net.getName()}: the wire joins {memory.getName()}/{iterm.getMTerm().getName()}"
                                 " to no diode")
            rows.append((memory.getName(), iterm.getMTerm().getName(), net.getName(), len(diodes), names[level]))
    if not rows:
        raise SystemExit("no memory input carries a diode")
    counts = {}
    for row in rows:
        counts[row[4]] = counts.get(row[4], 0) + 1
    with open(report_path, "w") as report:
        report.write(f"# {len(rows)} memory inputs with a diode, {database}\n")
        report.write("# highest layer on the lowest path from the pin to a diode: "
                     + ", ".join(f"{name} {counts[name]}" for name in sorted(counts)) + "\n")
        report.write(f"# {len(bare)} memory inputs whose net carries no diode, {unconnected} memory inputs without a net\n")
        report.write("memory pin net diodes highest_layer\n")
        for row in rows:
            report.write(" ".join(str(field) for field in row) + "\n")
        report.write("memory pin net driver (inputs whose net carries no diode)\n")
        for row in bare:
            report.write(" ".join(row) + "\n")
    with open(report_path) as report:
        for line in report.readlines()[:3]:
            print(line.strip())


main()
