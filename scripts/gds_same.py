"""Whether GDS files hold the same records once the library and structure
dates (BGNLIB, BGNSTR) are left out, which the writer stamps at each run."""
import hashlib
import sys

DATED = {0x01, 0x05}


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    at = 0
    records = 0
    while at + 4 <= len(data):
        length = int.from_bytes(data[at:at + 2], "big")
        if length < 4:
            break
        kind = data[at + 2]
        sha.update(data[at:at + 4])
        if kind not in DATED:
            sha.update(data[at + 4:at + length])
        at += length
        records += 1
    if at != len(data.rstrip(b"\0")) and at < len(data) - 2048:
        sys.exit(f"gds-same: {path} ends in an unreadable record at byte {at}")
    return sha.hexdigest(), records


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: gds_same.py GDS GDS...")
    results = [(path, *digest(path)) for path in sys.argv[1:]]
    for path, value, records in results:
        print(f"{value[:16]}  {records} records  {path}")
    if len({value for _, value, _ in results}) != 1:
        sys.exit("gds-same: the files differ beyond their dates")
    print("gds-same: the same records but for the dates")


if __name__ == "__main__":
    main()
