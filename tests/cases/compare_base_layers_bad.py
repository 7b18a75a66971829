#!/usr/bin/env python3
# B0 layout with a cell moved

import sys

import klayout.db as db

SITE_UM = 0.054

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
gate = layout.find_layer(7, 0)
if gate is None:
    sys.exit("no Gate layer (7/0) in %s" % sys.argv[1])

# pick the device cell nearest the centre
centre = top.bbox().center()


def nearest(instances):
    return min(instances, key=lambda instance: (centre.sq_distance(instance.trans.disp.to_p()),
                                                instance.trans.disp.x, instance.trans.disp.y))


devices = [instance for instance in top.each_inst() if not instance.cell.bbox_per_layer(gate).empty()]
if not devices:
    sys.exit("no device cell in the top of %s" % sys.argv[1])
chosen = [nearest(devices)]

# The SRAM has no layout in the kit's GDS, so the one nearest the centre is
# moved too where the level holds any.
abstracts = [instance for instance in top.each_inst() if instance.cell.is_empty()]
if abstracts:
    chosen.append(nearest(abstracts))

# Move each east by one placement site, the smallest legal step.
for instance in chosen:
    origin = instance.trans.disp
    print("moving %s at (%.3f, %.3f) um east by %.3f um" % (
        instance.cell.name, origin.x * layout.dbu, origin.y * layout.dbu, SITE_UM))
    instance.transform(db.Trans(round(SITE_UM / layout.dbu), 0))

layout.write(sys.argv[2])
print("wrote %s" % sys.argv[2])
