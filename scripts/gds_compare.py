import argparse
import hashlib
import struct
import sys

# The library and structure headers carry the time of writing, which is the only field left out.
DATED_RECORDS = {0x0102, 0x0502}


def records(path):
    digest = hashlib.sha256()
    count = 0
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise SystemExit(f"{path}: broken record at byte {position}")
        body = data[position + 4:position + length]
        if kind in DATED_RECORDS:
            body = bytes(len(body))
        digest.update(struct.pack(">HH", length, kind) + body)
        count += 1
        position += length
        if kind == 0x0400:
            break
    else:
        raise SystemExit(f"{path}: no end of library")
    return digest.hexdigest(), count


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files record by record, dates aside.")
    parser.add_argument("first")
    parser.add_argument("second")
    arguments = parser.parse_args()
    first, first_count = records(arguments.first)
    second, second_count = records(arguments.second)
    same = first == second
    print(f"GDS {'EQUAL' if same else 'DIFFERENT'}: {first_count} and {second_count} records, "
          f"dates aside ({first[:16]}, {second[:16]})")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
