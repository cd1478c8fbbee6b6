"""Whether a sign-off run read a given database.

    python3 scripts/signoff_input.py build/signoff/pfb_top build/pfb_top/.../6_final.odb

Exits 0 when the run's report.json lists, among its inputs, a database
(*.odb) with the same SHA-256 as the file given; otherwise prints why and
exits 1. A missing or unreadable report is a failure.
"""
import hashlib
import json
import sys


def main(argv):
    if len(argv) != 3:
        print("usage: signoff_input.py SIGNOFF_RUN_DIR DATABASE")
        return 1
    run, database = argv[1], argv[2]
    try:
        with open(database, "rb") as handle:
            digest = hashlib.sha256()
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        wanted = digest.hexdigest()
    except OSError as error:
        print(f"the sign-off run in {run} is not of {database}: {error.strerror}")
        return 1
    try:
        with open(f"{run}/report.json") as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"the sign-off run in {run} is not of {database}: no inputs in its report.json ({error})")
        return 1
    read = {path: value for path, value in inputs.items() if path.endswith(".odb")}
    if wanted in read.values():
        return 0
    print(f"the sign-off run in {run} is not of {database}: it read {', '.join(sorted(read)) or 'no database'}")
    return 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
