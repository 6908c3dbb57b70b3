# Inputs for the hand-off self-test, good and bad

import argparse
import hashlib
import os

import klayout.db as db

parser = argparse.ArgumentParser(description="Write the hand-off self-test inputs")
parser.add_argument("folder")
parser.add_argument("--block", default="c2c_top")
parser.add_argument("--slices", type=int, default=6)
options = parser.parse_args()
folder = options.folder
block = options.block
os.makedirs(folder, exist_ok=True)
WIDTH, HEIGHT = 6.5 * options.slices + 1.5, 10.0


def write_gds(path, top_name, slices, stray=False):
    layout = db.Layout()
    layout.dbu = 0.00025
    layer = layout.layer(235, 0)
    slice_cell = layout.create_cell("c2c_slice")
    slice_cell.shapes(layer).insert(db.DBox(0, 0, 5, 8))
    top = layout.create_cell(top_name)
    top.shapes(layer).insert(db.DBox(0, 0, WIDTH, HEIGHT))
    for index in range(slices):
        top.insert(db.DCellInstArray(slice_cell.cell_index(), db.DTrans(1 + 6.5 * index, 1)))
    if stray:
        layout.create_cell("stray").shapes(layer).insert(db.DBox(0, 0, 1, 1))
    layout.write(path)


def write_lef(path, size=(WIDTH, HEIGHT), origin=(0.0, 0.0), with_size=True):
    lines = ["VERSION 5.8 ;", f"MACRO {block}", "  CLASS BLOCK ;", f"  ORIGIN {origin[0]} {origin[1]} ;"]
    if with_size:
        lines.append(f"  SIZE {size[0]} BY {size[1]} ;")
    lines += [f"END {block}", "END LIBRARY"]
    open(path, "w").write("\n".join(lines) + "\n")


# Layouts and abstracts
write_gds(os.path.join(folder, "good.gds"), block, options.slices)
write_gds(os.path.join(folder, "renamed.gds"), "c2c_block", options.slices)
write_gds(os.path.join(folder, "two_tops.gds"), block, options.slices, stray=True)
write_gds(os.path.join(folder, "one_slice_less.gds"), block, options.slices - 1)
write_lef(os.path.join(folder, "good.lef"))
write_lef(os.path.join(folder, "wide.lef"), size=(WIDTH + 0.1, HEIGHT))
write_lef(os.path.join(folder, "shifted.lef"), origin=(0.5, 0.0))
write_lef(os.path.join(folder, "no_size.lef"), with_size=False)

# Hand-off folders with a manifest, one good and one for each fault
def write_folder(name):
    path = os.path.join(folder, name)
    os.makedirs(path)
    rows = []
    for file_name, text in (("a.lef", "MACRO a\n"), ("b.v", "module b; endmodule\n")):
        open(os.path.join(path, file_name), "w").write(text)
        rows.append(f"{file_name}\t{hashlib.sha256(text.encode()).hexdigest()}\t{len(text)}\tself-test\tself-test")
    open(os.path.join(path, "MANIFEST.txt"), "w").write("# self-test manifest\n" + "\n".join(rows) + "\n")
    return path


write_folder("folder_good")
open(os.path.join(write_folder("folder_empty"), "a.lef"), "w").close()
os.remove(os.path.join(write_folder("folder_missing"), "b.v"))
open(os.path.join(write_folder("folder_changed"), "b.v"), "w").write("module c; endmodule\n")
open(os.path.join(write_folder("folder_unlisted"), "extra.gds"), "w").write("x")
os.remove(os.path.join(write_folder("folder_none"), "MANIFEST.txt"))

# Constraints as read with a driving cell left in
open(os.path.join(folder, "driver.sdc"), "w").write(
    "set_input_delay 10 -clock core_clk [get_ports tx0_valid]\n"
    "set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports tx0_valid]\n")
print(f"bad-inputs: wrote the self-test inputs of {block} with {options.slices} slices to {folder}")
