#!/usr/bin/env python3
"""Write the manifest of a hand-off folder: each file with its SHA-256, as sha256sum -c reads it."""

import argparse
import datetime
import hashlib
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="layout run of the views")
    parser.add_argument("--commit", required=True, help="commit of the scripts that wrote them")
    parser.add_argument("--expect", nargs="*", default=[], help="files that must be there")
    parser.add_argument("folder")
    args = parser.parse_args()

    names = sorted(name for name in os.listdir(args.folder)
                   if name != "manifest.txt" and os.path.isfile(os.path.join(args.folder, name)))
    missing = [name for name in args.expect if name not in names]
    empty = [name for name in names if os.path.getsize(os.path.join(args.folder, name)) == 0]
    if missing or empty or not names:
        sys.exit(f"manifest: missing {missing or '-'}, empty {empty or '-'} in {args.folder}")

    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    print("# DSB hand-off package")
    print(f"# run {args.run}")
    print(f"# commit {args.commit}")
    print(f"# written {written}")
    for name in names:
        print(f"{sha256(os.path.join(args.folder, name))}  {name}")


if __name__ == "__main__":
    main()
