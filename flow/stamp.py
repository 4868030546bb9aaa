#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamp of a stage's inputs
# ============================================================================

"""Usage: stamp.py STAMP [--words TEXT] [--list FILE.f] FILE...

Writes the SHA-256 of every input file, and the words, to STAMP, and leaves
STAMP untouched when that text has not changed, so that make redoes a stage
only when the content of its inputs changes. A file list (--list) adds
itself, the files it names and the sources in its include folders. A missing
input is an error.
"""

import hashlib
import os
import re
import shlex
import sys
from pathlib import Path

TAKES_FOLDER = {"-I", "-y", "-incdir", "-isystem"}
TAKES_VALUE = {"-D", "-define", "-U", "-G", "-top", "--top", "--top-module", "-timescale", "--timescale", "-libext", "-L", "-work"}
TAKES_FILE = {"-v", "-f", "-F", "-libmap"}
SOURCES = ("*.v", "*.sv", "*.vh", "*.svh")


def listed(path, found):
    """Adds the list and what it names to found."""
    found.append(path)
    text = re.sub(r"//.*", "", Path(path).read_text())
    words = shlex.split(text, comments=True)
    skip = None
    for word in map(os.path.expandvars, words):
        taken, skip = skip, None
        if taken == "folder":
            found.extend(sorted(str(file) for pattern in SOURCES for file in Path(word).glob(pattern)))
        elif taken == "file":
            listed(word, found) if word.endswith(".f") else found.append(word)
        elif taken == "value":
            pass
        elif word in TAKES_FOLDER:
            skip = "folder"
        elif word in TAKES_VALUE:
            skip = "value"
        elif word in TAKES_FILE:
            skip = "file"
        elif word.startswith("+incdir+"):
            for folder in filter(None, word[len("+incdir+"):].split("+")):
                found.extend(sorted(str(file) for pattern in SOURCES for file in Path(folder).glob(pattern)))
        elif not word.startswith(("-", "+")):
            found.append(word)


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit(__doc__)
    stamp, files, words = Path(args.pop(0)), [], []
    while args:
        word = args.pop(0)
        if word == "--words":
            words.append(args.pop(0))
        elif word == "--list":
            listed(args.pop(0), files)
        else:
            files.append(word)

    lines = []
    for name in dict.fromkeys(files):
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    lines += [f"words  {text}" for text in words]
    text = "\n".join(lines) + "\n"

    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    fresh = stamp.with_name(stamp.name + ".new")
    fresh.write_text(text)
    fresh.replace(stamp)


if __name__ == "__main__":
    main()
