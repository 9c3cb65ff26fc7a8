#!/usr/bin/env python3
"""Stage key: a digest of a stage's inputs, rewritten only when they change.

An input written FILE@Section counts only the lines of that section of a settings
file, from its heading comment to the next heading.
"""

import hashlib
import os
import sys


def section_text(path, section):
    lines, inside, found = [], False, False
    with open(path) as stream:
        for line in stream:
            if line.startswith("# ") and line[2:].strip() and " " not in line[2:].strip():
                inside = line[2:].strip() == section
                found = found or inside
            if inside:
                lines.append(line)
    if not found:
        sys.exit(f"stage_key.py: no section {section} in {path}")
    return "".join(lines).encode()


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stage_key.py KEY_FILE INPUT... [NAME=VALUE...]")
    key_file = sys.argv[1]
    digest = hashlib.sha256()
    for item in sys.argv[2:]:
        if "=" in item and not os.path.exists(item):
            digest.update(item.encode() + b"\0")
            continue
        path, _, section = item.partition("@")
        if not os.path.isfile(path):
            sys.exit(f"stage_key.py: missing input {path}")
        # Name the input by its path from the project root, so that a copied build keeps its keys
        name = os.path.relpath(os.path.abspath(path)) + ("@" + section if section else "")
        digest.update(name.encode() + b"\0")
        if section:
            digest.update(section_text(path, section))
            continue
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    key = digest.hexdigest() + "\n"
    try:
        with open(key_file) as stream:
            if stream.read() == key:
                return
    except FileNotFoundError:
        pass
    os.makedirs(os.path.dirname(key_file) or ".", exist_ok=True)
    with open(key_file, "w") as stream:
        stream.write(key)
    print(f"stage_key.py: {os.path.basename(key_file)} changed")


if __name__ == "__main__":
    main()
