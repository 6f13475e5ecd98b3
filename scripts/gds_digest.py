"""SHA-256 of a GDS stream with the dates of its library and cell records set to zero.

KLayout writes the time of writing into BGNLIB and BGNSTR, so two streams of the same layout
differ only there. Every other byte counts.
"""
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04


def digest(path):
    data = open(path, "rb").read()
    sha = hashlib.sha256()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        record = data[position + 2]
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        body = data[position + 4:position + length]
        if record in (BGNLIB, BGNSTR):
            body = bytes(len(body))
        sha.update(data[position:position + 4])
        sha.update(body)
        position += length
        if record == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    return sha.hexdigest()


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py FILE.gds ...")
    status = 0
    for name in sys.argv[1:]:
        try:
            print(f"{digest(name)}  {name}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)
