#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamps that decide whether a stage runs
# ============================================================================
"""usage: stamp.py check|write OUTPUT [NAME=VALUE ...] -- FILE ...

The stamp OUTPUT.sha256 holds the hash of every input file's content and of
the settings given as NAME=VALUE. check exits 0 only when OUTPUT exists and
its stamp matches; write records the stamp after a stage has run.
"""

import hashlib
import os
import sys


def digest(settings, files):
    total = hashlib.sha256()
    for setting in sorted(settings):
        total.update(b"setting\0" + setting.encode() + b"\0")
    for path in sorted(set(files)):
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} is missing")
        content = hashlib.sha256()
        with open(path, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                content.update(block)
        total.update(b"file\0" + path.encode() + b"\0" + content.hexdigest().encode() + b"\0")
    return total.hexdigest()


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(__doc__)
    action, output = sys.argv[1], sys.argv[2]
    words = sys.argv[3:]
    if "--" not in words:
        sys.exit(__doc__)
    settings = words[:words.index("--")]
    files = words[words.index("--") + 1:]
    stamp = output + ".sha256"
    value = digest(settings, files)
    if action == "write":
        with open(stamp, "w") as record:
            record.write(value + "\n")
        return
    if not os.path.isfile(output) or not os.path.isfile(stamp):
        sys.exit(1)
    with open(stamp) as record:
        if record.read().strip() != value:
            sys.exit(1)


if __name__ == "__main__":
    main()
