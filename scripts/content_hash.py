#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# content_hash.py    Rewrites a stamp only when input content changes
# ------------------------------------------------------------------------------
import hashlib
import pathlib
import sys

stamp = pathlib.Path(sys.argv[1])
digest = hashlib.sha256()

for name in sorted(sys.argv[2:]):
    path = pathlib.Path(name)
    digest.update(name.encode())
    if not path.is_file():
        sys.exit(f"content_hash: missing input {name}")
    digest.update(path.read_bytes())

text = digest.hexdigest() + "\n"

if not stamp.exists() or stamp.read_text() != text:
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
