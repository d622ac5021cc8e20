#!/usr/bin/env python3
# Content stamps for flow stages
#
#   stamp.py check STAMP [OUTPUT...] -- INPUT...   exit 0 when STAMP matches and every OUTPUT exists
#   stamp.py write STAMP -- INPUT...               record the digest of the inputs
#
# An input of the form text:VALUE adds VALUE itself (a setting) to the digest.
import hashlib
import os
import sys


def digest(inputs):
    total = hashlib.sha256()
    for item in inputs:
        if item.startswith("text:"):
            total.update(b"text\0" + item[5:].encode() + b"\0")
            continue
        if not os.path.isfile(item):
            sys.exit("stamp: missing input %s" % item)
        total.update(b"file\0" + item.encode() + b"\0")
        with open(item, "rb") as handle:
            total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main(argv):
    if len(argv) < 3 or argv[0] not in ("check", "write") or "--" not in argv:
        sys.exit(__doc__ if __doc__ else "usage: stamp.py check|write STAMP [OUTPUT...] -- INPUT...")
    split = argv.index("--")
    command, stamp, outputs, inputs = argv[0], argv[1], argv[2:split], argv[split + 1:]
    value = digest(inputs)
    if command == "write":
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return 0
    if not os.path.isfile(stamp) or open(stamp).read().strip() != value:
        return 1
    return 0 if all(os.path.exists(path) for path in outputs) else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
