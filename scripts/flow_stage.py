#!/usr/bin/env python3
"""Run one flow stage unless the content of its inputs is unchanged.

  flow_stage.py --stamp FILE --inputs PATH.. [--settings TEXT] [--outputs PATH..] [--log FILE] -- COMMAND..

The stamp holds a SHA-256 of the inputs' names and bytes, the settings and
the command.  A stage is skipped when its stamp matches and every output
exists; dates are never compared.
"""

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, settings, command):
    total = hashlib.sha256()
    for path in paths:
        total.update(f"path {path}\n".encode())
        if os.path.isdir(path):
            for folder, folders, files in sorted(os.walk(path)):
                folders.sort()
                for name in sorted(files):
                    member = os.path.join(folder, name)
                    total.update(f"member {os.path.relpath(member, path)}\n".encode())
                    total.update(file_digest(member))
        elif os.path.isfile(path):
            total.update(file_digest(path))
        else:
            sys.exit(f"flow_stage: input {path} does not exist")
    total.update(f"settings {settings}\n".encode())
    total.update(("command " + "\0".join(command) + "\n").encode())
    return total.hexdigest()


def file_digest(path):
    single = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            single.update(block)
    return single.digest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--settings", default="")
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--log")
    parser.add_argument("--name", default="")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        sys.exit("flow_stage: no command")
    name = arguments.name or os.path.basename(arguments.stamp)

    current = digest(arguments.inputs, arguments.settings, command)
    previous = None
    if os.path.isfile(arguments.stamp):
        with open(arguments.stamp) as handle:
            previous = handle.read().strip()
    if previous == current and all(os.path.exists(path) for path in arguments.outputs):
        print(f"stage {name}: inputs unchanged, kept")
        return 0

    for folder in [os.path.dirname(arguments.stamp)] + [os.path.dirname(path) for path in arguments.outputs]:
        if folder:
            os.makedirs(folder, exist_ok=True)
    if os.path.exists(arguments.stamp):
        os.remove(arguments.stamp)
    print(f"stage {name}: running" + (f", log {arguments.log}" if arguments.log else ""), flush=True)
    if arguments.log:
        os.makedirs(os.path.dirname(arguments.log) or ".", exist_ok=True)
        with open(arguments.log, "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
            for line in process.stdout:
                log.buffer.write(line) if hasattr(log, "buffer") else log.write(line.decode())
            status = process.wait()
    else:
        status = subprocess.call(command)
    if status != 0:
        print(f"stage {name}: failed with exit {status}" + (f", see {arguments.log}" if arguments.log else ""))
        if arguments.log:
            with open(arguments.log, errors="replace") as log:
                tail = log.readlines()[-25:]
            sys.stdout.write("".join(tail))
        return status
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: missing outputs {' '.join(missing)}")
        return 1
    with open(arguments.stamp, "w") as handle:
        handle.write(current + "\n")
    print(f"stage {name}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
