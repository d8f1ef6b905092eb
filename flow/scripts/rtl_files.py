"""Print the RTL files of the first design description found, else every rtl/*.sv."""
import glob
import json
import os
import sys

files = sorted(glob.glob("rtl/*.sv"))
for path in sys.argv[1:]:
    if os.path.exists(path):
        files = json.load(open(path))["files"]
        break
print(" ".join(os.path.abspath(name) for name in files))
