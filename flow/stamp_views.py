#!/usr/bin/env python3
"""Stamps the hand-off views that the views rule of the Makefile writes, so that they can be committed.

    python3 flow/stamp_views.py --layout DEF --script SCRIPT --target TARGET RAW_DIR OUT_DIR FILE...

Each FILE is read from RAW_DIR as the router wrote it and written to OUT_DIR with:
- the writer's own stamp line (its name and version) replaced by a header that says the file is generated, by which
  script and make target, and from which layout (the routed DEF's path and the start of its SHA-256);
- no date: a Liberty date attribute is emptied;
- no absolute path: the repository's root and the real folder behind build/ become relative.
A rebuild of the same layout gives the same bytes. The header is a '#' line in LEF and a '/* */' line in Liberty.
"""
import argparse
import hashlib
import os
import re
import sys
from pathlib import Path


def layout_sum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()[:16]


def stamp(text, header, kind, roots):
    lines = text.split("\n")
    # The writer's stamp is its first line: '# generated-by: ...' in LEF, '/* generated-by: ... */' in Liberty.
    if lines and re.match(r"^\s*(#|/\*)\s*generated-by:", lines[0]):
        lines = lines[1:]
    text = "\n".join(lines)
    if kind == "lib":
        text = re.sub(r'(?m)^(\s*date\s*:\s*)"[^"]*"\s*;', r'\1"";', text)
        text = f"/* {header} */\n" + text
    else:
        text = f"# {header}\n" + text
    for root, relative in roots:
        text = text.replace(root, relative)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--layout", required=True, help="the routed DEF that the views were written from")
    parser.add_argument("--script", required=True, help="the script that wrote the views")
    parser.add_argument("--target", required=True, help="the make target that runs it")
    parser.add_argument("raw", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    layout = os.path.normpath(args.layout)
    header = (f"Generated file, do not edit: written by {args.script} ({args.target}) from the routed layout "
              f"{layout} (sha256 {layout_sum(args.layout)}).")
    root = os.getcwd()
    roots = [(str(Path("build").resolve()) + "/", "build/"), (root + "/", "")]
    for name in args.files:
        kind = "lib" if name.endswith(".lib") else "lef"
        text = stamp((args.raw / name).read_text(), header, kind, roots)
        left = [word for word in re.findall(r"(?<![\w.])/(?:[\w.+-]+/)+[\w.+-]*", text) if not word.startswith("/*")]
        if left:
            sys.exit(f"{name}: an absolute path is left in the view: {left[0]}")
        (args.out / name).write_text(text)
        print(f"VIEW {args.out / name}: {header}")


if __name__ == "__main__":
    main()
