# Hand-off views of one level

import hashlib
import os
import re
import shutil
import sys

SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]")


def md5sum(path):
    digest = hashlib.md5()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Add the files that an SDC sources from its own folder, which must travel with it
def with_sourced(view, path, entries):
    entries.append((view, os.path.basename(path), path))
    if not os.path.isfile(path):
        return
    with open(path) as sdc:
        for line in sdc:
            match = SOURCED.match(line)
            if match:
                sourced = os.path.join(os.path.dirname(path), match.group(1))
                if not any(entry[2] == sourced for entry in entries):
                    with_sourced(f"{view}_sourced", sourced, entries)


def main():
    level, out_dir = sys.argv[1:3]
    entries = []
    for argument in sys.argv[3:]:
        view, name, path = argument.split("=", 2)
        if view.startswith("sdc"):
            with_sourced(view, path, entries)
        else:
            entries.append((view, name, path))

    # Check every view before anything is copied, and leave no earlier hand-off of the level behind
    missing = [entry for entry in entries if not os.path.isfile(entry[2]) or os.path.getsize(entry[2]) == 0]
    for view, name, path in missing:
        print(f"handoff: {level}: {view} missing or empty: {path}")
    if missing:
        shutil.rmtree(out_dir, ignore_errors=True)
        print(f"HANDOFF FAIL: {level}: {len(missing)} of {len(entries)} views missing")
        sys.exit(1)

    # Copy into a fresh folder and write the manifest
    staging = out_dir + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    os.makedirs(staging)
    rows = []
    for view, name, path in entries:
        target = os.path.join(staging, name)
        if os.path.exists(target):
            print(f"HANDOFF FAIL: {level}: two views named {name}")
            sys.exit(1)
        shutil.copyfile(path, target)
        size = os.path.getsize(target)
        digest = md5sum(target)
        if digest != md5sum(path):
            print(f"HANDOFF FAIL: {level}: {name} differs from {path} after the copy")
            sys.exit(1)
        rows.append((view, name, size, digest, os.path.abspath(path)))
        print(f"handoff: {level}: {view:<16} {name:<32} {size:>12} {digest}")
    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as manifest:
        manifest.write("view\tfile\tbytes\tmd5\tsource\n")
        for row in rows:
            manifest.write("\t".join(str(field) for field in row) + "\n")
    shutil.rmtree(out_dir, ignore_errors=True)
    os.rename(staging, out_dir)
    print(f"handoff: {level}: {len(rows)} files and MANIFEST.tsv in {out_dir}")


main()
