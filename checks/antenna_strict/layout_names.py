# ===========================================================================
# layout_names.py: net and boundary side of a gate location
# ===========================================================================

import re
from pathlib import Path

import check_lib as lib

# Kit layers that lead from a gate to its cell pin
GATPOLY, CONT, METAL1, METAL1_TEXT = (5, 0), (6, 0), (8, 0), (8, 25)

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)")
NET_START = re.compile(r"^\s*- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
ORIENT = {"N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
          "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True)}


class Layout:
    """Placed cells and net connections of one level's DEF."""

    def __init__(self, def_file):
        self.units = None
        self.design = None
        self.cells = []
        self.nets = {}
        self.pin_net = {}
        section = None
        net = None
        for line in lib.require(def_file).open():
            if line.startswith("DESIGN "):
                self.design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                self.units = int(line.split()[3])
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
            elif section == "COMPONENTS":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    self.cells.append((name, master, int(x), int(y), orient))
            elif section == "NETS":
                start = NET_START.match(line)
                if start:
                    net = start[1]
                    self.nets[net] = []
                if net is not None:
                    head = line.split(" + ")[0] if "+" in line else line
                    for instance, pin in CONNECTION.findall(head):
                        self.nets[net].append((instance, pin))
                        self.pin_net[(instance, pin)] = net
                    if "+" in line or ";" in line:
                        net = None
        if not self.units or not self.cells or not self.nets:
            lib.fail(f"{def_file}: no units, components or nets read")

    def transform(self, db, cell, size):
        """Transformation of a master's coordinates into this level's."""
        name, master, x, y, orient = cell
        rotation, mirror = ORIENT[orient]
        turn = db.DTrans(rotation, mirror, 0, 0)
        box = turn * db.DBox(0, 0, *size)
        return db.DTrans(db.DVector(x / self.units - box.left, y / self.units - box.bottom)) * turn

    def cell_at(self, db, sizes, point):
        for cell in self.cells:
            size = sizes.get(cell[1])
            if not size:
                continue
            reach = max(size)
            if not (-reach <= point.x - cell[2] / self.units <= reach
                    and -reach <= point.y - cell[3] / self.units <= reach):
                continue
            transform = self.transform(db, cell, size)
            if (transform * db.DBox(0, 0, *size)).contains(point):
                return cell, transform.inverted() * point
        return None, None


def lef_sizes(gds_inputs):
    sizes = {}
    for line in lib.require(gds_inputs).read_text().splitlines():
        kind, _, path = line.partition(" ")
        if kind != "lef":
            continue
        macro = None
        for lef_line in lib.require(path).open():
            words = lef_line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def gds_files(gds_inputs):
    return [path for kind, _, path in (line.partition(" ")
            for line in lib.require(gds_inputs).read_text().splitlines()) if kind == "gds"]


class CellPins:
    """Finds the input pin whose poly holds a point of a standard cell."""

    def __init__(self, db, gds_paths):
        self.db = db
        self.library = db.Layout()
        for path in gds_paths:
            self.library.read(path)
        self.layers = {spec: self.library.find_layer(*spec) for spec in
                       (GATPOLY, CONT, METAL1, METAL1_TEXT)}
        self.regions = {}

    def pin_at(self, master, point):
        db = self.db
        cell = self.library.cell(master)
        if cell is None or None in self.layers.values():
            return None
        if master not in self.regions:
            self.regions[master] = {spec: db.Region(cell.begin_shapes_rec(layer)).merged()
                                    for spec, layer in self.layers.items() if spec != METAL1_TEXT}
        region = self.regions[master]
        probe = db.Region(db.DBox(point.x - 0.005, point.y - 0.005, point.x + 0.005, point.y + 0.005)
                          .to_itype(self.library.dbu))
        poly = region[GATPOLY].interacting(probe)
        metal = region[METAL1].interacting(region[CONT].interacting(poly))
        texts = db.Texts(cell.begin_shapes_rec(self.layers[METAL1_TEXT]))
        names = {text.string for text in texts.interacting(metal).each()}
        names.discard("VDD")
        names.discard("VSS")
        return sorted(names)[0] if len(names) == 1 else None


def name_gates(def_file, top, gates):
    """Returns a text for each gate: boundary side, net and cell pin."""
    import klayout.db as db

    root = Path(def_file).parent
    top_layout = Layout(def_file)
    if top_layout.design != top:
        return {}
    sizes = lef_sizes(root / "final.gds_inputs")
    branches = {cell[0]: cell for cell in top_layout.cells if cell[1] == "dvc_branch"}
    branch_dir = lib.LAYOUT["dvc_branch"]
    branch_layout = Layout(branch_dir / "final.def") if branches else None
    if branches:
        sizes.update(lef_sizes(branch_dir / "final.gds_inputs"))
    pins = CellPins(db, gds_files(root / "final.gds_inputs"))

    names = {}
    for gate in gates:
        point = db.DPoint(*gate["at"])
        branch = None
        if gate["cell"] == "dvc_branch":
            layout, copies = branch_layout, "every branch"
        elif gate["cell"] == top:
            cell, local = top_layout.cell_at(db, sizes, point)
            if cell and cell[1] == "dvc_branch":
                branch, point, layout = cell[0], local, branch_layout
            else:
                layout = top_layout
        else:
            names[id(gate)] = f"in cell {gate['cell']}"
            continue

        cell, local = layout.cell_at(db, sizes, point)
        if cell is None:
            names[id(gate)] = "no cell found"
            continue
        pin = pins.pin_at(cell[1], local)
        net = layout.pin_net.get((cell[0], pin)) if pin else None
        where = f"{cell[0]}/{pin or '?'}"
        if net is None:
            names[id(gate)] = f"{where} (net not found)"
            continue

        ports = [port for instance, port in layout.nets[net] if instance == "PIN"]
        if layout is branch_layout:
            prefix = f"{branch}/" if branch else ""
            if ports and branch:
                outer = top_layout.pin_net.get((branch, ports[0]), "?")
                names[id(gate)] = f"branch input {prefix}{ports[0]} from top net {outer}, gate {prefix}{where}"
            elif ports:
                names[id(gate)] = f"branch input {ports[0]}, gate {where} ({copies})"
            else:
                names[id(gate)] = f"inside branch, net {prefix}{net}, gate {prefix}{where}"
        else:
            drivers = [f"{instance}/{port}" for instance, port in layout.nets[net] if instance in branches]
            if drivers:
                names[id(gate)] = f"branch output {drivers[0]} on top net {net}, gate {where}"
            else:
                names[id(gate)] = f"inside top, net {net}, gate {where}"
    return names
