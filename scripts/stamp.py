#!/usr/bin/env python3
# ============================================================================
# stamp.py
# Content stamp of a stage's inputs
# ============================================================================
"""Write the MD5 sums of the given files to STAMP, but only when they differ
from what STAMP already holds, so that make sees a new date on content
changes alone. An argument NAME=VALUE is a setting and is stamped as text."""

import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: stamp.py STAMP [FILE ...]")
    stamp = pathlib.Path(sys.argv[1])
    lines = []
    for name in sys.argv[2:]:
        if "=" in name:
            lines.append(f"{name}\n")
            continue
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: missing input {name}")
        digest = hashlib.md5(path.read_bytes()).hexdigest()
        lines.append(f"{digest}  {name}\n")
    text = "".join(lines)

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
