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


def earlier(path):
    files = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or line.startswith("file\t"):
                continue
            name, size, sha = line.rstrip("\n").split("\t")[:3]
            files[name] = sha
    if not files:
        sys.exit(f"manifest: {path} lists no files")
    return files


# files added, removed and changed against an earlier hand-off's manifest
def differences(rows, path, label):
    before = earlier(path)
    now = {name: sha for name, _, sha in rows}
    added = sorted(set(now) - set(before))
    removed = sorted(set(before) - set(now))
    changed = sorted(name for name in set(now) & set(before) if now[name] != before[name])
    same = len(set(now) & set(before)) - len(changed)
    lines = [f"# against {label}: {same} files the same, {len(changed)} changed, "
             f"{len(added)} added, {len(removed)} removed"]
    lines += [f"# changed {name}" for name in changed]
    lines += [f"# added {name}" for name in added]
    lines += [f"# removed {name}" for name in removed]
    return lines


def main():
    if len(sys.argv) not in (3, 5):
        sys.exit("usage: manifest.py FOLDER RUN [EARLIER_MANIFEST LABEL]")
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
    summary = differences(rows, sys.argv[3], sys.argv[4]) if len(sys.argv) == 5 else []
    with open(os.path.join(folder, "MANIFEST.tsv"), "w") as out:
        out.write(f"# hand-off of Basalt-RSE, commit {source}, run {run}\n")
        for line in summary:
            out.write(line + "\n")
        out.write("file\tbytes\tsha256\tcommit\trun\n")
        for relative, size, sha in rows:
            out.write(f"{relative}\t{size}\t{sha}\t{source}\t{run}\n")
    total = sum(row[1] for row in rows)
    print(f"manifest: {len(rows)} files, {total} bytes, commit {source}, run {run}")
    for line in summary:
        print("manifest: " + line[2:])


main()
