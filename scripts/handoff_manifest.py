#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py
# Checksums, commit and run of every hand-off file
# ============================================================================
#
# Usage: scripts/handoff_manifest.py RUN HANDOFF_DIR
# Writes HANDOFF_DIR/MANIFEST.tsv.

import hashlib
import os
import subprocess
import sys

NOTES = {
    "lpm_top_ss.spef": "one extraction, also lpm_top_ff.spef (the kit has one set of rules)",
    "lpm_top_ff.spef": "one extraction, also lpm_top_ss.spef (the kit has one set of rules)",
    "lpm_port.spef": "one extraction, read at every corner and for every copy",
}


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout.strip()


def sha256(name):
    digest = hashlib.sha256()
    with open(name, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: handoff_manifest.py RUN HANDOFF_DIR")
    run, handoff = sys.argv[1:]
    if not run.isdigit():
        raise SystemExit(f"handoff_manifest: RUN must be a run number, not '{run}'")

    commit = git("rev-parse", "HEAD")
    if git("status", "--porcelain"):
        commit += "-dirty"

    names = []
    for folder, _, files in os.walk(handoff):
        for file in files:
            path = os.path.relpath(os.path.join(folder, file), handoff)
            if path != "MANIFEST.tsv":
                names.append(path)
    if not names:
        raise SystemExit(f"handoff_manifest: {handoff} is empty")

    lines = ["file\tsha256\tcommit\trun\tnote"]
    for path in sorted(names):
        note = NOTES.get(os.path.basename(path), "")
        lines.append(f"{path}\t{sha256(os.path.join(handoff, path))}\t{commit}\t{run}\t{note}")
    with open(os.path.join(handoff, "MANIFEST.tsv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: {len(names)} files, commit {commit}, run {run}")


if __name__ == "__main__":
    main()
