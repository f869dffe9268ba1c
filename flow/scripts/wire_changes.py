# Nets whose routed wires differ between two databases of one block
# usage: openroad -python -exit flow/scripts/wire_changes.py BEFORE.odb AFTER.odb

import sys

import odb
from openroad import Design, Tech

PATH_CODES = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT)
POINT_CODES = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)


def wire_shapes(net):
    """Segments, vias and patches of a net's wire, in no particular order."""
    wire = net.getWire()
    if wire is None:
        return None
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    layer = None
    last = None
    code = decoder.next()
    while code != odb.dbWireDecoder.END_DECODE:
        if code in PATH_CODES:
            layer = decoder.getLayer().getName()
            last = None
        elif code in POINT_CODES:
            point = tuple(decoder.getPoint()[:2])
            if last is not None and point != last:
                shapes.append((layer,) + tuple(sorted((last, point))))
            last = point
        elif code == odb.dbWireDecoder.VIA:
            shapes.append((decoder.getVia().getName(), last))
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.TECH_VIA:
            shapes.append((decoder.getTechVia().getName(), last))
            layer = decoder.getLayer().getName()
        elif code == odb.dbWireDecoder.RECT:
            # The patch's size is not readable from Python, so it counts by place
            shapes.append((layer, "patch", last))
        code = decoder.next()
    return sorted(shapes, key=repr)


def block_wires(path):
    # The design needs its tech object alive while it reads
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    return {net.getName(): wire_shapes(net) for net in design.getBlock().getNets() if not net.isSpecial()}


def patch_count(wires):
    return sum(1 for shapes in wires.values() for shape in shapes or () if shape[1] == "patch")


before = block_wires(sys.argv[1])
after = block_wires(sys.argv[2])
changed = sorted(name for name, shapes in after.items() if name in before and before[name] != shapes)
new = sorted(set(after) - set(before))
print(f"{len(after)} nets, {len(changed)} with other wires, {len(new)} new;"
      f" patches {patch_count(before)} before, {patch_count(after)} after")
for name in changed + new:
    print(f"  {name}")
