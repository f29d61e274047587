#!/usr/bin/env python3
"""Strict antenna check of a GDS with the kit's antenna rule deck.

The kit's KLayout antenna deck takes a net as protected on every layer once any diffusion joins it, so a gate
whose net reaches its driver or diode only through a higher metal passes. This check writes a copy of the deck,
at run time and outside the repository, that counts each layer's metal towards a gate only while no diffusion
of more than 0.16 um2 is joined to the gate through the metals up to that layer, and that applies the limits
without a protection diode (Ant.b and Ant.d). The metal and gates inside the memories are read from the GDS,
which check_antennas, reading only the abstracts, does not add.

It fails on any item that the deck reports, and when the deck cannot be written, the deck or KLayout fails, or
the report is missing or cannot be read.

usage: antenna_strict.py GDS TOPCELL OUT_DIR [--threads N]
writes OUT_DIR/strict_antenna.drc, OUT_DIR/antenna.lyrdb, OUT_DIR/antenna.log and OUT_DIR/antenna.txt
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

# each change to the kit's deck, as literal text, each of which must occur once
CHANGES = [
    # no net counts as having a protection diode, so the limits without one (Ant.b, Ant.d) apply to every gate
    ("area(d) > 0.16 ? 1 : 0", "0"),
    # each layer's ratio is computed with the diffusion joined up to that layer ...
    ("{ var =>", '{ "d" => diode, var =>'),
    # ... and counts nothing once that diffusion is larger than 0.16 um2
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(kit_deck, out_path):
    text = open(kit_deck).read()
    for old, new in CHANGES:
        found = text.count(old)
        if found != 1:
            raise SystemExit(f"antenna: the kit's deck holds '{old}' {found} times, expected once")
        text = text.replace(old, new)
    # the deck finds its rule values beside itself: point it at the kit's folder
    script_dir = os.path.dirname(kit_deck)
    text, found = re.subn(r"^ *script_dir = .*$", f"  script_dir = '{script_dir}'", text, flags=re.M)
    if found != 1:
        raise SystemExit(f"antenna: the kit's deck has {found} script_dir lines, expected 1")
    with open(out_path, "w") as out:
        out.write(text)


def read_report(path):
    """The deck's categories and items, as (category, cell, values) tuples."""
    root = ET.parse(path).getroot()
    categories = []
    for cat in root.iter("category"):
        name = cat.findtext("name")
        if name is not None:
            categories.append(name)
    items = []
    items_node = root.find("items")
    if items_node is None:
        raise SystemExit(f"antenna: {path} has no items section")
    for item in items_node.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [v.text or "" for v in item.iter("value")]
        items.append((category, cell, values))
    return categories, items


def where(values):
    """The lower-left corner of the first polygon or box in an item's values."""
    for value in values:
        numbers = re.findall(r"-?\d+(?:\.\d+)?", value.split(":", 1)[-1])
        if len(numbers) >= 2:
            return f"({float(numbers[0]):.2f}, {float(numbers[1]):.2f})"
    return "(no shape)"


# the cumulative ratio that each metal rule compares
STEP_SUMS = {"Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
             "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
             "Ant.b_TopMetal2": "sum_m1_tm2", "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2",
             "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4", "Ant.d_TopVia1": "sum_v1_tv1",
             "Ant.d_TopVia2": "sum_v1_tv2"}


def properties(values):
    """The named float values of an item, in their order."""
    named = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            named[match.group(1)] = float(match.group(2))
    return named


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("out_dir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    # KLayout takes a relative report path from the layout's folder, so every path is made absolute
    args.gds = os.path.abspath(args.gds)
    args.out_dir = os.path.abspath(args.out_dir)

    if not os.path.isfile(args.gds):
        raise SystemExit(f"antenna: no GDS at {args.gds}")
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise SystemExit("antenna: PDK_ROOT is not set")
    kit_deck = os.path.join(pdk_root, "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not os.path.isfile(kit_deck):
        raise SystemExit(f"antenna: no deck at {kit_deck}")
    os.makedirs(args.out_dir, exist_ok=True)
    deck = os.path.join(args.out_dir, "strict_antenna.drc")
    report = os.path.join(args.out_dir, "antenna.lyrdb")
    log = os.path.join(args.out_dir, "antenna.log")
    summary = os.path.join(args.out_dir, "antenna.txt")
    for stale in (report, summary):
        if os.path.exists(stale):
            os.remove(stale)
    write_deck(kit_deck, deck)

    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"threads={args.threads}", "-rd", f"log={log}.deck"]
    with open(log, "w") as out:
        result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit(f"antenna: klayout stopped with status {result.returncode}, see {log}")
    if not os.path.isfile(report):
        raise SystemExit(f"antenna: klayout wrote no report, see {log}")

    categories, items = read_report(report)
    # the rules whose limits the copy applies; a report without them was not made by this deck
    expected = ["Ant.a", "Ant.c"] + [f"Ant.b_{m}" for m in
                                     ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
    missing = [name for name in expected if name not in categories]
    if missing:
        raise SystemExit(f"antenna: the report lacks the categories {', '.join(missing)}")

    lines = [f"strict antenna check of {args.gds} ({args.topcell}), kit deck {kit_deck}",
             f"{len(categories)} rules, {len(items)} items"]
    counts = {}
    for category, _, _ in items:
        counts[category] = counts.get(category, 0) + 1
    for category in categories:
        if counts.get(category):
            lines.append(f"{category}: {counts[category]}")
    # each gate once: the first rule that it breaks, the ratio there and the layers' own ratios
    gates = {}
    for category, cell, values in items:
        key = (cell, where(values))
        ratios = properties(values)
        step = STEP_SUMS.get(category)
        ratio = ratios.get(step) if step else None
        if key not in gates:
            gates[key] = (category, ratio, ratios)
    for (cell, place), (category, ratio, ratios) in sorted(gates.items()):
        own = ", ".join(f"{name.split('_')[0]} {value:.1f}" for name, value in ratios.items()
                        if name.endswith("_ratio") and value > 0)
        shown = f"{ratio:.1f}" if ratio is not None else "not given"
        lines.append(f"  gate at {place} in {cell}: {category}, ratio {shown} (layers: {own or 'none'})")
    lines.append("antenna: PASS" if not items else f"antenna: FAIL, {len(items)} items")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:60]))
    sys.exit(0 if not items else 1)


if __name__ == "__main__":
    main()
