# ===========================================================================
# layout_db.py  LEF and DEF readers for the layout checks
# ===========================================================================

import os
import sys


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def need_file(path, what):
    if not path or not os.path.isfile(path):
        fail(f"{what} not found: {path}")


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

class Library:
    """Masters with size, class and pin directions, and sites."""

    def __init__(self, paths):
        self.masters = {}
        self.sites = {}
        for path in paths:
            need_file(path, "LEF")
            self.read(path)

    def read(self, path):
        master = None
        site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                master = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                self.masters[words[1]] = master
                name = words[1]
            elif keyword == "SITE" and master is None and len(words) == 2:
                site = words[1]
            elif keyword == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if master is not None:
                    master["width"], master["height"] = size
                elif site:
                    self.sites[site] = size
            elif keyword == "CLASS" and master is not None and pin is None:
                master["class"] = " ".join(w for w in words[1:] if w != ";")
            elif keyword == "PIN" and master is not None:
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif keyword == "DIRECTION" and pin is not None:
                master["pins"][pin] = words[1]
            elif keyword == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif master is not None and words[1] == name:
                    master = None
                elif words[1] == site:
                    site = None

    def area(self, master):
        record = self.masters.get(master)
        if record is None:
            fail(f"no LEF macro for master {master}")
        return record["width"] * record["height"]

    def is_block(self, master):
        return self.masters[master]["class"].startswith("BLOCK")

    def is_physical(self, master):
        """Taps, fill and decap, which hold no logic."""
        kind = self.masters[master]["class"]
        return kind.startswith("CORE WELLTAP") or kind.startswith("CORE SPACER")

    def is_tap(self, master):
        return self.masters[master]["class"].startswith("CORE WELLTAP")

    def direction(self, master, pin):
        record = self.masters.get(master)
        if record is None:
            return None
        return record["pins"].get(pin)


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

class Layout:
    """Rows, components, ports and, on request, net connections of a DEF."""

    def __init__(self, path, with_nets=False):
        need_file(path, "DEF")
        self.path = path
        self.units = 1000.0
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.read(path, with_nets)
        if not self.components:
            fail(f"no components in {path}")

    def read(self, path, with_nets):
        section = None
        words = []
        skipping = False
        for line in open(path):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            if section is None:
                first = stripped.split(None, 1)[0]
                if first in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS",
                             "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES", "FILLS"):
                    section = first
                    words = []
                    skipping = False
                elif first == "UNITS":
                    self.units = float(stripped.split()[3])
                elif first == "ROW":
                    self.row(stripped.split())
                continue
            if stripped.startswith("END ") and stripped.split()[1] == section:
                section = None
                continue
            if section == "NETS" and not with_nets:
                continue
            if section not in ("COMPONENTS", "PINS", "NETS"):
                continue

            # Routing after the first property of a net is never read.
            ends = stripped.endswith(";")
            if skipping:
                if ends:
                    self.statement(section, words)
                    words = []
                    skipping = False
                continue
            for word in stripped.split():
                if word == "+" and section == "NETS":
                    skipping = True
                    break
                words.append(word)
            if ends:
                self.statement(section, words)
                words = []
                skipping = False

    def row(self, words):
        x, y = float(words[3]), float(words[4])
        count_x, count_y = int(words[7]), int(words[9])
        step_x, step_y = float(words[11]), float(words[12])
        self.rows.append((words[2], x, y, count_x, count_y, step_x, step_y))

    def statement(self, section, words):
        if not words or words[0] != "-":
            return
        if section == "COMPONENTS":
            self.components[words[1]] = words[2]
        elif section == "PINS":
            name = words[1]
            direction = "INPUT"
            for i, word in enumerate(words):
                if word == "DIRECTION":
                    direction = words[i + 1]
            self.ports[name] = direction
        elif section == "NETS":
            terminals = []
            i = 2
            while i + 3 < len(words) and words[i] == "(" and words[i + 3] == ")":
                terminals.append((words[i + 1], words[i + 2]))
                i += 4
            self.nets[words[1]] = terminals

    def core_box(self, library):
        """Bounding box of the rows in microns."""
        if not self.rows:
            fail(f"no rows in {self.path}")
        boxes = []
        for site, x, y, count_x, count_y, step_x, step_y in self.rows:
            width, height = library.sites.get(site, (None, None))
            if width is None:
                fail(f"no LEF site {site}")
            right = x / self.units + (count_x - 1) * step_x / self.units + width
            top = y / self.units + (count_y - 1) * step_y / self.units + height
            boxes.append((x / self.units, y / self.units, right, top))
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))
