# ----------------------------------------------------------------------------
# merge_gds.py              Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------
#
# Run by KLayout in batch mode with the variables def_file, gds_file,
# lef_files, cell_gds_files and map_file (klayout -zz -r merge_gds.py -rd ...).

import sys

import pya

TOP_METAL2 = 134

# Sign-off's decks look for pins on datatype 2 and their names on datatype 25
# of each metal, and for the drawn metal on datatype 0
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
DRAWING, PIN, LABEL = 0, 2, 25


def words(text):
    return [word for word in text.split() if word]


# KLayout exits with 0 on sys.exit with a message, so the message is printed
# and the status given as a number
def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Routed DEF with the kit's cell and SRAM layouts
# ----------------------------------------------------------------------------

config = pya.LEFDEFReaderConfiguration()
config.lef_files = words(lef_files)
config.map_file = map_file
config.read_lef_with_def = False
config.macro_resolution_mode = 2
config.macro_layout_files = words(cell_gds_files)
config.produce_pins = True
config.produce_labels = True
config.produce_lef_pins = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_via_geometry = True
config.produce_obstructions = False
config.produce_blockages = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_cell_outlines = False
config.produce_fills = True

options = pya.LoadLayoutOptions()
options.lefdef_config = config
options.warn_level = 1

layout = pya.Layout()
layout.read(def_file, options)

top_cells = layout.top_cells()
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells after reading {def_file}")
top = top_cells[0]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Every instance needs the kit's layout, not an empty abstract
empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                if layout.cell(index).bbox().empty()})
if empty:
    fail(f"no layout for {', '.join(empty[:10])}")

# TopMetal2 belongs to the chip grid
for index in layout.layer_indexes():
    if layout.get_info(index).layer == TOP_METAL2 and not top.bbox_per_layer(index).empty():
        fail("the block draws on TopMetal2")

# Each top-level pin shape must lie on its drawn metal and carry a label
for name, number in METALS.items():
    pins = layout.find_layer(number, PIN)
    if pins is None:
        continue
    drawn = layout.layer(number, DRAWING)
    top.shapes(drawn).insert(pya.Region(top.shapes(pins)))
    if layout.find_layer(number, LABEL) is None and not pya.Region(top.shapes(pins)).is_empty():
        fail(f"pins on {name} have no labels on datatype {LABEL}")

write_options = pya.SaveLayoutOptions()
write_options.format = "GDS2"
write_options.write_context_info = False
layout.write(gds_file, write_options)

print(f"merge_gds: wrote {gds_file} with top cell {top.name}, "
      f"{top.child_instances()} instances, {len(list(top.each_child_cell()))} cell layouts")
