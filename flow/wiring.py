# A junction is kept by its index in the source wire, and a patch (RECT) by its offsets
# from the point before it, read from the wire's data, because the decoder's getRect takes
# references that the Python binding cannot pass.
import odb

DECODER = odb.dbWireDecoder


def decode(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    calls = []
    while True:
        code = decoder.next()
        if code == DECODER.END_DECODE:
            return calls
        index = decoder.getJunctionId()
        if code == DECODER.PATH:
            calls.append(["path", decoder.getLayer().getName(), decoder.getWireType()])
        elif code == DECODER.JUNCTION:
            calls.append(["junction", decoder.getJunctionValue(), decoder.getWireType()])
        elif code == DECODER.SHORT:
            calls.append(["short", decoder.getJunctionValue(), decoder.getLayer().getName(), decoder.getWireType()])
        elif code == DECODER.POINT:
            x, y = decoder.getPoint()
            calls.append(["point", x, y, index])
        elif code == DECODER.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            calls.append(["point_ext", x, y, extension, index])
        elif code == DECODER.TECH_VIA:
            calls.append(["tech_via", decoder.getTechVia().getName(), index])
        elif code == DECODER.VIA:
            calls.append(["via", decoder.getVia().getName(), index])
        elif code == DECODER.RECT:
            calls.append(["rect"] + [wire.getData(index + offset) for offset in range(4)])
        elif code == DECODER.ITERM:
            term = decoder.getITerm()
            calls.append(["iterm", term.getInst().getName(), term.getMTerm().getName()])
        elif code == DECODER.BTERM:
            calls.append(["bterm", decoder.getBTerm().getName()])
        else:
            raise ValueError(f"wire opcode {code} is not handled")


def encode(block, wire_net, calls):
    tech = block.getDb().getTech()
    wire = odb.dbWire_create(wire_net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for call in calls:
        kind = call[0]
        if kind == "path":
            encoder.newPath(tech.findLayer(call[1]), call[2])
        elif kind == "junction":
            encoder.newPath(junctions[call[1]], call[2])
        elif kind == "short":
            encoder.newPathShort(junctions[call[1]], tech.findLayer(call[2]), call[3])
        elif kind == "point":
            junctions[call[3]] = encoder.addPoint(call[1], call[2])
        elif kind == "point_ext":
            junctions[call[4]] = encoder.addPoint(call[1], call[2], call[3])
        elif kind == "tech_via":
            via = tech.findVia(call[1])
            if via is None:
                raise ValueError(f"no technology via {call[1]}")
            junctions[call[2]] = encoder.addTechVia(via)
        elif kind == "via":
            via = block.findVia(call[1])
            if via is None:
                raise ValueError(f"no via {call[1]} in the block")
            junctions[call[2]] = encoder.addVia(via)
        elif kind == "rect":
            encoder.addRect(call[1], call[2], call[3], call[4])
        elif kind == "iterm":
            instance = block.findInst(call[1])
            term = instance.findITerm(call[2]) if instance is not None else None
            if term is None or term.getNet() is None or term.getNet().getName() != wire_net.getName():
                raise ValueError(f"{call[1]}/{call[2]} is not on {wire_net.getName()}")
            encoder.addITerm(term)
        elif kind == "bterm":
            encoder.addBTerm(block.findBTerm(call[1]))
        else:
            raise ValueError(f"wiring call {kind} is not handled")
    encoder.end()
    return wire



# A diode of a routing session (held_route.py's diodes.json entry), placed and connected
# as there. Raises ValueError when its master is missing or its name is taken.
def place_diode(db, block, diode):
    master = db.findMaster(diode["master"])
    if master is None or block.findInst(diode["name"]) is not None:
        raise ValueError(f"diode {diode['name']} of {diode['master']} cannot be made")
    cell = odb.dbInst_create(block, master, diode["name"])
    cell.setOrient(diode["orient"])
    cell.setLocation(diode["x"], diode["y"])
    cell.setPlacementStatus("PLACED")
    for pin, name in diode["pins"].items():
        cell.findITerm(pin).connect(block.findNet(name))
    return cell
