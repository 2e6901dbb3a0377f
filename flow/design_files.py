import json
import sys

# The files of the first design, less those of any hardened blocks named after it.
with open(sys.argv[1]) as design:
    files = json.load(design)["files"]
for block in sys.argv[2:]:
    with open(block) as design:
        inside = set(json.load(design)["files"])
    files = [name for name in files if name not in inside]
print(" ".join(files))
