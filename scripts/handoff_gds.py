"""Reads a hand-off GDS back: its top cell and, for the top level, the cells inside it.

A cell named alone must have shapes. NAME=N asks for N instances of NAME in the top cell,
with or without shapes, since the kit gives its memories no layout."""

import sys

import klayout.db as db

path, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.read(path)
top = layout.cell(top_name)
if top is None or top.bbox().empty():
    sys.exit(f"handoff: {path} has no cell {top_name} with shapes")
for argument in sys.argv[3:]:
    name, _, count = argument.partition("=")
    cell = layout.cell(name)
    if not count:
        if cell is None or cell.bbox().empty():
            sys.exit(f"handoff: {path} has no cell {name} with shapes")
        continue
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
    if placed != int(count):
        sys.exit(f"handoff: {path} has {placed} instances of {name} in {top_name}, not {count}")
size = top.dbbox()
print(f"handoff: {path}: {top_name} {size.width():.3f} x {size.height():.3f} um, {layout.cells()} cells")
