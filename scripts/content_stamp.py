#!/usr/bin/env python3
"""SHA-1 stamp of a file with its date header left out, written only when that content changes."""

import argparse
import hashlib
import os
import sys

# SPEF header line that carries the time of the run
DATE_PREFIX = b"*DATE"


def content_digest(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for line in stream:
            if not line.startswith(DATE_PREFIX):
                digest.update(line)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True)
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args()

    lines = []
    for path in arguments.files:
        if not os.path.isfile(path):
            sys.exit(f"content_stamp: no file {path}")
        if os.path.getsize(path) == 0:
            sys.exit(f"content_stamp: {path} is empty")
        lines.append(f"{content_digest(path)}  {os.path.basename(path)}\n")
    content = "".join(lines)

    # A stamp left as it was keeps its date, so make remakes nothing that depends on it.
    try:
        with open(arguments.stamp) as stream:
            previous = stream.read()
    except FileNotFoundError:
        previous = None
    if content == previous:
        print(f"content_stamp: {arguments.stamp} unchanged")
        return

    partial = arguments.stamp + ".part"
    with open(partial, "w") as stream:
        stream.write(content)

    # A first stamp takes the date of the newest file, so that stamps added to a finished build remake nothing.
    if previous is None:
        newest = max(os.stat(path).st_mtime_ns for path in arguments.files)
        os.utime(partial, ns=(newest, newest))
    os.replace(partial, arguments.stamp)
    print(f"content_stamp: {arguments.stamp} {'written' if previous is None else 'renewed'}")


if __name__ == "__main__":
    main()
