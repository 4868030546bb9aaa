#!/usr/bin/env python3
# ============================================================================
# check_withdrawn.py : fails where the withdrawn SRAM is named
# ============================================================================

"""Usage: check_withdrawn.py PATH...

Each PATH is a netlist, LEF, DEF, Liberty or GDS file, or a folder that is
searched for such files. Exits 1 if RM_IHPSG13_2P_1024x32 appears in any of
them (in a GDS, as a cell name), and 2 if a path is missing, nothing was
checked or a GDS cannot be read.
"""

import gzip
import sys
from pathlib import Path

NAME = "RM_IHPSG13_2P_1024x32"

LAYOUTS = (".gds", ".gds2", ".gdsii", ".oas")
TEXTS = (".v", ".sv", ".vg", ".vh", ".cdl", ".spice", ".spi", ".sp", ".cir", ".lef", ".tlef", ".def", ".lib")


def kind(path):
    name = path.name.lower()
    if name.endswith(".gz"):
        name = name[:-3]
    if name.endswith(LAYOUTS):
        return "layout"
    if name.endswith(TEXTS):
        return "text"
    return None


def read(path):
    data = path.read_bytes()
    return gzip.decompress(data) if data[:2] == b"\x1f\x8b" else data


def text_hits(path):
    data = read(path)
    hits = []
    start = data.find(NAME.encode())
    while start >= 0 and len(hits) < 3:
        line = data.count(b"\n", 0, start) + 1
        hits.append(f"{path}:{line}: names {NAME}")
        start = data.find(NAME.encode(), start + 1)
    return hits


def layout_hits(path):
    try:
        import klayout.db as db
    except ImportError as error:
        raise RuntimeError(f"cannot read {path}: {error}") from error
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise RuntimeError(f"cannot read {path}: {error}") from error
    return [f"{path}: holds cell {cell.name}" for cell in layout.each_cell() if NAME in cell.name]


class Found:
    def __init__(self):
        self.files = 0
        self.hits = []
        self.errors = []


def scan(paths):
    found = Found()
    for given in paths:
        given = Path(given)
        if given.is_dir():
            files = [path for path in sorted(given.rglob("*")) if path.is_file() and kind(path)]
        elif given.is_file():
            files = [given]
        else:
            found.errors.append(f"{given} does not exist")
            continue
        for path in files:
            try:
                found.hits += layout_hits(path) if kind(path) == "layout" else text_hits(path)
                found.files += 1
            except (OSError, RuntimeError) as error:
                found.errors.append(str(error))
    return found


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    found = scan(sys.argv[1:])
    for hit in found.hits:
        print(hit)
    for error in found.errors:
        print(f"error: {error}", file=sys.stderr)
    if found.hits:
        print(f"FAIL: {len(found.hits)} places name {NAME} in {found.files} files")
        return 1
    if found.errors or not found.files:
        print("FAIL: the check could not run on every path" if found.errors else "FAIL: no file to check")
        return 2
    print(f"PASS: {found.files} files, none names {NAME}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
