#!/usr/bin/env python3
import hashlib
import os
import subprocess
import sys

# Every file under the hand-off folder with its size and SHA-256, and the commit that it was built from.
folder, manifest = sys.argv[1], sys.argv[2]


def git(*args):
    return subprocess.run(["git", *args], check=True, capture_output=True, text=True).stdout


commit = git("rev-parse", "HEAD").strip()
if git("status", "--porcelain", "--untracked-files=no").strip():
    commit += " with local changes"

files = []
for root, _, names in os.walk(folder):
    for name in names:
        path = os.path.join(root, name)
        if os.path.abspath(path) != os.path.abspath(manifest):
            files.append(path)
if not files:
    print("HANDOFF FAIL: %s holds no files" % folder)
    sys.exit(1)

rows = []
for path in sorted(files):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 20), b""):
            digest.update(block)
    rows.append((os.path.relpath(path, folder), os.path.getsize(path), digest.hexdigest()))

with open(manifest, "w") as writer:
    writer.write("# commit %s\n" % commit)
    writer.write("path\tbytes\tsha256\n")
    for row in rows:
        writer.write("%s\t%d\t%s\n" % row)
print("%s: %d files, %.1f MB, commit %s" % (manifest, len(rows), sum(row[1] for row in rows) / 1e6, commit))
