#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# tcl_data.py  JSON data as a Tcl dict for the layout scripts
# ------------------------------------------------------------------------------
"""The layout tool has no JSON reader, so the patch files are handed over
as Tcl values: objects become dicts, arrays lists and the rest words."""

import json
import sys
from pathlib import Path


def word(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{word(key)} {word(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(word(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}\\\n"):
        sys.exit(f"tcl_data: cannot quote {text!r}")
    return "{" + text + "}"


def main():
    source, target = sys.argv[1], sys.argv[2]
    Path(target).write_text(word(json.loads(Path(source).read_text())) + "\n")


if __name__ == "__main__":
    main()
