import hashlib
import os
import subprocess
import sys


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head + ("+changes" if changed else "")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: manifest.py FOLDER RUN")
    folder, run = sys.argv[1], sys.argv[2]
    source = commit()
    rows = []
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == "MANIFEST.tsv":
                continue
            rows.append((relative, os.path.getsize(path), digest(path)))
    if not rows:
        sys.exit(f"manifest: {folder} holds no files")
    rows.sort()
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as out:
        out.write(f"# hand-off of Basalt-RSE, commit {source}, run {run}\n")
        out.write("file\tbytes\tsha256\tcommit\trun\n")
        for relative, size, sha in rows:
            out.write(f"{relative}\t{size}\t{sha}\t{source}\t{run}\n")
    total = sum(row[1] for row in rows)
    print(f"manifest: {len(rows)} files, {total} bytes, commit {source}, run {run}")


main()
