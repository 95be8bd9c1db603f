# Content stamps for the flow stages

import hashlib
import json
import os
import sys


def digest(paths):
    total = hashlib.sha256()
    for path in paths:
        total.update(path.encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                total.update(block)
    return total.hexdigest()


def inputs(arguments):
    paths = []
    words = iter(arguments)
    for word in words:
        if word == "--design":
            design = next(words)
            paths.append(design)
            with open(design) as handle:
                paths.extend(json.load(handle)["files"])
        else:
            paths.append(word)
    return paths


def main():
    action, target, *arguments = sys.argv[1:]
    stamp = target + ".stamp"
    value = digest(inputs(arguments))
    if action == "check":
        if not os.path.exists(target):
            sys.exit(1)
        try:
            with open(stamp) as handle:
                same = handle.read().strip() == value
        except FileNotFoundError:
            same = False
        if same:
            print(f"stamp: {target} is current")
        sys.exit(0 if same else 1)
    if action == "write":
        with open(stamp, "w") as handle:
            handle.write(value + "\n")
        return
    sys.exit(f"stamp: unknown action {action}")


main()
