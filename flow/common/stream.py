import os
import re
import sys

import pya

# the technology's layer map; every LEF is named here, since the .lyt would
# look for its own relative to the DEF and lose the vias
technology = pya.Technology()
technology.load(os.environ["LAYERS"])
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in os.environ["LEFS"].split()]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["DEF"], options)

# cell layouts replace the abstracts that the DEF reader made from the LEF
library = pya.Layout()
for path in os.environ["CELL_GDS"].split():
    library.read(path)
drawn = {cell.name: cell for cell in library.each_cell()}

macros = set()
for path in os.environ["LEFS"].split():
    with open(path) as lef:
        macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

allowed_empty = re.compile(os.environ.get("ALLOW_EMPTY", "^$"))
missing = []
for cell in list(layout.each_cell()):
    if cell.name not in macros:
        continue
    if cell.name in drawn:
        cell.clear()
        cell.copy_tree(drawn[cell.name])
    elif allowed_empty.fullmatch(cell.name):
        cell.clear()
    else:
        missing.append(cell.name)

if missing:
    sys.exit("stream: no layout for " + ", ".join(sorted(missing)))

layout.write(os.environ["GDS"])
print("stream: %s, %d cells" % (os.environ["GDS"], layout.cells()))
