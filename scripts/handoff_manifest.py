"""Manifest of a hand-off folder: each file with its size, SHA-256 and the commit it was built at."""
import argparse
import hashlib
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("files", nargs="+", help="names within the folder")
    arguments = parser.parse_args()

    lines = ["file\tsize\tsha256\tcommit\n"]
    for name in arguments.files:
        path = os.path.join(arguments.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"{path}: missing or empty")
        digest = hashlib.sha256()
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{name}\t{os.path.getsize(path)}\t{digest.hexdigest()}\t{arguments.commit}\n")
    with open(arguments.output, "w") as output:
        output.writelines(lines)


if __name__ == "__main__":
    main()
