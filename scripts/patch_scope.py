"""Check that a source patch stays inside the RTL and the design's file list."""

import json
import re
import sys
from pathlib import PurePosixPath

HUNK = re.compile(r"^@@ -\d+(?:,(\d+))? \+\d+(?:,(\d+))? @@")
HEADERS = ("--- ", "+++ ", "rename from ", "rename to ", "copy from ", "copy to ")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def named(line):
    """The path of a header line as patch -p1 takes it, or None for /dev/null."""
    if line.startswith("diff --git "):
        return [named("--- " + part) for part in line.split()[2:4]]
    head, _, path = line.partition(" ")
    if head in ("rename", "copy"):
        path = "x/" + path.split(" ", 1)[1]
    path = path.split("\t")[0].strip()
    if path == "/dev/null":
        return None
    parts = PurePosixPath(path).parts
    if len(parts) < 2 or path.startswith("/") or ".." in parts:
        fail(f"{path}: not a path inside the sources after stripping one folder")
    return str(PurePosixPath(*parts[1:]))


def allowed(path):
    return path == "design.json" or re.fullmatch(r"rtl/[A-Za-z0-9_]+\.sv", path) is not None


def scope(patch):
    try:
        lines = open(patch, errors="replace").read().splitlines()
    except OSError as error:
        fail(f"{patch}: {error.strerror}")
    files = []
    old_left = new_left = 0
    for number, line in enumerate(lines, 1):
        if old_left > 0 or new_left > 0:
            if line.startswith("\\"):
                continue
            kind = line[:1] or " "
            if kind not in " -+":
                fail(f"{patch}:{number}: hunk ends early")
            old_left -= kind in " -"
            new_left -= kind in " +"
            continue
        hunk = HUNK.match(line)
        if hunk:
            old_left = int(hunk.group(1) or 1)
            new_left = int(hunk.group(2) or 1)
        elif line.startswith("diff --git "):
            files += named(line)
        elif line.startswith(HEADERS):
            files.append(named(line))
    if old_left > 0 or new_left > 0:
        fail(f"{patch}: last hunk ends early")
    files = sorted({path for path in files if path})
    if not files:
        fail(f"{patch}: names no file")
    outside = [path for path in files if not allowed(path)]
    for path in files:
        print(f"{path}: {'outside rtl/*.sv and design.json' if path in outside else 'allowed'}")
    if outside:
        fail(f"{patch} touches {len(outside)} file{'s' if len(outside) > 1 else ''} outside rtl/*.sv and design.json: {' '.join(outside)}")


def design(before, after):
    with open(before) as handle:
        old = json.load(handle)
    with open(after) as handle:
        new = json.load(handle)
    changed = sorted(key for key in old.keys() | new.keys() if key != "files" and old.get(key) != new.get(key))
    if changed:
        fail(f"{after} changes {', '.join(changed)}; only files may change")
    print(f"{after}: only files changed")


if sys.argv[1:2] == ["--design"] and len(sys.argv) == 4:
    design(sys.argv[2], sys.argv[3])
elif len(sys.argv) == 2:
    scope(sys.argv[1])
else:
    fail("usage: patch_scope.py PATCH, or patch_scope.py --design BEFORE AFTER")
