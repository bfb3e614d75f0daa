# GDS from the final DEF

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.environ["FLOW_HOME"], "util"))
from def2stream import merge_gds

tech_file, def_path, gds_path = sys.argv[1:4]
cell_gds = sys.argv[4:]

# Stream with the layer map from the technology file, keeping cells as instances
# The RAM abstract has no layout, so it stays an empty cell.
print(f"gds: streaming {def_path} with {len(cell_gds)} cell libraries")
errors = merge_gds(pya, tech_file, "", def_path, "mds", " ".join(cell_gds), "", gds_path, allow_empty="fakeram.*")
print(f"gds: {gds_path} written with {errors} errors")
sys.exit(1 if errors else 0)
