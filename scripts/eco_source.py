#!/usr/bin/env python3
"""Write the patched copy of the design that an ECO is built and signed off on.

  eco_source.py --patch eco/NAME/NAME.patch --out build/eco/NAME/src [--rev HEAD]

The copy holds the committed RTL, testbench, model, case generator, cases,
design files, specification, interface and verification notes of REV, with
the patch applied by git apply. Its design files are then rewritten so that
the RTL, bench, data, model and specification paths point into the copy,
while the flow configuration and constraints stay the main tree's. The copy
is built beside OUT and replaces it only when its content differs. A patch
that does not apply, or a path that is missing afterwards, fails the run.
"""

import argparse
import hashlib
import io
import json
import os
import shutil
import subprocess
import sys
import tarfile

SOURCES = ["rtl", "tb", "model", "tests/gen_cases.py", "tests/cases", "designs",
           "doc/specification.rst", "doc/interface.rst", "doc/verification.rst"]
DESIGNS = ["designs/cdu_partition.json", "designs/cdu_top.json"]

# Keys of a design file, by what becomes of them in the copy
COPY_LISTS = ["files", "inc"]
COPY_PATHS = ["model", "spec"]
BENCH_COPY_LISTS = ["files", "inc", "data"]
MAIN_PATHS = []
PLAIN = ["top", "clocks", "reset", "more_resets", "macros", "platform", "goal", "lineage", "flow", "bench"]
BENCH_PLAIN = ["top", "seconds", "timescale", "plusargs", "instance"]


class Failure(Exception):
    pass


def run(command, cwd=None, env=None, binary=False):
    try:
        result = subprocess.run(command, cwd=cwd, env=env, capture_output=True, text=not binary)
    except OSError as error:
        raise Failure(f"{command[0]} can't run: {error}")
    if result.returncode != 0:
        stderr = result.stderr.decode(errors="replace") if binary else result.stderr
        raise Failure(f"{' '.join(command)} exited with {result.returncode}:\n{stderr.strip()}")
    return result.stdout


def export(root, rev, out):
    archive = run(["git", "-C", root, "archive", "--format=tar", rev, "--"] + SOURCES, binary=True)
    with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
        if hasattr(tarfile, "data_filter"):
            tar.extractall(out, filter="data")
        else:
            tar.extractall(out)


def apply_patch(patch, out):
    # The copy lies under build/, which may sit inside another work tree.
    # git apply would then take paths from that tree's root and skip the
    # copy's files, so the search for a repository stops above the copy.
    env = dict(os.environ, GIT_CEILING_DIRECTORIES=os.path.realpath(os.path.dirname(out)))
    changed = run(["git", "apply", "--numstat", patch], cwd=out, env=env)
    count = len([line for line in changed.splitlines() if line.strip()])
    if count == 0:
        raise Failure(f"{patch} changes no file")
    run(["git", "apply", "--check", patch], cwd=out, env=env)
    run(["git", "apply", patch], cwd=out, env=env)
    return count


def relocate(design, prefix, root, name, staging):
    for key in design:
        if key not in COPY_LISTS + COPY_PATHS + MAIN_PATHS + PLAIN:
            raise Failure(f"{name}: key '{key}' is not known, so its paths can't be placed")
    for key in design["bench"]:
        if key not in BENCH_COPY_LISTS + BENCH_PLAIN:
            raise Failure(f"{name}: bench key '{key}' is not known, so its paths can't be placed")

    copied = []
    for key in COPY_LISTS:
        design[key] = [f"{prefix}/{path}" for path in design[key]]
        copied += design[key]
    for key in COPY_PATHS:
        if design[key] is not None:
            design[key] = f"{prefix}/{design[key]}"
            copied.append(design[key])
    bench = design["bench"]
    for key in BENCH_COPY_LISTS:
        bench[key] = [f"{prefix}/{path}" for path in bench.get(key, [])]
        copied += bench[key]

    # The bench reads its cases from the copy
    cases = f"{prefix}/tests/cases"
    if cases not in bench["data"]:
        raise Failure(f"{name}: the bench's data does not name tests/cases")
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]

    kept = [design[key] for key in MAIN_PATHS] + [design["flow"]["config"]] + design["flow"]["sdc"]
    for path in copied:
        if not os.path.exists(os.path.join(staging, os.path.relpath(path, prefix))):
            raise Failure(f"{name}: {path} is not in the copy")
    for path in kept:
        if not os.path.exists(os.path.join(root, path)):
            raise Failure(f"{name}: {path} is not in the main tree")
    return design


def tree_digest(folder):
    """SHA-256 over the relative paths and contents of every file below folder."""
    digest = hashlib.sha256()
    for base, folders, files in os.walk(folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(base, name)
            digest.update(os.path.relpath(path, folder).encode() + b"\0")
            with open(path, "rb") as handle:
                digest.update(handle.read())
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--patch", required=True, help="unified diff with paths a/... and b/...")
    parser.add_argument("--out", required=True, help="folder of the copy, under the project's root")
    parser.add_argument("--rev", default="HEAD", help="commit whose files are copied (default HEAD)")
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    out = os.path.abspath(arguments.out)
    patch = os.path.abspath(arguments.patch)
    prefix = os.path.relpath(out, root)
    if prefix.startswith("..") or prefix == "." or prefix.split(os.sep)[0] != "build":
        raise Failure(f"{arguments.out} must lie under build/ in the project")
    if not os.path.isfile(patch):
        raise Failure(f"{arguments.patch} is missing")

    # The copy is written beside the folder and takes its place only if it
    # differs, so that runs reading an unchanged copy are not disturbed.
    staging = f"{out}.new{os.getpid()}"
    if os.path.lexists(staging):
        shutil.rmtree(staging)
    os.makedirs(staging)
    export(root, arguments.rev, staging)
    count = apply_patch(patch, staging)

    for name in DESIGNS:
        path = os.path.join(staging, name)
        with open(path) as f:
            design = json.load(f)
        design = relocate(design, prefix, root, name, staging)
        with open(path, "w") as f:
            json.dump(design, f, indent=2)
            f.write("\n")

    if os.path.isdir(out) and tree_digest(out) == tree_digest(staging):
        shutil.rmtree(staging)
        print(f"eco_source: {prefix} unchanged ({count} files patched)")
        return
    if os.path.lexists(out):
        shutil.rmtree(out)
    os.rename(staging, out)
    print(f"eco_source: {prefix} from {arguments.rev} with {os.path.relpath(patch, root)} ({count} files patched)")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"eco_source: FAIL ({error})", file=sys.stderr)
        sys.exit(1)
