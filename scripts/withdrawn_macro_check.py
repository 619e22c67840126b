"""Fail on any instance of a withdrawn memory in netlists, DEF files and GDS files, and on its macro in a LEF file."""

import gzip
import re
import sys

WITHDRAWN = ["fakeram_256x128"]


def text_of(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def netlist_instances(path):
    text = re.sub(r"/\*.*?\*/", " ", text_of(path), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    found = []
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] in WITHDRAWN and words[0] != "module":
            found.append((words[0], words[1]))
    return found


def def_instances(path):
    text = text_of(path)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    if section is None:
        raise ValueError("no COMPONENTS section")
    found = []
    for component in section.group(1).split(";"):
        words = component.split()
        if len(words) >= 3 and words[0] == "-" and words[2] in WITHDRAWN:
            found.append((words[2], words[1]))
    return found


def lef_macros(path):
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text_of(path), flags=re.M)
    if not macros:
        raise ValueError("no MACRO in the file")
    return [(name, "a MACRO of the LEF") for name in macros if name in WITHDRAWN]


def gds_instances(path):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    found = []
    for name in WITHDRAWN:
        if not layout.has_cell(name):
            continue
        cell = layout.cell(name)
        for parent in cell.each_parent_inst():
            found.append((name, layout.cell(parent.parent_cell_index()).name))
        if cell.is_top():
            found.append((name, "top cell"))
    return found


def main(paths):
    if not paths:
        print("withdrawn macro check: no file given", file=sys.stderr)
        return 2
    failed = False
    for path in paths:
        name = path[:-3] if path.endswith(".gz") else path
        try:
            if name.endswith((".v", ".sv")):
                found = netlist_instances(path)
            elif name.endswith(".def"):
                found = def_instances(path)
            elif name.endswith(".lef"):
                found = lef_macros(path)
            elif name.endswith((".gds", ".gds2", ".oas")):
                found = gds_instances(path)
            else:
                raise ValueError("not a netlist, DEF, LEF or GDS file")
        except Exception as error:
            print(f"withdrawn macro check: {path}: cannot be read: {error}", file=sys.stderr)
            failed = True
            continue
        for macro, where in found:
            print(f"withdrawn macro check: {path}: {macro} in {where}")
        if found:
            failed = True
        else:
            print(f"withdrawn macro check: {path}: clean")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
