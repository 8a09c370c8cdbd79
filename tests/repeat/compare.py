import argparse
import hashlib
import pathlib
import re
import sys
import tempfile

import odb

SECTIONS = ["COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS"]


def sections(path):
    """sha256 and item count of each section of a database's DEF, and of the whole file"""
    found = {}
    current = None
    digest = {}
    count = {}
    for line in open(path):
        word = line.split(" ", 1)[0].strip()
        if word in SECTIONS and current is None:
            current = word
            digest[current] = hashlib.sha256()
            count[current] = 0
        elif current and line.startswith(f"END {current}"):
            found[current] = (digest[current].hexdigest(), count[current])
            current = None
            continue
        if current:
            digest[current].update(line.encode())
            if line.lstrip().startswith("- "):
                count[current] += 1
        elif word in ("DIEAREA", "ROW", "TRACKS"):
            key = {"DIEAREA": "DIEAREA", "ROW": "ROWS", "TRACKS": "TRACKS"}[word]
            digest.setdefault(key, hashlib.sha256()).update(line.encode())
            count[key] = count.get(key, 0) + 1
            found[key] = (digest[key].hexdigest(), count[key])
    found["DEF"] = (hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest(), 0)
    return found


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
options = parser.parse_args()

digests = []
with tempfile.TemporaryDirectory() as work:
    for index, path in enumerate([options.first, options.second]):
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        out = f"{work}/{index}.def"
        odb.write_def(db.getChip().getBlock(), out)
        digests.append(sections(out))
        print(f"repeat: {path} sha256 {hashlib.sha256(pathlib.Path(path).read_bytes()).hexdigest()}")

differ = []
for name in sorted(set(digests[0]) | set(digests[1])):
    first, second = digests[0].get(name), digests[1].get(name)
    if first is None or second is None:
        differ.append(name)
        print(f"repeat: {name:12s} only in one database")
        continue
    state = "equal" if first[0] == second[0] else "DIFFER"
    if state == "DIFFER":
        differ.append(name)
    print(f"repeat: {name:12s} {state:6s} {first[1]:8d} {second[1]:8d}  {first[0][:16]}  {second[0][:16]}")
if not {"COMPONENTS", "NETS", "SPECIALNETS"} <= set(digests[0]):
    sys.exit("repeat: a DEF lacks COMPONENTS, NETS or SPECIALNETS")
if differ:
    sys.exit(f"repeat: FAIL, {' '.join(differ)} differ")
print("repeat: the two databases agree in every instance, master, place, orientation, pin and wire")
