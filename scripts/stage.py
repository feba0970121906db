#!/usr/bin/env python3
"""Run a build stage only when the content of its inputs or its command changed.

usage: stage.py NAME --in FILE_OR_GLOB... --out FILE... -- COMMAND...
The stamp build/stamps/NAME.sha holds a hash of every input file's content and
of the command; the stage is skipped when the stamp matches and every output
exists.
"""
import glob
import hashlib
import os
import subprocess
import sys


def main():
    argv = sys.argv[1:]
    if "--" not in argv or len(argv) < 3:
        sys.exit(__doc__)
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    name = head[0]
    inputs, outputs, mode = [], [], None
    for word in head[1:]:
        if word in ("--in", "--out"):
            mode = word
        elif mode == "--in":
            matched = sorted(glob.glob(word, recursive=True))
            if not matched:
                sys.exit(f"stage {name}: input {word} matches nothing")
            inputs += matched
        elif mode == "--out":
            outputs.append(word)
        else:
            sys.exit(__doc__)

    digest = hashlib.sha256()
    digest.update("\0".join(command).encode())
    for path in sorted(set(inputs)):
        if os.path.isdir(path):
            continue
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).digest())
    key = digest.hexdigest()

    stamp = os.path.join("build", "stamps", name + ".sha")
    if os.path.exists(stamp) and all(os.path.exists(path) for path in outputs):
        with open(stamp) as handle:
            if handle.read().strip() == key:
                print(f"stage {name}: inputs unchanged, kept")
                return
    if os.path.exists(stamp):
        os.remove(stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit(result.returncode)
    missing = [path for path in outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {name}: command did not write {missing}")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")


if __name__ == "__main__":
    main()
