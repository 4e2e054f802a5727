#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of the hand-off folder
# ============================================================================

import argparse
import os
import re
import subprocess
import sys


def stop(message):
    print(f"handoff_manifest: {message}")
    sys.exit(1)


def writers(pairs):
    table = {}
    for pair in pairs:
        name, _, writer = pair.partition("=")
        if not name or not writer:
            stop(f"'{pair}' is not FILE=WRITER")
        if writer.startswith("copy:"):
            writer = "copy of " + writer[5:]
        elif writer.startswith("make:"):
            writer = "make " + writer[5:]
        table[name] = writer
    return table


def git(*command):
    run = subprocess.run(["git", "--no-optional-locks", *command], capture_output=True, text=True)
    if run.returncode != 0:
        stop(f"git {' '.join(command)} failed: {run.stderr.strip()}")
    return run.stdout.strip()


parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("views", nargs="+", help="FILE=WRITER for each view that must be present")
parser.add_argument("--other", action="append", default=[],
                    help="FILE=WRITER for a file that another target may add")
arguments = parser.parse_args()

views = writers(arguments.views)
others = writers(arguments.other)
if not os.path.isdir(arguments.folder):
    stop(f"folder {arguments.folder} not found")

missing = [name for name in views if not os.path.isfile(os.path.join(arguments.folder, name))]
if missing:
    stop(f"{len(missing)} views missing from {arguments.folder}: {', '.join(missing)}")

# Changes to tracked files mark the commit dirty, as git describe --dirty does.
commit = git("rev-parse", "HEAD")
if git("status", "--porcelain", "--untracked-files=no"):
    commit += "-dirty"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------
# Files that other targets add carry the commit that their own header names.
def header_commit(path):
    with open(path, errors="replace") as text:
        for _, line in zip(range(20), text):
            match = re.match(r"commit\s+([0-9a-f]{40}(-dirty)?)\s*$", line)
            if match:
                return match.group(1)
    return "not recorded"


rows = []
for name in sorted(os.listdir(arguments.folder)):
    path = os.path.join(arguments.folder, name)
    if name == "MANIFEST" or not os.path.isfile(path):
        continue
    if name in views:
        writer, source = views[name], commit
    elif name in others:
        writer, source = others[name], header_commit(path)
    else:
        writer, source = "not a listed view", "not recorded"
    rows.append((name, os.path.getsize(path), writer, source))

width = max(len(name) for name, *_ in rows)
writer_width = max(len(writer) for _, _, writer, _ in rows)
with open(os.path.join(arguments.folder, "MANIFEST"), "w") as manifest:
    manifest.write("# Hand-off views of tringa_chip, written by scripts/handoff_manifest.py\n")
    manifest.write(f"{'file':<{width}} {'bytes':>12}  {'written by':<{writer_width}}  commit\n")
    for name, size, writer, source in rows:
        manifest.write(f"{name:<{width}} {size:>12}  {writer:<{writer_width}}  {source}\n")
print(f"handoff_manifest: {len(rows)} files, commit {commit}")
