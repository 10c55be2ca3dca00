#!/usr/bin/env python3
# ==========================================================================
# v0_markers.py  What lies around a V0 that the layout deck marked
# ==========================================================================
"""For each marker of a DRC run on a V0 (an 18 nm box), read the GDS around
it and name the cell and pin that hold the V0, every M1 shape of the router
that merges with the pin's M1 there (a wire, a patch or a VIA12's M1
enclosure), the net, and which of the given stage DEFs already hold those
router shapes.

    v0_markers.py --gds FINAL.gds --def FINAL.def [--stage NAME=STAGE.def ...]
                  X,Y [X,Y ...]

The DEF names the instance (the nearest of the GDS cell's master) and the
net (the one whose routing has a VIA12 or an M1 shape at the router's
shapes). Exits 1 if a place holds no V0, or a V0 no cell or no net, so that
no marker is passed over unread.
"""

import argparse
import re
import sys

import klayout.db as db

V0, M1, V1 = (18, 0), (19, 0), (21, 0)
REACH_UM = 0.12


def read_def(path):
    """Components {name: (master, x, y)} and, per net, its routing lines."""
    components, nets, units = {}, {}, 1000.0
    section, current = None, None
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1)
                    nets[current] = {"pins": re.findall(r"\( (\S+) (\S+) \)", line), "routing": []}
                elif current:
                    nets[current]["routing"].append(line.strip().rstrip(";").strip())
                    nets[current]["pins"] += re.findall(r"\( (\S+) ([A-Za-z]\w*) \)", line)
    return components, nets, units


