#!/usr/bin/env python3
"""Draws small layouts for the strict antenna check: one gate and the metal on its net.

usage: draw.py CASE OUT.gds
cases:
  small     the gate's poly contacted to a small Metal1 pad (must pass)
  plate     a Metal1 plate of 30 um2 on the gate of 0.065 um2, ratio about 460 (must fail Ant.b_Metal1)
  diode_m1  the plate of 'plate' with an n-diffusion diode of 1 um2 joined on Metal1 (must pass)
  diode_m3  a Metal2 plate of 30 um2 on the gate, and the diode joined to it only through Metal3 (must fail
            Ant.b_Metal2: the kit's deck passes it, since the diode joins the net on a higher layer)
Layers are the kit's GDS numbers: Activ 1/0, GatPoly 5/0, Cont 6/0, Metal1 8/0, Metal2 10/0, Via1 19/0,
Via2 29/0, Metal3 30/0.
"""
import sys

import klayout.db as kdb

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def main():
    case, out = sys.argv[1], sys.argv[2]
    if case not in ("small", "plate", "diode_m1", "diode_m3"):
        raise SystemExit(f"unknown case {case}")
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    index = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, x1, y1, x2, y2):
        top.shapes(index[layer]).insert(kdb.DBox(x1, y1, x2, y2))

    # a transistor: Activ crossed by GatPoly, gate 0.13 x 0.5 um; its source and drain are not contacted
    box("Activ", 0.0, 0.0, 2.0, 0.5)
    box("GatPoly", 0.935, -0.2, 1.065, 0.8)
    # the poly pad and its contact to Metal1, on field oxide
    box("GatPoly", 0.8, 0.8, 1.2, 1.2)
    box("Cont", 0.92, 0.92, 1.08, 1.08)
    box("Metal1", 0.85, 0.85, 1.15, 1.15)
    if case in ("plate", "diode_m1"):
        box("Metal1", 0.85, 0.85, 30.85, 1.85)
    if case == "diode_m1":
        # an n-diffusion diode of 1 x 1 um under the plate's far end, contacted to it
        box("Activ", 29.5, 0.85, 30.5, 1.85)
        box("Cont", 29.92, 1.27, 30.08, 1.43)
    if case == "diode_m3":
        # Metal2 plate on the gate's pad through Via1
        box("Via1", 0.905, 0.905, 1.095, 1.095)
        box("Metal2", 0.85, 0.85, 30.85, 1.85)
        # the diode 5 um beyond the plate's end, with Metal1 and Metal2 pads of its own
        box("Activ", 35.5, 0.85, 36.5, 1.85)
        box("Cont", 35.92, 1.27, 36.08, 1.43)
        box("Metal1", 35.75, 1.1, 36.25, 1.6)
        box("Via1", 35.905, 1.255, 36.095, 1.445)
        box("Metal2", 35.75, 1.1, 36.25, 1.6)
        # joined to the plate only through Metal3
        box("Via2", 30.405, 1.255, 30.595, 1.445)
        box("Via2", 35.905, 1.255, 36.095, 1.445)
        box("Metal3", 30.3, 1.1, 36.25, 1.6)
    layout.write(out)


if __name__ == "__main__":
    main()
