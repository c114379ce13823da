"""Boxes of a placed database for the layout picture (openroad -python layout_dump.py ODB JSON)."""

import json
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()


def box(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


shapes = {"die": [box(block.getDieArea())], "core": [box(block.getCoreArea())], "cells": [], "macros": [],
          "pins": [], "blockages": []}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() == "BLOCK":
        shapes["macros"].append(box(inst.getBBox()))
    elif inst.isPlaced() and not master.isFiller():
        shapes["cells"].append(box(inst.getBBox()))
for bterm in block.getBTerms():
    if bterm.getSigType() not in ("POWER", "GROUND"):
        shapes["pins"].extend(box(pin.getBBox()) for pin in bterm.getBPins())
for blockage in block.getBlockages():
    shapes["blockages"].append(box(blockage.getBBox()))

with open(sys.argv[2], "w") as output:
    json.dump(shapes, output)
