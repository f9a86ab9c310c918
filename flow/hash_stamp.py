#!/usr/bin/env python3
# ============================================================================
# hash_stamp.py: rewrite a stamp only when its inputs' content changes
# ============================================================================
"""Usage: hash_stamp.py STAMP FILE... [-- WORD...]

Make rules depend on STAMP instead of the files themselves, so a stage is
redone when the content of an input changes and not when only its date does.
Words after '--' (settings passed on make's command line) count as content.
"""

import hashlib
import pathlib
import sys


def main(argv):
    if len(argv) < 2:
        sys.exit(__doc__)
    stamp = pathlib.Path(argv[1])
    files, words = argv[2:], []
    if "--" in files:
        cut = files.index("--")
        files, words = files[:cut], files[cut + 1:]

    digest = hashlib.sha256()
    for name in sorted(set(files)):
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"hash_stamp: missing input {name}")
        digest.update(name.encode() + b"\0")
        digest.update(hashlib.sha256(path.read_bytes()).digest())
    for word in words:
        digest.update(b"word\0" + word.encode() + b"\0")
    line = digest.hexdigest() + "\n"

    if stamp.is_file() and stamp.read_text() == line:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(line)


if __name__ == "__main__":
    main(sys.argv)
