"""Antenna test layouts on the SG13G2 layer numbers, one top cell a case."""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
RECOG_DIODE = (99, 31)

# Each case sits in a cell placed off the origin, so the report's cell
# references must be applied to give the location in the top cell.
OFFSET = db.DTrans(db.DVector(100.0, 50.0))

layout = db.Layout()
layout.dbu = 0.001


def draw(cell, layer, *box):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(*box))


def gate(cell):
    # NMOS, 0.5 um by 1.0 um, its source and drain left open
    draw(cell, ACTIV, 0.0, 0.0, 2.0, 1.0)
    draw(cell, GATPOLY, 0.75, -1.0, 1.25, 1.4)
    draw(cell, CONT, 0.92, -0.78, 1.08, -0.62)
    draw(cell, METAL1, 0.7, -1.0, 1.3, -0.4)


def plate(cell, width, height):
    draw(cell, VIA1, 0.905, -0.795, 1.095, -0.605)
    draw(cell, METAL2, 0.5, -0.5 - height, 0.5 + width, -0.5)


def diode(cell):
    draw(cell, ACTIV, -4.0, -1.5, -3.0, -0.5)
    draw(cell, RECOG_DIODE, -4.0, -1.5, -3.0, -0.5)
    draw(cell, CONT, -3.58, -1.08, -3.42, -0.92)


def case(name):
    top = layout.create_cell(name)
    inner = layout.create_cell(name + "_device")
    top.insert(db.DCellInstArray(inner.cell_index(), OFFSET))
    return top, inner


# Gate on a 400 um2 Metal2 plate, ratio about 800
top, inner = case("plate")
gate(inner)
plate(inner, 20.0, 20.0)

# Diode joined on Metal1
top, inner = case("diode")
gate(inner)
plate(inner, 20.0, 20.0)
diode(inner)
draw(inner, METAL1, -3.8, -1.3, 1.3, -0.4)

# Diode joined on Metal3 only, above the plate
top, inner = case("high_diode")
gate(inner)
plate(inner, 20.0, 20.0)
diode(inner)
draw(inner, METAL1, -3.8, -1.3, -3.2, -0.7)
draw(inner, VIA1, -3.595, -1.095, -3.405, -0.905)
draw(inner, METAL2, -3.8, -1.3, -3.2, -0.7)
draw(inner, VIA2, -3.595, -1.095, -3.405, -0.905)
draw(inner, VIA2, 1.905, -1.095, 2.095, -0.905)

# The Metal3 bridge is drawn in the top cell, so the net is whole only
# across the hierarchy.
top.shapes(layout.layer(*METAL3)).insert(db.DBox(-3.8, -1.3, 2.3, -0.7).transformed(OFFSET))

# Plate for a ratio of about 209, within the margin
top, inner = case("standing")
gate(inner)
plate(inner, 10.0, 10.4)

# Plate for a ratio of about 231, past the margin, one level deeper and turned
top = layout.create_cell("over")
block = layout.create_cell("over_block")
inner = layout.create_cell("over_device")
top.insert(db.DCellInstArray(block.cell_index(), db.DTrans(db.DTrans.R90, db.DVector(200.0, 0.0))))
block.insert(db.DCellInstArray(inner.cell_index(), OFFSET))
gate(inner)
plate(inner, 10.0, 11.5)

# One oversized Via1 of 12.96 um2, a via ratio of about 26 against 20
top, inner = case("via")
gate(inner)
draw(inner, METAL1, 0.7, -4.4, 4.7, -0.4)
draw(inner, VIA1, 0.9, -4.2, 4.5, -0.6)
draw(inner, METAL2, 0.7, -4.4, 4.7, -0.4)

# GatPoly plate of 121 um2 over field oxide, ratio about 243
top, inner = case("poly")
gate(inner)
draw(inner, GATPOLY, -4.0, -13.0, 6.0, -0.9)

layout.write(sys.argv[1])
