#!/usr/bin/env python3
"""Content stamp of a flow stage."""

import hashlib
import pathlib
import sys


def main():
    stamp = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()

    # Hash file contents and settings, never file dates
    for item in sys.argv[2:]:
        path = pathlib.Path(item)
        digest.update(item.encode() + b"\0")
        if path.is_file():
            digest.update(path.read_bytes())
        elif "=" not in item:
            sys.exit(f"stamp: {item} is missing")
    text = digest.hexdigest() + "\n"

    # Rewrite only on a change, so that make sees an old date otherwise
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"stamp: {stamp.stem} inputs changed")


if __name__ == "__main__":
    main()
