#!/usr/bin/env python3
# ============================================================================
# run_key.py : content key of a sign-off run or a check, and report checks
# ============================================================================
"""Prints a key over the content of every file that a run reads.

A sign-off configuration is followed through its includes, the design
description that it names, and every string in either that names a file,
a folder or a pattern of the project. The rows of the pending lists and of
the run record that name the configuration count too, since they change
the verdict. Further files and texts are given on the command line.

    run_key.py --toml signoff/NAME.toml --rows NAME --text "$(signoff --version)"
    run_key.py --text own-checks FILE ...
    run_key.py --report build/signoff/NAME/report.json

With --report it exits 0 only if that report is of a whole run (no check
left out) whose verdict is PASS or OPEN, so that a partial or failed run
is never taken for a finished one; with --release as well, only if the run
was judged under the release bars.
"""

import argparse
import glob
import hashlib
import json
import os
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def relative(path):
    path = os.path.normpath(os.path.join(ROOT, path))
    return os.path.relpath(path, ROOT)


def strings(value):
    if isinstance(value, str):
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from strings(item)
    elif isinstance(value, list):
        for item in value:
            yield from strings(item)


def paths_of(text):
    """Files that a string of a configuration names, if it names any."""
    # Every file of the project that a configuration names lies in a folder
    if "/" not in text or "\n" in text or len(text) > 300 or text.startswith("$"):
        return []
    full = os.path.join(ROOT, text)
    if any(c in text for c in "*?["):
        return sorted(relative(p) for p in glob.glob(full, recursive=True) if os.path.isfile(p))
    if os.path.isfile(full):
        return [relative(text)]
    if os.path.isdir(full) and text not in (".", "./"):
        found = []
        for folder, _, names in os.walk(full):
            found.extend(relative(os.path.join(folder, n)) for n in names)
        return sorted(found)
    return []


def configuration_files(toml_path):
    """The configuration, its includes, and every file that they name."""
    files = set()
    pending = [toml_path]
    seen = set()
    while pending:
        path = pending.pop()
        if path in seen:
            continue
        seen.add(path)
        files.add(relative(path))
        with open(os.path.join(ROOT, path), "rb") as handle:
            data = tomllib.load(handle)
        include = data.get("include")
        for name in ([include] if isinstance(include, str) else include or []):
            pending.append(name)
        for text in strings({k: v for k, v in data.items() if k != "include"}):
            for name in paths_of(text):
                files.add(name)
                if name.endswith(".json") and name.startswith("designs/"):
                    with open(os.path.join(ROOT, name)) as handle:
                        for inner in strings(json.load(handle)):
                            files.update(paths_of(inner))
    return files


def rows(name):
    """Rows of the pending lists and the run record that name NAME."""
    found = []
    for path in ("signoff/pending", "tb/pending", "runs/signoff.csv"):
        full = os.path.join(ROOT, path)
        if not os.path.isfile(full):
            continue
        with open(full) as handle:
            for line in handle:
                head = line.split()[0] if line.strip() else ""
                if head.split(":")[0].split(",")[0] == name:
                    found.append(f"{path}: {line.rstrip()}")
    return found


def key(files, texts):
    digest = hashlib.sha256()
    for text in texts:
        digest.update(b"text " + text.encode() + b"\n")
    for name in sorted(set(files)):
        full = os.path.join(ROOT, name)
        digest.update(b"file " + name.encode() + b"\n")
        if os.path.isfile(full):
            with open(full, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        else:
            digest.update(b"missing\n")
    return digest.hexdigest()[:16]


def whole_run(report_path, release=False):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        return False
    if release and not report.get("release"):
        return False
    return report.get("verdict") in ("PASS", "OPEN") and not report.get("not_run")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--toml", help="sign-off configuration")
    parser.add_argument("--rows", help="name whose pending and record rows count")
    parser.add_argument("--text", action="append", default=[], help="a text that counts")
    parser.add_argument("--report", help="exit 0 only if this report is of a whole run")
    parser.add_argument("--release", action="store_true", help="with --report: of a release run")
    parser.add_argument("files", nargs="*", help="further files or patterns")
    args = parser.parse_args()

    if args.report:
        sys.exit(0 if whole_run(args.report, args.release) else 1)

    files = set()
    if args.toml:
        files |= configuration_files(args.toml)
    for name in args.files:
        matched = paths_of(relative(name))
        files |= set(matched) if matched else {relative(name)}
    texts = list(args.text)
    if args.rows:
        texts += rows(args.rows)
    print(key(files, texts))


if __name__ == "__main__":
    main()
