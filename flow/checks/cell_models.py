import argparse
import glob
import os
import re

parser = argparse.ArgumentParser()
parser.add_argument("--cells", required=True, help="the kit's Verilog cell models")
parser.add_argument("--out", required=True)
args = parser.parse_args()

os.makedirs(args.out, exist_ok=True)
cell_files = sorted(glob.glob(os.path.join(args.cells, "asap7sc7p5t_*_RVT_*.v")))
models = list(cell_files)
for flavour in ("L", "SL"):
    copy = os.path.join(args.out, f"cells_{flavour}.v")
    with open(copy, "w") as out:
        for path in cell_files:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", open(path).read()))
    models.append(copy)

with open(os.path.join(args.out, "cells.f"), "w") as out:
    for path in models:
        out.write(os.path.abspath(path) + "\n")
