#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# File list with sizes, sums and source commit
# ============================================================================

import argparse
import hashlib
import os
import pathlib
import subprocess


def source_state(root):
    """Commit of the checkout and whether its tree matched it."""
    # Optional locks off, so that reading the state never rewrites the index.
    environment = dict(os.environ, GIT_OPTIONAL_LOCKS="0")
    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], cwd=root, env=environment,
                                capture_output=True, text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "status", "--porcelain"],
                                 cwd=root, env=environment, capture_output=True, text=True,
                                 check=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        return "unknown", f"unknown ({error})"
    if changes:
        return commit, f"modified ({len(changes)} files differ from the commit or are not in it)"
    return commit, "clean"


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True, help="hand-off folder")
    parser.add_argument("--root", default=".", help="checkout the views were built from")
    parser.add_argument("--design", default="Kilikpass-ATC")
    args = parser.parse_args()

    folder = pathlib.Path(args.dir)
    manifest = folder / "MANIFEST"
    files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
    commit, tree = source_state(args.root)

    lines = [f"design  {args.design}",
             f"commit  {commit}",
             f"tree    {tree}",
             f"files   {len(files)}",
             ""]
    width = max(len(str(path.stat().st_size)) for path in files)
    for path in files:
        size = path.stat().st_size
        lines.append(f"{sha256(path)}  {size:>{width}}  {path.relative_to(folder)}")
    manifest.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:4]))


if __name__ == "__main__":
    main()
