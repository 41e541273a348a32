# Stream a routed DEF to GDS: the platform's layer map, standard cells from the kit's GDS kept
# as instances, and the SRAMs left as empty black boxes, since the kit has no layout of them.
# Run by klayout -zz with -rd source=DEF -rd target=GDS [-rd srams=MACRO,..].
import os
import re
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
vts = ["L", "R", "SL"]
# The SRAMs: the released designs' three, unless -rd srams=A,B,C names others
srams = srams.split(",") if "srams" in globals() else ["fakeram_256x64", "fakeram7_256x32", "fakeram_256x128"]
cell_lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in vts]
sram_lefs = [os.path.join(platform, "lef", f"{name}.lef") for name in srams]

technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options

# LEF paths are given whole, because the technology file's own count from the DEF's folder
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + cell_lefs + sram_lefs
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

drawn = pya.Layout()
for vt in vts:
    drawn.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

macros = set()
for lef in cell_lefs + sram_lefs:
    with open(lef) as text:
        macros.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))

# A cell made from a LEF abstract takes the drawn cell of its name; vias keep their DEF geometry
missing = []
for index in list(top.each_child_cell()):
    cell = layout.cell(index)
    if cell.name not in macros:
        continue
    cell.clear()
    if drawn.has_cell(cell.name):
        cell.copy_tree(drawn.cell(cell.name))
    elif cell.name not in srams:
        missing.append(cell.name)
if missing:
    raise SystemExit(f"gds: no layout for {', '.join(sorted(missing))}")

for other in [cell for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
    other.delete()
layout.write(target)
print(f"gds: {top.name}, {len(list(top.each_child_cell()))} kinds of cell, written to {target}")
