# Routing of the frame-sent fix
import os
import sys
import time

import odb
from openroad import Design, Tech

build_dir = os.environ["BUILD_DIR"]
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
reports = os.path.join(build_dir, "reports")
os.makedirs(reports, exist_ok=True)
started = time.time()

FIXED_METALS = ["Metal1", "Metal2", "Metal3", "Metal4"]
FILL_CLEARANCE = 500


def fail(text):
    print("eco route: FAIL: " + text, flush=True)
    sys.exit(1)


def say(text):
    print("eco route: " + text, flush=True)


# Read the touched nets and the used spare pins
# A net is routed again (reroute), routed whole (new), or keeps its wires
# and gets a branch to each new load (branch).
touched = []
modes = {}
with open(os.path.join(build_dir, "touched_nets.txt")) as handle:
    for line in handle:
        name, mode = line.split()[:2]
        touched.append(name)
        modes[name] = mode
new_pins = {}
with open(os.path.join(build_dir, "spares_used.txt")) as handle:
    for line in handle:
        inst, pin, net = line.split()
        new_pins.setdefault(net, set()).add((inst, pin))
say("%d nets to route: %d routed again, %d new, %d given branches" % (
    len(touched), list(modes.values()).count("reroute"), list(modes.values()).count("new"),
    list(modes.values()).count("branch")))

# Open the scratch session from the patched DEF
# The held nets become special nets, whose shapes the router keeps and
# routes around. Made special inside the database itself, the router
# crashes, so the scratch session reads the DEF.
tech = Tech()
lefs = [os.path.join(platform_dir, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram_dir, "lef", macro + ".lef") for macro in
         ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x16_c2_bm_bist")]
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(build_dir, "patched.def"))
block = design.getBlock()
say("scratch: %d instances, %d nets" % (len(block.getInsts()), len(block.getNets())))

# Take out the metal fill
# The router would route around it. Fill that the new wires come near
# is taken out of the fixed database afterwards.
fills = block.getFills()
for fill in fills:
    odb.dbFill_destroy(fill)
say("scratch: took out %d fill shapes" % len(fills))


# Return the patches of a wire
# The path iterator leaves out the router's patches, which the decoder
# gives relative to the point before them. Their offsets are read from
# the wire's own entries, since the decoder cannot hand them to Python.
def wire_patches(wire):
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    point = None
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif op == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif op == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op in (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA):
            via = decoder.getTechVia() if op == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            bottom = via.getBottomLayer()
            layer = via.getTopLayer() if layer.getName() == bottom.getName() else bottom
        elif op == odb.dbWireDecoder.RECT:
            offsets = rect_offsets(wire, decoder)
            patches.append(("wire", layer, point[0] + offsets[0], point[1] + offsets[1],
                            point[0] + offsets[2], point[1] + offsets[3]))
    return patches


def rect_offsets(wire, decoder):
    entry = decoder.getJunctionId()
    return [wire.getData(entry + index) for index in range(4)]


# Return the shapes of a wire, with or without the router's patches
def wire_shapes(wire):
    return wire_patches(wire) + path_shapes(wire)


