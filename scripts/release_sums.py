#!/usr/bin/env python3
# Release layout sums

import argparse
import hashlib
import os
import re
import sys

LINE = re.compile(r"^([0-9a-f]{64})  (\S+)$")


def fail(message):
    print(f"release_sums: error: {message}", file=sys.stderr)
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def write(arguments):
    # List each file with its sum, under a title that names the build
    missing = [path for path in arguments.files if not os.path.isfile(path)]
    if missing:
        fail(f"missing {' '.join(missing)}")
    lines = [f"# {arguments.title}", "# Written by scripts/release_sums.py (make release-sums); checked by make check-release."]
    for path in arguments.files:
        lines.append(f"{digest(path)}  {path}")
        print(f"release_sums: {path}")
    with open(arguments.sums, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"release_sums: wrote {len(arguments.files)} sums to {arguments.sums}")


def check(arguments):
    # Read every line, and stop on one that is neither a comment nor a sum
    try:
        with open(arguments.sums) as handle:
            text = handle.read().splitlines()
    except OSError as error:
        fail(f"{arguments.sums}: {error.strerror}")
    entries = []
    for number, line in enumerate(text, 1):
        if line.startswith("#") or not line.strip():
            continue
        match = LINE.match(line)
        if not match:
            fail(f"{arguments.sums}:{number}: cannot parse {line!r}")
        entries.append(match.groups())
    if not entries:
        fail(f"{arguments.sums} lists no file")

    # Compare each file under the root
    differ = []
    for expected, path in entries:
        full = os.path.join(arguments.root, path)
        if not os.path.isfile(full):
            differ.append(f"{path} is missing")
            print(f"release_sums: {path} MISSING")
            continue
        actual = digest(full)
        if actual != expected:
            differ.append(f"{path} differs ({actual[:12]} against {expected[:12]})")
            print(f"release_sums: {path} DIFFERS")
        else:
            print(f"release_sums: {path} equal")
    if differ:
        for item in differ:
            print(f"release_sums: {item}")
        print(f"release_sums: {len(differ)} of {len(entries)} files differ from the release layout")
        sys.exit(1)
    print(f"release_sums: all {len(entries)} files equal to the release layout")


def main():
    parser = argparse.ArgumentParser(description="Write or check the SHA-256 sums of a released layout")
    parser.add_argument("sums", help="the committed list of sums")
    parser.add_argument("--write", nargs="+", dest="files", metavar="FILE", help="write the sums of these files")
    parser.add_argument("--title", default="SHA-256 sums of the release layout", help="first line of a written list")
    parser.add_argument("--root", default=".", help="folder that the listed paths are relative to")
    arguments = parser.parse_args()
    if arguments.files:
        write(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
