#!/usr/bin/env python3
# ============================================================================
# rtl_files.py
# RTL file list of one level, package first
# ============================================================================
"""Print the files that a top module needs, from one module per file named
after it. Modules given with --stop are left out with everything below them,
which is how the top sees its hardened slices."""

import argparse
import pathlib
import re

IDENTIFIER = re.compile(r"\b([A-Za-z_][A-Za-z0-9_]*)\b")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top")
    parser.add_argument("folder")
    parser.add_argument("--stop", action="append", default=[])
    parser.add_argument("--package", default="atc_pkg")
    args = parser.parse_args()

    folder = pathlib.Path(args.folder)
    modules = {path.stem: path for path in folder.glob("*.sv")}

    needed = []
    pending = [args.top]
    while pending:
        name = pending.pop()
        if name in needed or name not in modules:
            continue
        needed.append(name)
        text = COMMENT.sub("", modules[name].read_text())
        for word in set(IDENTIFIER.findall(text)):
            if word in modules and word not in needed and word not in args.stop:
                pending.append(word)

    files = [str(modules[name]) for name in sorted(needed) if name != args.package]
    if args.package in needed:
        files.insert(0, str(modules[args.package]))
    print(" ".join(files))


if __name__ == "__main__":
    main()