def router_lines(net, units, boxes):
    """The net's M1 wire, patch and VIA12 lines that start inside any of the boxes (um)."""
    found = []
    for line in net["routing"]:
        match = re.match(r"(?:\+ ROUTED |NEW )?M1 \( (-?\d+) (-?\d+)", line)
        if not match:
            continue
        x, y = int(match.group(1)) / units, int(match.group(2)) / units
        if any(box.contains(db.DPoint(x, y)) for box in boxes):
            found.append(line.replace("+ ROUTED ", "").replace("NEW ", ""))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", action="append", default=[], help="NAME=DEF of an earlier stage")
    parser.add_argument("places", nargs="+")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    layers = {name: layout.find_layer(*pair) for name, pair in (("V0", V0), ("M1", M1), ("V1", V1))}
    components, nets, units = read_def(args.def_file)
    stages = []
    for entry in args.stage:
        name, path = entry.split("=", 1)
        stages.append((name, read_def(path)[1]))
    failed = False

    for place in args.places:
        x, y = (float(v) for v in place.split(","))
        point = db.DBox(x - 0.001, y - 0.001, x + 0.001, y + 0.001)
        v0 = None
        cell = None
        for found in top.begin_shapes_rec_touching(layers["V0"], point.to_itype(layout.dbu)).each():
            v0 = found.shape().dbbox().transformed(found.dtrans())
            cell = found.cell()
            break
        if v0 is None:
            print(f"({x:.2f}, {y:.2f}): FAIL no V0 here")
            failed = True
            continue
        # The cell instance that holds the V0, named through the DEF
        instance, place_box = None, None
        for inst in top.each_overlapping_inst(v0.to_itype(layout.dbu)):
            if inst.cell.name == cell.name:
                place_box = inst.dbbox()
                centre = place_box.center()
                candidates = [(abs(cx - place_box.left) + abs(cy - place_box.bottom), name)
                              for name, (master, cx, cy) in components.items() if master == cell.name
                              and abs(cx - centre.x) < 2 and abs(cy - centre.y) < 2]
                if candidates:
                    instance = min(candidates)[1]
                break
        # The cell's own M1 polygon over the V0, and the router's M1 around it
        reach = v0.enlarged(REACH_UM, REACH_UM)
        own, router = [], []
        for found in top.begin_shapes_rec_touching(layers["M1"], reach.to_itype(layout.dbu)).each():
            shape = found.shape().dpolygon.transformed(found.dtrans())
            holder = found.cell().name
            if holder == cell.name:
                if shape.bbox().contains(v0.center()) and shape.inside(v0.center()):
                    own.append(shape)
            else:
                router.append((holder, shape))
        if not own:
            print(f"({x:.2f}, {y:.2f}): FAIL the V0 of {cell.name} has no M1 of its cell")
            failed = True
            continue
        region = db.Region([p.to_itype(layout.dbu) for p in own])
        merging = [(holder, shape) for holder, shape in router
                   if not (db.Region(shape.to_itype(layout.dbu)) & region.sized(1)).is_empty()]
        # Grow through the router's shapes that touch those already merged
        grown = True
        while grown:
            grown = False
            merged = region + db.Region([s.to_itype(layout.dbu) for _, s in merging])
            for holder, shape in router:
                if (holder, shape) in merging:
                    continue
                if not (db.Region(shape.to_itype(layout.dbu)) & merged.sized(1)).is_empty():
                    merging.append((holder, shape))
                    grown = True
        boxes = [shape.bbox().enlarged(0.002, 0.002) for _, shape in merging]
        net_names = sorted(name for name, net in nets.items() if router_lines(net, units, boxes))
        pins = []
        for name in net_names:
            pins += [f"{inst} {pin}" for inst, pin in nets[name]["pins"] if inst == instance]
        print(f"({x:.2f}, {y:.2f}): V0 {v0.left:.3f},{v0.bottom:.3f} to {v0.right:.3f},{v0.top:.3f} "
              f"of {cell.name} {instance or '?'}; pin {', '.join(pins) or '?'}; net {', '.join(net_names) or '?'}")
        bbox = own[0].bbox()
        print(f"    cell M1 over the V0: box {bbox.left:.3f},{bbox.bottom:.3f} to {bbox.right:.3f},{bbox.top:.3f}")
        # The merged M1's extent through the V0, across and along: the V0 is
        # flush on two opposite sides where one of these equals the V0's own.
        merged = (region + db.Region([s.to_itype(layout.dbu) for _, s in merging])).merged()
        for own_only, label in ((region, "cell M1 alone"), (merged, "merged M1")):
            spans = []
            for band in (db.DBox(v0.left - REACH_UM, v0.bottom, v0.right + REACH_UM, v0.top),
                         db.DBox(v0.left, v0.bottom - REACH_UM, v0.right, v0.top + REACH_UM)):
                piece = (own_only & db.Region(band.to_itype(layout.dbu))).merged()
                extent = None
                for polygon in piece.each():
                    pbox = polygon.to_dtype(layout.dbu).bbox()
                    if pbox.contains(v0.center()):
                        extent = pbox
                spans.append(extent)
            across = f"x {spans[0].left:.3f} to {spans[0].right:.3f}" if spans[0] else "x ?"
            along = f"y {spans[1].bottom:.3f} to {spans[1].top:.3f}" if spans[1] else "y ?"
            print(f"    {label} through the V0: {across}, {along}")
        for holder, shape in merging:
            kind = "VIA12 M1 enclosure" if holder.upper().startswith("VIA") else "router M1 wire or patch"
            b = shape.bbox()
            print(f"    {kind}: {b.left:.3f},{b.bottom:.3f} to {b.right:.3f},{b.top:.3f} ({holder})")
        if not instance or not net_names:
            print("    FAIL instance or net not found in the DEF")
            failed = True
            continue
        for name in net_names:
            final = router_lines(nets[name], units, boxes)
            for stage, stage_nets in stages:
                held = stage_nets.get(name) and router_lines(stage_nets[name], units, boxes)
                same = sorted(held or []) == sorted(final)
                print(f"    {stage}: net {name} {'has the same' if same else 'differs in its'} "
                      f"{len(final)} M1 and VIA12 lines there" + ("" if same else f" ({len(held or [])} there)"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
