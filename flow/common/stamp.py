#!/usr/bin/env python3
import hashlib
import pathlib
import sys

# The stamp holds a hash of a stage's settings and input files. It is
# rewritten only when the hash changes, so make redoes the stage only then.
stamp = pathlib.Path(sys.argv[1])
settings = sys.argv[2]
files = sys.argv[3:]

digest = hashlib.sha256(settings.encode())
for name in files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"stamp: input {name} is missing")
    digest.update(name.encode())
    digest.update(hashlib.sha256(path.read_bytes()).digest())

text = digest.hexdigest() + "\n"
if not stamp.is_file() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
