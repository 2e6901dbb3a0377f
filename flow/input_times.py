"""Give tracked files the modification time that the build saw, where their content is unchanged.

A new checkout dates every file anew, and the flow's make would then redo every stage. The times are
kept by content in a file of the build folder: a file with the same content gets its recorded time
back, and a changed or new file keeps its own, which is then recorded.
"""
import hashlib
import json
import os
import subprocess
import sys


def main():
    record_path, root = sys.argv[1], sys.argv[2]
    listed = subprocess.run(["git", "-C", root, "ls-files", "-z"], check=True, capture_output=True).stdout
    names = [name for name in listed.decode().split("\0") if name]
    if not names:
        sys.exit("input_times: git lists no files under " + root)

    record = {}
    if os.path.exists(record_path):
        with open(record_path) as handle:
            record = json.load(handle)

    restored = 0
    for name in names:
        path = os.path.join(root, name)
        if not os.path.isfile(path) or os.path.islink(path):
            continue
        with open(path, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        kept = record.get(name)
        if kept and kept[0] == digest:
            if os.stat(path).st_mtime_ns != kept[1]:
                os.utime(path, ns=(kept[1], kept[1]))
                restored += 1
        else:
            record[name] = [digest, os.stat(path).st_mtime_ns]

    os.makedirs(os.path.dirname(record_path), exist_ok=True)
    with open(record_path + ".new", "w") as handle:
        json.dump(record, handle, indent=0, sort_keys=True)
    os.replace(record_path + ".new", record_path)
    print(f"input_times: {restored} of {len(names)} files dated back")


if __name__ == "__main__":
    main()
