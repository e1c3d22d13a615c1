# ============================================================================
# manifest.py : hand-off file list with generators and checksums
# ============================================================================

import csv
import hashlib
import os
import sys

folder, rows_path, manifest_path, root, release = sys.argv[1:6]


def shown(path):
    path = os.path.abspath(path)
    return os.path.relpath(path, root) if path.startswith(root + os.sep) else path


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The last row written for a file is the one that made it
rows = {}
with open(rows_path) as listing:
    for line in listing:
        name, generator, source = line.rstrip("\n").split("\t")
        rows[name] = (generator, source)

failed = False
present = sorted(entry for entry in os.listdir(folder)
                 if os.path.isfile(os.path.join(folder, entry)) and entry != os.path.basename(manifest_path))
for name in present:
    if name not in rows:
        print(f"MISS manifest: {name} has no generator row")
        failed = True
for name in sorted(rows):
    if name not in present:
        print(f"MISS manifest: {name} is listed but not built")
        failed = True
if failed:
    sys.exit(1)

with open(manifest_path, "w", newline="") as output:
    table = csv.writer(output)
    table.writerow(["release", "file", "generator", "source", "sha256"])
    for name in present:
        generator, source = rows[name]
        table.writerow([release, name, generator, " ".join(shown(part) for part in source.split()),
                        digest(os.path.join(folder, name))])
print(f"manifest: release {release}, {len(present)} files in {manifest_path}")
