import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400
DATES = 24


def clear_dates(path):
    with open(path, "r+b") as stream:
        data = bytearray(stream.read())
        offset = 0
        cleared = 0
        while offset < len(data):
            length = int.from_bytes(data[offset:offset + 2], "big")
            kind = int.from_bytes(data[offset + 2:offset + 4], "big")
            if length < 4 or offset + length > len(data):
                raise SystemExit(f"{path}: broken record at byte {offset}")
            if kind in (BGNLIB, BGNSTR):
                if length != 4 + DATES:
                    raise SystemExit(f"{path}: date record of {length} bytes at byte {offset}")
                data[offset + 4:offset + 4 + DATES] = bytes(DATES)
                cleared += 1
            offset += length
            if kind == ENDLIB:
                break
        if not cleared:
            raise SystemExit(f"{path}: no library or structure record")
        stream.seek(0)
        stream.write(data)
    print(f"{path}: dates cleared in {cleared} records")


if __name__ == "__main__":
    clear_dates(sys.argv[1])
