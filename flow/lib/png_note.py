#!/usr/bin/env python3
# =============================================================================
# png_note.py
# Adds a generator note to a PNG file
# =============================================================================
"""png_note.py IMAGE TEXT: puts TEXT into IMAGE as a tEXt chunk (keyword Comment)."""

import struct
import sys
import zlib


def chunk(kind: bytes, data: bytes) -> bytes:
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


def main() -> int:
    path, text = sys.argv[1], sys.argv[2]
    with open(path, "rb") as file:
        data = file.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        print(f"png_note: {path} is not a PNG file", file=sys.stderr)
        return 1

    # The note goes right behind IHDR, which is always 25 bytes long
    header_end = 8 + 25
    note = chunk(b"tEXt", b"Comment\x00" + text.encode("latin-1"))
    with open(path, "wb") as file:
        file.write(data[:header_end] + note + data[header_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
