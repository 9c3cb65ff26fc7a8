#!/usr/bin/env python3
"""Header line of a generated view.

usage: view_header.py FILE TEXT
The writer's own first comment line, if any, gives way to TEXT, as a Liberty
comment for .lib files and a # comment otherwise.
"""

import sys


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip())
    path, text = sys.argv[1], sys.argv[2]
    with open(path) as stream:
        lines = stream.readlines()

    # Drop the writer's comment line
    liberty = path.endswith(".lib")
    opener = "/*" if liberty else "#"
    if lines and lines[0].lstrip().startswith(opener):
        if liberty and "*/" not in lines[0]:
            sys.exit(f"view_header.py: {path} opens with a comment of several lines")
        lines = lines[1:]

    header = f"/* {text} */\n" if liberty else f"# {text}\n"
    with open(path, "w") as stream:
        stream.write(header)
        stream.writelines(lines)


if __name__ == "__main__":
    main()
