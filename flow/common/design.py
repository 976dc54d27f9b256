#!/usr/bin/env python3
import json
import sys

field, path = sys.argv[1], sys.argv[2]
with open(path) as handle:
    design = json.load(handle)

if field == "files":
    print(" ".join(design["files"]))
elif field == "top":
    print(design["top"])
else:
    sys.exit(f"design.py: unknown field {field}")
