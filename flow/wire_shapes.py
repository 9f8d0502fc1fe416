"""Shapes of a routed net's wire, as OpenDB's path iterator gives them."""
import odb


def wire_shapes(wire):
    """(via or None, layer, box, via origin) of every shape of the wire"""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            via = (shape.getTechVia() or shape.getVia()) if shape.isVia() else None
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            shapes.append((via, shape.getTechLayer(), box, (path_shape.point.getX(), path_shape.point.getY())))
    return shapes
