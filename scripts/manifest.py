#!/usr/bin/env python3
"""Release manifest"""

import argparse
import csv
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(message):
    print(f"manifest: FAIL {message}")
    sys.exit(1)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def check_report(report_path):
    # Take only a passed release run, judged on the layout that is built now
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    verdict = report.get("verdict")
    if verdict != "PASS" or report.get("release") is not True:
        fail(f"{report_path} holds verdict {verdict} with release {report.get('release')}, not a passed release run")
    inputs = report.get("inputs", {})
    built = {name: digest for name, digest in inputs.items() if name.startswith("build/")}
    if not built:
        fail(f"{report_path} lists no built inputs")
    for name, digest in sorted(built.items()):
        path = ROOT / name
        if not path.is_file():
            fail(f"{name}, judged by the release run, is missing")
        if sha256(path) != digest:
            fail(f"{name} has changed since the release run judged it")
        print(f"manifest: {name} is the file the release run judged")
    print(f"manifest: release run {verdict}, signoff {report.get('version')}")


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off manifest.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", type=Path, help="report.json of the release run")
    parser.add_argument("files", nargs="+", type=Path)
    arguments = parser.parse_args()

    if arguments.report:
        check_report(arguments.report)

    # Name the commit and whether the tree held changes
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain", "--untracked-files=all").splitlines()
    tree = "clean" if not changes else "modified"
    print(f"manifest: commit {commit}, tree {tree} ({len(changes)} changed or untracked paths)")

    rows = []
    for path in arguments.files:
        if not path.is_file() or path.stat().st_size == 0:
            fail(f"{path} is missing or empty")
        name = os.path.relpath(os.path.abspath(path), ROOT)
        rows.append([name, path.stat().st_size, sha256(path), commit, tree])
        print(f"manifest: {name} {rows[-1][1]} bytes")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["file", "bytes", "sha256", "commit", "tree"])
        writer.writerows(rows)
    print(f"manifest: {arguments.out} written, {len(rows)} files")


if __name__ == "__main__":
    main()
