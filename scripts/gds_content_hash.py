#!/usr/bin/env python3
# Usage: gds_content_hash.py FILE.gds
# SHA-256 of a GDS stream with the dates of BGNLIB and BGNSTR set to zero,
# which the writer fills with the time of the run.
import hashlib
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04

data = open(sys.argv[1], "rb").read()
digest = hashlib.sha256()
offset = 0
ended = False
while offset < len(data):
    if offset + 4 > len(data):
        sys.exit(f"gds_content_hash: record header cut off at byte {offset}")
    length = int.from_bytes(data[offset:offset + 2], "big")
    record_type = data[offset + 2]
    if length < 4 or offset + length > len(data):
        sys.exit(f"gds_content_hash: bad record length {length} at byte {offset}")
    record = data[offset:offset + length]
    if record_type in (BGNLIB, BGNSTR):
        record = record[:4] + bytes(length - 4)
    digest.update(record)
    offset += length
    if record_type == ENDLIB:
        ended = True
        break
if not ended:
    sys.exit("gds_content_hash: no ENDLIB record")
print(digest.hexdigest())
