# Supply grid current density check

import argparse
import csv
import math
import os
import re
import sys
from collections import defaultdict

import odb

BIN_UM = 20.0
TOLERANCE_UM = 0.01

# The solver puts a via's nodes on the wires it joins, a few microns off
# the via's own outline at macro pins and corridor lines, so the nearest
# via between the two layers is taken.
VIA_REACH_UM = 5.0


def read_limits(tech_lef):
    """DCCURRENTDENSITY AVERAGE of each layer, in mA per um of width or per cut."""
    limits = {}
    kinds = {}
    layer = None
    with open(tech_lef) as stream:
        for line in stream:
            line = line.split("#")[0]
            if match := re.match(r"\s*LAYER\s+(\S+)\s*$", line):
                layer = match.group(1)
            elif layer and (match := re.match(r"\s*TYPE\s+(\S+)\s*;", line)):
                kinds[layer] = match.group(1)
            elif layer and (match := re.match(r"\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)):
                limits[layer] = float(match.group(1))
            elif layer and re.match(rf"\s*END\s+{re.escape(layer)}\s*$", line):
                layer = None
    return limits, kinds


ORIENTATIONS = {
    "R0": (1, 0, 0, 1), "R90": (0, -1, 1, 0), "R180": (-1, 0, 0, -1), "R270": (0, 1, -1, 0),
    "MX": (1, 0, 0, -1), "MY": (-1, 0, 0, 1), "MXR90": (0, 1, 1, 0), "MYR90": (0, -1, -1, 0),
}


def placed(inst, box):
    """A master's box where the instance puts it."""
    offset_x, offset_y = inst.getTransform().getOffset()
    a, b, c, d = ORIENTATIONS[inst.getOrient()]
    xs, ys = [], []
    for x, y in ((box.xMin(), box.yMin()), (box.xMax(), box.yMax())):
        xs.append(a * x + b * y + offset_x)
        ys.append(c * x + d * y + offset_y)
    return (min(xs), min(ys), max(xs), max(ys))


class Shapes:
    """The supply net's wires and vias by layer, binned by position."""

    def __init__(self, block, net_name):
        self.dbu = block.getDbUnitsPerMicron()
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.macro_pins = defaultdict(lambda: defaultdict(list))
        self.cell_pins = defaultdict(lambda: defaultdict(list))
        net = block.findNet(net_name)
        if net is None:
            raise SystemExit(f"no net {net_name} in the database  FAIL")
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    self.add_via(box)
                else:
                    rect = self.microns(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    self.add(self.wires[box.getTechLayer().getName()], rect, min(rect[2] - rect[0], rect[3] - rect[1]))
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    rect = self.microns(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    self.add(self.wires[box.getTechLayer().getName()], rect, min(rect[2] - rect[0], rect[3] - rect[1]))
        for iterm in net.getITerms():
            inst = iterm.getInst()
            table = self.macro_pins if inst.getMaster().isBlock() else self.cell_pins
            for mpin in iterm.getMTerm().getMPins():
                for box in mpin.getGeometry():
                    if box.getTechLayer() is None:
                        continue
                    rect = self.microns(*placed(inst, box))
                    self.add(table[box.getTechLayer().getName()], rect, None)

    def microns(self, *values):
        return tuple(value / self.dbu for value in values)

    def add(self, table, rect, payload):
        for bin_x in range(int(rect[0] // BIN_UM), int(rect[2] // BIN_UM) + 1):
            for bin_y in range(int(rect[1] // BIN_UM), int(rect[3] // BIN_UM) + 1):
                table[(bin_x, bin_y)].append((rect, payload))

    def add_via(self, box):
        via = box.getTechVia() or box.getBlockVia()
        bottom, top = via.getBottomLayer(), via.getTopLayer()
        if via.hasParams():
            params = via.getViaParams()
            cuts = params.getNumCutRows() * params.getNumCutCols()
        else:
            cuts = sum(1 for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT")
        rect = self.microns(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        payload = (cuts, bottom.getUpperLayer().getName(), frozenset((bottom.getName(), top.getName())))
        # A via's enclosures carry current along its own layers too.
        width = min(rect[2] - rect[0], rect[3] - rect[1])
        for layer in (bottom.getName(), top.getName()):
            self.add(self.vias[layer], rect, payload)
            self.add(self.wires[layer], rect, width)

    @staticmethod
    def inside(rect, x, y, tolerance):
        return (rect[0] - tolerance <= x <= rect[2] + tolerance
                and rect[1] - tolerance <= y <= rect[3] + tolerance)

    def find(self, table, layer, points, tolerance=TOLERANCE_UM):
        x, y = points[0]
        found = []
        for rect, payload in table[layer][(int(x // BIN_UM), int(y // BIN_UM))]:
            if all(self.inside(rect, px, py, tolerance) for px, py in points):
                found.append((rect, payload))
        return found


def distance(rect, x, y):
    return math.hypot(max(rect[0] - x, 0, x - rect[2]), max(rect[1] - y, 0, y - rect[3]))


def judge(shapes, limits, csv_path):
    """Worst share of the limit by layer, and the segments that could not be placed."""
    worst = {}
    macro_segments = 0
    cell_segments = 0
    unplaced = []
    rows = 0
    with open(csv_path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 7 or "Current" not in header[6]:
            raise SystemExit(f"{csv_path}: not a current file of analyze_power_grid  FAIL")
        for row in reader:
            rows += 1
            try:
                layer0, x0, y0 = row[0], float(row[1]), float(row[2])
                layer1, x1, y1 = row[3], float(row[4]), float(row[5])
                milliamps = abs(float(row[6])) * 1e3
            except (IndexError, ValueError):
                raise SystemExit(f"{csv_path}: unreadable line {rows + 1}: {','.join(row)}  FAIL")
            if layer0 == layer1:
                wires = shapes.find(shapes.wires, layer0, [(x0, y0), (x1, y1)])
                if not wires:
                    if shapes.find(shapes.macro_pins, layer0, [(x0, y0), (x1, y1)]):
                        macro_segments += 1
                        continue
                    if shapes.find(shapes.cell_pins, layer0, [(x0, y0)]) or \
                            shapes.find(shapes.cell_pins, layer0, [(x1, y1)]):
                        cell_segments += 1
                        continue
                    unplaced.append(row)
                    continue
                width = max(payload for _, payload in wires)
                layer = layer0
                density = milliamps / width
                where = f"{width:g} um wide"
            else:
                candidates = [(distance(rect, x0, y0), payload)
                              for rect, payload in shapes.find(shapes.vias, layer0, [(x0, y0)], VIA_REACH_UM)
                              if layer1 in payload[2]]
                candidates += [(distance(rect, x1, y1), payload)
                               for rect, payload in shapes.find(shapes.vias, layer1, [(x1, y1)], VIA_REACH_UM)
                               if layer0 in payload[2]]
                if not candidates:
                    unplaced.append(row)
                    continue
                cuts, layer, _ = min(candidates, key=lambda entry: entry[0])[1]
                if layer is None or cuts == 0:
                    unplaced.append(row)
                    continue
                density = milliamps / cuts
                where = f"{cuts} cuts"
            if layer not in limits:
                raise SystemExit(f"no DCCURRENTDENSITY for {layer} in the technology LEF  FAIL")
            share = 100.0 * density / limits[layer]
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = (share, milliamps, where, (x0, y0))
    return rows, worst, macro_segments, cell_segments, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--run", action="append", required=True, metavar="MODE=IR_FOLDER")
    parser.add_argument("--limit-pct", type=float, default=56.0)
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    limits, _ = read_limits(arguments.tech_lef)
    if not os.path.exists(arguments.odb):
        raise SystemExit(f"no database {arguments.odb}  FAIL")
    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.odb)
    block = database.getChip().getBlock()
    pending = set()
    if os.path.exists(arguments.pending):
        with open(arguments.pending) as stream:
            pending = {line.split()[0] for line in stream if line.strip()}

    failures = 0
    open_items = 0
    shapes_by_net = {}
    for entry in arguments.run:
        mode, _, folder = entry.partition("=")
        files = sorted(name for name in os.listdir(folder) if name.endswith(".current.csv")) \
            if os.path.isdir(folder) else []
        if not files:
            print(f"{mode}: no current files in {folder}  FAIL")
            failures += 1
            continue
        for name in files:
            net = name[: -len(".current.csv")]
            if net not in shapes_by_net:
                print(f"reading the shapes of {net}")
                shapes_by_net[net] = Shapes(block, net)
            print(f"{mode} {net}: reading {os.path.join(folder, name)}")
            rows, worst, macro_segments, cell_segments, unplaced = judge(
                shapes_by_net[net], limits, os.path.join(folder, name))
            for layer, (share, milliamps, where, point) in sorted(worst.items()):
                print(f"  {layer:10s} {share:6.2f}% of the limit, {milliamps:.3g} mA over {where} "
                      f"at ({point[0]:g}, {point[1]:g})")
            print(f"  {rows} segments, {macro_segments} inside macro pins and {cell_segments} into cell pins "
                  "(the macros' and cells' own metal, not judged)")
            key = f"current_density_{mode}_{net}"
            if unplaced:
                print(f"  {len(unplaced)} segments match no shape of {net}, first: {','.join(unplaced[0])}  FAIL")
                failures += 1
                continue
            top = max(share for share, *_ in worst.values()) if worst else math.nan
            figure = f"{mode} {net}: worst {top:.2f}% of DCCURRENTDENSITY against {arguments.limit_pct:g}%"
            if top <= arguments.limit_pct:
                print(f"{figure}  PASS")
                if key in pending:
                    print(f"pending row {key}: nothing fails under it, remove the row  FAIL")
                    failures += 1
            elif key in pending:
                print(f"{figure}  OPEN ({key})")
                open_items += 1
            else:
                print(f"{figure}  FAIL")
                failures += 1
    print(f"current density: {failures} failed, {open_items} open")
    sys.exit(1 if failures or open_items else 0)


if __name__ == "__main__":
    main()
