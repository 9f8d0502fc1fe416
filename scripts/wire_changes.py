#!/usr/bin/env python3
"""Nets whose routed wires differ between two databases, shape by shape.

Usage: openroad -python -exit scripts/wire_changes.py BEFORE.odb AFTER.odb
"""
import pathlib
import sys

import odb

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "flow"))
from wire_shapes import wire_shapes


def net_shapes(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    shapes = {}
    for net in database.getChip().getBlock().getNets():
        wire = net.getWire()
        if wire is None:
            continue
        found = set()
        for via, layer, box, origin in wire_shapes(wire):
            found.add(((via or layer).getName(),) + box)
        shapes[net.getName()] = frozenset(found)
    return shapes


before = net_shapes(sys.argv[1])
after = net_shapes(sys.argv[2])
common = before.keys() & after.keys()
changed = sorted(name for name in common if before[name] != after[name])
print(f"routed nets: {len(before)} before, {len(after)} after, {len(common)} in both")
print(f"wires changed: {len(changed)}")
for name in changed:
    print(f"  {name}: {len(before[name] - after[name])} shapes gone, {len(after[name] - before[name])} new")
for name in sorted(before.keys() - after.keys()):
    print(f"  {name}: no wire after")
for name in sorted(after.keys() - before.keys()):
    print(f"  {name}: new wire")
