import glob
import os
import re

DEFAULT_PLATFORM_DIR = "/opt/orfs/flow/platforms/asap7"
SRAM_MASTERS = ("fakeregfile_128x64", "fakeram_256x64")
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ROTATED = {"W", "E", "FW", "FE"}


def platform_lefs(platform_dir=None):
    platform_dir = platform_dir or os.environ.get("PLATFORM_DIR", DEFAULT_PLATFORM_DIR)
    paths = sorted(glob.glob(os.path.join(platform_dir, "lef", "*.lef")))
    if not paths:
        raise FileNotFoundError(f"no LEF in {platform_dir}/lef")
    return paths


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro = words[1]
                elif words[0] == "SIZE" and macro and len(words) >= 4:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


class Layout:
    """Die, rows and placed components of a DEF."""

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        section = None
        statement = ""
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS" and len(words) >= 4:
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        if len(numbers) >= 4:
                            self.die = tuple(numbers[:4])
                    elif words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    break
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    self._component(statement)
                    statement = ""
        if self.units is None or self.die is None:
            raise ValueError(f"{path}: no UNITS or DIEAREA")
        self.die = tuple(value / self.units for value in self.die)

    def _component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            return
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        location = None
        orient = None
        if place:
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units)
            orient = place.group(4)
        self.components[match.group(1)] = {"master": match.group(2), "at": location, "orient": orient}

    def die_area(self):
        x0, y0, x1, y1 = self.die
        return (x1 - x0) * (y1 - y0)


def box(component, size):
    width, height = size
    if component["orient"] in ROTATED:
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def is_standard_cell(master):
    return master not in SRAM_MASTERS and not master.startswith("nrx_") and not PHYSICAL_ONLY.match(master)