def path_shapes(wire):
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia()
                block_via = None if via else shape.getVia()
                shapes.append(("via", via, block_via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                box = shape.getBox()
                shapes.append(("wire", shape.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes


# Hold every other routed net as a special net
touched_set = set(touched)
held = 0
held_shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getName() in touched_set:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in shapes:
        if shape[0] == "via":
            _, via, block_via, x, y = shape
            odb.dbSBox_create(special, via if via else block_via, x, y, "NONE")
        else:
            _, layer, x1, y1, x2, y2 = shape
            odb.dbSBox_create(special, layer, x1, y1, x2, y2, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    held_shapes += len(shapes)
say("scratch: %d nets held as special nets with %d shapes" % (held, held_shapes))

# Give each branch net its own wires as a pin
# The net keeps only its new loads, and its release 2.0 wires on Metal2
# to Metal4 become the shapes of one port, so the router joins each new
# load to the nearest point of the old wires. Their Metal1 and cut shapes
# are held as obstructions, and so are the router's patches: a branch
# that ended on a patch alone was open in extraction (x21), which joins
# wires and vias but not patches.
ROUTING = ("Metal2", "Metal3", "Metal4")
for name in touched:
    if modes[name] != "branch":
        continue
    net = block.findNet(name)
    if len(net.getBTerms()) > 0:
        fail("%s drives a port, which a branch cannot join" % name)
    wire = net.getWire()
    if wire is None:
        fail("%s has no wires to branch from" % name)
    shapes = path_shapes(wire)
    patches = wire_patches(wire)
    odb.dbWire_destroy(wire)
    for iterm in list(net.getITerms()):
        if (iterm.getInst().getName(), iterm.getMTerm().getName()) not in new_pins.get(name, set()):
            iterm.disconnect()
    tap = odb.dbBTerm_create(net, "fix_tap_%d" % touched.index(name))
    tap.setIoType("INOUT")
    tap.setSigType("SIGNAL")
    boxes = []
    for shape in shapes:
        if shape[0] == "via":
            via = shape[1] if shape[1] else shape[2]
            for box in via.getBoxes():
                boxes.append((box.getTechLayer(), shape[3] + box.xMin(), shape[4] + box.yMin(),
                              shape[3] + box.xMax(), shape[4] + box.yMax()))
        else:
            boxes.append(shape[1:])
    pin = odb.dbBPin_create(tap)
    pin.setPlacementStatus("FIRM")
    pins = 0
    for layer, x1, y1, x2, y2 in boxes:
        if layer.getName() in ROUTING:
            odb.dbBox_create(pin, layer, x1, y1, x2, y2)
            pins += 1
        else:
            odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
    for _, layer, x1, y1, x2, y2 in patches:
        odb.dbObstruction_create(block, layer, x1, y1, x2, y2)
    say("scratch: %s branches from %d shapes of its release 2.0 wires to %d new loads" % (
        name, pins, len(net.getITerms())))

# Route the touched nets on Metal1 to Metal4
# Pins stay on Metal1, so signal wires take Metal2 to Metal4 and leave
# Metal5 and the top metals as they are.
design.evalTclString("set_thread_count %d" % int(os.environ.get("ECO_THREADS", "7")))
design.evalTclString("set_routing_layers -signal Metal2-Metal4")
design.evalTclString("global_route -verbose")
drc_report = os.path.join(reports, "eco_flag_route_drc.rpt")
if os.path.exists(drc_report):
    os.remove(drc_report)
design.evalTclString("detailed_route -output_drc %s -verbose 1 %s" % (drc_report, os.environ.get("ECO_ROUTE_ARGS", "")))
violations = 0
if os.path.exists(drc_report):
    with open(drc_report) as handle:
        violations = sum(1 for line in handle if line.strip().startswith("violation type:"))
say("scratch: %d routing violations" % violations)
if violations:
    fail("the router left %d violations, listed in %s" % (violations, drc_report))

# Check the antennas of the new wires
antenna_report = os.path.join(reports, "eco_flag_antennas.txt")
design.evalTclString("check_antennas -report_file %s" % antenna_report)
antenna_faults = design.evalTclString("check_antennas")
say("scratch: antenna check: %s" % antenna_faults.strip())

# Check the layers of the new wires
for name in touched:
    net = block.findNet(name)
    wire = net.getWire()
    if wire is None:
        if len(net.getITerms()) > 1:
            fail("%s has %d pins and no wires" % (name, len(net.getITerms())))
        continue
    for shape in wire_shapes(wire):
        if shape[0] == "via":
            via = shape[1] if shape[1] else shape[2]
            layers = [box.getTechLayer().getName() for box in via.getBoxes()]
        else:
            layers = [shape[1].getName()]
        for layer in layers:
            if layer not in FIXED_METALS + ["Via1", "Via2", "Via3"]:
                fail("%s has a shape on %s" % (name, layer))
say("check: every new wire lies on Metal1 to Metal4 and Via1 to Via3")

# Open the patched database
fixed_db = odb.dbDatabase.create()
odb.read_db(fixed_db, os.path.join(build_dir, "patched.odb"))
fixed_block = fixed_db.getChip().getBlock()
fixed_tech = fixed_db.getTech()


# Copy a net's wire into the patched database
# The wire is written again, step by step, so that its junctions, vias
# and pin ends are those that the router made.
def copy_wire(source_net, target_net):
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    encoder = odb.dbWireEncoder()
    wire = target_net.getWire()
    if wire is None:
        wire = odb.dbWire_create(target_net)
        encoder.begin(wire)
    else:
        encoder.append(wire)
    junctions = {}
    while True:
        op = decoder.next()
        if op == odb.dbWireDecoder.END_DECODE:
            break
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(fixed_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = fixed_tech.findVia(decoder.getTechVia().getName())
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            source_via = decoder.getVia()
            via = fixed_block.findVia(source_via.getName())
            if via is None:
                via = odb.dbVia_copy(fixed_block, source_via)
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*rect_offsets(source_net.getWire(), decoder))
        elif op == odb.dbWireDecoder.ITERM:
            source = decoder.getITerm()
            inst = fixed_block.findInst(source.getInst().getName())
            encoder.addITerm(inst.findITerm(source.getMTerm().getName()))
        elif op == odb.dbWireDecoder.BTERM:
            if not decoder.getBTerm().getName().startswith("fix_tap_"):
                encoder.addBTerm(fixed_block.findBTerm(decoder.getBTerm().getName()))
        elif op == odb.dbWireDecoder.RULE:
            fail("%s has a non-default rule in its new wire" % source_net.getName())
        else:
            fail("%s: wire opcode %d cannot be copied" % (source_net.getName(), op))
    encoder.end()
    return wire


# Copy the new wires
new_shapes = {}
for name in touched:
    source_net = block.findNet(name)
    target_net = fixed_block.findNet(name)
    if target_net is None:
        fail("%s is not in the patched database" % name)
    if (target_net.getWire() is not None) != (modes[name] == "branch"):
        fail("%s has %s wires in the patched database" % (name, "no" if modes[name] == "branch" else "old"))
    if source_net.getWire() is None:
        continue
    copy_wire(source_net, target_net)
    for shape in wire_shapes(source_net.getWire()):
        if shape[0] == "via":
            via = shape[1] if shape[1] else shape[2]
            for box in via.getBoxes():
                layer = box.getTechLayer().getName()
                new_shapes.setdefault(layer, []).append(
                    (shape[3] + box.xMin(), shape[4] + box.yMin(), shape[3] + box.xMax(), shape[4] + box.yMax()))
        else:
            new_shapes.setdefault(shape[1].getName(), []).append(shape[2:])
say("copied the wires of %d nets: %s" % (len(touched), ", ".join(
    "%s %d" % (layer, len(boxes)) for layer, boxes in sorted(new_shapes.items()))))

# Take out the fill near the new wires
# Fill keeps 0.5 um from other metal (the project's fill rules), so
# every fill shape on a new wire's metal within that of a new shape goes.
removed = {}
reach = {}
for layer, boxes in new_shapes.items():
    reach[layer] = (min(box[0] for box in boxes) - FILL_CLEARANCE, min(box[1] for box in boxes) - FILL_CLEARANCE,
                    max(box[2] for box in boxes) + FILL_CLEARANCE, max(box[3] for box in boxes) + FILL_CLEARANCE)
for fill in list(fixed_block.getFills()):
    layer = fill.getTechLayer().getName()
    if layer not in new_shapes:
        continue
    rect = fill.getRect()
    x1, y1, x2, y2 = reach[layer]
    if rect.xMax() <= x1 or rect.xMin() >= x2 or rect.yMax() <= y1 or rect.yMin() >= y2:
        continue
    for x1, y1, x2, y2 in new_shapes[layer]:
        if (rect.xMin() < x2 + FILL_CLEARANCE and x1 - FILL_CLEARANCE < rect.xMax() and
                rect.yMin() < y2 + FILL_CLEARANCE and y1 - FILL_CLEARANCE < rect.yMax()):
            removed[layer] = removed.get(layer, 0) + 1
            odb.dbFill_destroy(fill)
            break
say("took out fill near the new wires: %s" % (", ".join(
    "%s %d" % item for item in sorted(removed.items())) or "none"))
for layer in removed:
    if layer not in FIXED_METALS:
        fail("fill taken out on %s" % layer)

# Write the fixed database
odb.write_db(fixed_db, os.path.join(build_dir, "routed.odb"))
say("wrote %s in %.0f s" % (os.path.join(build_dir, "routed.odb"), time.time() - started))
