#!/usr/bin/env python3

import argparse
import hashlib
import pathlib
import subprocess
import sys
import time


# The cores that a stage is pinned to do not change what it writes, so the hash reads the Makefile's
# default list (FLOW_CPUS) in their place, and a stage run on other cores keeps its stamp.
DEFAULT_CORES = "0-7"


def hashed_command(command):
    words = list(command)
    for index in range(len(words) - 2):
        if words[index] == "taskset" and words[index + 1] == "-c":
            words[index + 2] = DEFAULT_CORES
    return words


def inputs_hash(paths, command):
    digest = hashlib.sha256()
    digest.update("\0".join(hashed_command(command)).encode())
    for path in sorted(set(paths)):
        digest.update(path.encode() + b"\0")
        file = pathlib.Path(path)
        if not file.is_file():
            sys.exit(f"stage: input {path} is missing")
        with file.open("rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    return digest.hexdigest()


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        sys.exit("stage: the command follows --")
    split = arguments.index("--")
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--log", required=True)
    parser.add_argument("--outputs", nargs="+", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    options = parser.parse_args(arguments[:split])
    command = arguments[split + 1:]

    log = pathlib.Path(options.log)
    stamp = log.with_suffix(".inputs")
    current = inputs_hash(options.inputs, command)
    missing = [path for path in options.outputs if not pathlib.Path(path).exists()]
    if not missing and stamp.is_file() and stamp.read_text().strip() == current:
        print(f"{options.name}: inputs unchanged, skipped")
        return

    log.parent.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    with log.open("w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    minutes = (time.monotonic() - start) / 60
    if result.returncode != 0:
        sys.exit(f"{options.name}: failed after {minutes:.1f} min, see {log}")
    missing = [path for path in options.outputs if not pathlib.Path(path).exists()]
    if missing:
        sys.exit(f"{options.name}: {', '.join(missing)} not written, see {log}")
    stamp.write_text(current + "\n")
    print(f"{options.name}: done in {minutes:.1f} min")


if __name__ == "__main__":
    main()
