# ============================================================================
# pin_windows.py : pins that a detailed-router window holds without access
# ============================================================================
# Run by eco_route.tcl as
#   openroad -python -no_init pin_windows.py
# with PCU_PW_ODB (a database that holds the router's pin access, written
# after pin_access) and PCU_PW_NETS (the file of net names to write).
#
# The detailed router works in windows of 7 x 7 routing cells, shifted from
# one iteration to the next by 0 to 6 cells. A window takes every pin whose
# shapes on the routing layers (M2 and up) it overlaps, with those of the
# pin's access points that lie inside it, and stops with DRT-1231 when a pin
# that it must connect has none there. On the top's ECO database, whose old
# wires reach such pin ends, the router stopped so in three rounds (record
# "Top ECO"). This script lists the pins whose shapes cross a window edge of
# any of the seven shifts with all of the pin's access points on one side,
# and writes the nets on them, whose wires eco_route.tcl takes off: routed
# again from their access points, they no longer reach the far side.
#
# The access points are read from the pin access that the router stored in
# the database: dbMPin.getPinAccess() returns, unwrapped, a std::vector of
# std::vectors of dbAccessPoint pointers (one vector per pin access index),
# which is read here through ctypes and matched against the addresses of the
# block's access points.

import ctypes
import os
import sys

import odb


def fail(message):
    print("[ERROR PCU-PW] " + message)
    sys.exit(1)


odb_file = os.environ.get("PCU_PW_ODB", "")
nets_file = os.environ.get("PCU_PW_NETS", "")
if not odb_file or not nets_file:
    fail("PCU_PW_ODB and PCU_PW_NETS must be set.")
db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
if block is None:
    fail("no block in " + odb_file)

grid = block.getGCellGrid()
if grid is None:
    fail("no routing cell grid in " + odb_file)
grid_x = grid.getGridX()
grid_y = grid.getGridY()
step = grid_x[1] - grid_x[0]
for axis_grid in (grid_x, grid_y):
    if axis_grid[0] != 0 or any(axis_grid[i + 1] - axis_grid[i] != step for i in range(len(axis_grid) - 1)):
        fail("the routing cell grid is not uniform from 0; the windows below assume it is")
count = {0: len(grid_x), 1: len(grid_y)}
SIZE = 7
SHIFTS = [0, -1, -2, -3, -4, -5, -6]
MIN_LEVEL = 2   # M2, the lowest routing layer


def vector(address, element):
    begin = ctypes.c_void_p.from_address(address).value
    end = ctypes.c_void_p.from_address(address + 8).value
    if not begin:
        return []
    return [begin + i * element for i in range((end - begin) // element)]


points = {}
for access in block.getAccessPoints():
    points[int(access.this)] = tuple(access.getPoint())
if not points:
    fail("the database holds no access points; run pin_access before this script")

class_points = {}


def access_points(mpin, index):
    key = (int(mpin.this), index)
    if key not in class_points:
        outer = vector(int(mpin.getPinAccess()), 24)
        if index < 0 or index >= len(outer):
            class_points[key] = None
        else:
            class_points[key] = [points[ctypes.c_void_p.from_address(p).value] for p in vector(outer[index], 8)]
    return class_points[key]


def transform(orient, width, height, x, y, box):
    x0, y0, x1, y1 = box
    if orient == "R0":
        return (x + x0, y + y0, x + x1, y + y1)
    if orient == "MX":
        return (x + x0, y + height - y1, x + x1, y + height - y0)
    if orient == "MY":
        return (x + width - x1, y + y0, x + width - x0, y + y1)
    if orient == "R180":
        return (x + width - x1, y + height - y1, x + width - x0, y + height - y0)
    fail("orientation %s is not handled" % orient)


def window_edges(low, high, shift, axis):
    # Window edges (the low side of a window starting at cell shift + 7k)
    # within [low, high]
    edges = []
    k0 = (low // step - shift) // SIZE
    for k in range(k0 - 1, k0 + 3):
        index = shift + k * SIZE
        if index <= 0 or index >= count[axis]:
            continue
        edge = index * step
        if low <= edge <= high:
            edges.append(edge)
    return edges


def crossing(shapes, pts):
    # The first window edge that a shape crosses with all access points on
    # one side of it, or None
    for shift in SHIFTS:
        for axis in (0, 1):
            for shape in shapes:
                low, high = (shape[0], shape[2]) if axis == 0 else (shape[1], shape[3])
                for edge in window_edges(low, high, shift, axis):
                    if not any(p[axis] >= edge for p in pts) or not any(p[axis] <= edge for p in pts):
                        return shift, "xy"[axis], edge
    return None


pins = 0
flagged = []
nets = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not master.isCore():
        continue
    index = inst.getPinAccessIdx()
    box = inst.getBBox()
    x, y = box.xMin(), box.yMin()
    orient = inst.getOrient()
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.isSpecial():
            continue
        for mpin in iterm.getMTerm().getMPins():
            shapes = [transform(orient, master.getWidth(), master.getHeight(), x, y,
                                (b.xMin(), b.yMin(), b.xMax(), b.yMax()))
                      for b in mpin.getGeometry()
                      if b.getTechLayer() is not None and b.getTechLayer().getType() == "ROUTING"
                      and b.getTechLayer().getRoutingLevel() >= MIN_LEVEL]
            if not shapes:
                continue
            pts = access_points(mpin, index)
            if pts is None:
                fail("%s/%s has pin access index %d, which its pin does not hold"
                     % (inst.getName(), iterm.getMTerm().getName(), index))
            if not pts:
                fail("%s/%s has no access point" % (inst.getName(), iterm.getMTerm().getName()))
            pins += 1
            absolute = [(x + p[0], y + p[1]) for p in pts]
            hit = crossing(shapes, absolute)
            if hit:
                flagged.append((inst.getName(), iterm.getMTerm().getName(), hit))
                nets[net.getName()] = 1

if pins == 0:
    fail("no pin on M2 or above was read")
with open(nets_file, "w") as stream:
    for name in sorted(nets):
        stream.write(name + "\n")
print("[INFO PCU-PW] %d pins on M2 and above read; %d cross a window edge with all their access points on one side, on %d nets."
      % (pins, len(flagged), len(nets)))
for name, term, (shift, axis, edge) in flagged[:10]:
    print("[INFO PCU-PW]   %s/%s: %s = %.3f um, windows shifted by %d cells" % (name, term, axis, edge / 1000.0, shift))
