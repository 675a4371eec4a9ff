#!/usr/bin/env python3
"""Hand-off file list"""

import argparse
import hashlib
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    return subprocess.run(["git", "-C", ROOT, *arguments], capture_output=True, text=True, check=True).stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off's file list with checksums and the commit")
    parser.add_argument("output")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    missing = [path for path in args.views if not os.path.isfile(path)]
    if missing:
        sys.exit("handoff_manifest: missing views: " + " ".join(missing))
    try:
        commit = git("rev-parse", "HEAD").strip()
        changes = git("status", "--porcelain").splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"handoff_manifest: cannot read the commit: {error}")

    lines = [
        "# Stomp-ISPP hand-off views",
        f"# commit {commit}",
        f"# tree {'dirty, ' + str(len(changes)) + ' files changed or untracked' if changes else 'clean'}",
        "file\tbytes\tsha256",
    ]
    for path in sorted(args.views):
        lines.append(f"{os.path.basename(path)}\t{os.path.getsize(path)}\t{sha256(path)}")
        print(f"handoff_manifest: {os.path.basename(path)}", flush=True)
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {args.output}, {len(args.views)} views from {commit[:12]}"
          f"{' with a dirty tree' if changes else ''}")


if __name__ == "__main__":
    main()
