#!/usr/bin/env python3
"""Read the USERCODE of ECP5 bitstreams, or with --compare judge it against BUILD_ID values by variant.

With --compare, a .bit file gives its USERCODE and any other file the values on its "BUILD_ID 0x..." lines.
"""
import re
import sys

PREAMBLE = b"\xff\xff\xbd\xb3"

# frames and bits per frame, by the IDCODE that VERIFY_ID carries
DEVICES = {0x41113043: ("LFE5U-85F", 13294, 1136)}

DUMMY = 0xFF
RESET_CRC = 0x3B
VERIFY_ID = 0xE2
WRITE_COMP_DIC = 0x02
PROG_CNTRL0 = 0x22
INIT_ADDRESS = 0x46
WRITE_ADDRESS = 0xB4
PROG_INCR_RTI = 0x82
PROG_INCR_CMP = 0xB8
EBR_ADDRESS = 0xF6
EBR_WRITE = 0xB2
PROGRAM_USERCODE = 0xC2
PROGRAM_SECURITY = 0xCE
PROGRAM_DONE = 0x5E
SPI_MODE = 0x79
JUMP = 0x7E

# payload bytes after the three information bytes
PLAIN = {RESET_CRC: 0, VERIFY_ID: 4, PROG_CNTRL0: 4, INIT_ADDRESS: 0, WRITE_ADDRESS: 4, EBR_ADDRESS: 4,
         PROGRAM_SECURITY: 0, PROGRAM_DONE: 0, SPI_MODE: 0, JUMP: 4}


class ParseError(Exception):
    pass


def crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x8005 if crc & 0x8000 else crc << 1) & 0xFFFF
        table.append(crc)
    return table


TABLE = crc_table()


class Stream:
    def __init__(self, data, start):
        self.data = data
        self.position = start
        self.crc = 0

    def take(self, count, what):
        if self.position + count > len(self.data):
            raise ParseError(f"stream ends inside {what} at byte 0x{self.position:x}")
        chunk = self.data[self.position:self.position + count]
        crc = self.crc
        for byte in chunk:
            crc = ((crc << 8) & 0xFFFF) ^ TABLE[(crc >> 8) ^ byte]
        self.crc = crc
        self.position += count
        return chunk

    def check_crc(self, what):
        expected = self.crc
        found = int.from_bytes(self.take(2, what), "big")
        if found != expected:
            raise ParseError(f"CRC of {what} is 0x{found:04x}, computed 0x{expected:04x}, at byte 0x{self.position:x}")
        self.crc = 0


def compressed_length(data, start, count):
    """Bytes taken by COUNT compressed bytes from START, the last one padded to a whole byte."""
    bit = start * 8
    end = len(data) * 8

    def peek(width):
        if bit + width > end:
            raise ParseError("stream ends inside a compressed frame")
        value = 0
        for n in range(bit, bit + width):
            value = value << 1 | (data[n >> 3] >> (7 - (n & 7))) & 1
        return value

    for _ in range(count):
        if peek(1) == 0:
            bit += 1
        elif peek(2) == 0b11:
            bit += 10
        else:
            bit += 6
    return (bit + 7) // 8 - start


def read_usercode(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:2] != b"\xff\x00":
        raise ParseError("no comment header (FF 00)")
    header_end = data.find(b"\xff", 2)
    start = data.find(PREAMBLE, header_end)
    if header_end < 0 or start < 0:
        raise ParseError("no preamble FFFFBDB3")
    stream = Stream(data, start + len(PREAMBLE))
    device = None
    dictionary = False
    usercodes = []
    done = False

    while stream.position < len(data):
        command = data[stream.position]
        if command == DUMMY:
            stream.position += 1
            continue
        if done:
            raise ParseError(f"command 0x{command:02x} after ISC_PROGRAM_DONE at byte 0x{stream.position:x}")
        offset = stream.position
        stream.take(1, "a command")
        information = stream.take(3, f"command 0x{command:02x}")

        if command in PLAIN:
            payload = stream.take(PLAIN[command], f"command 0x{command:02x}")
            if command == RESET_CRC:
                stream.crc = 0
            elif command == VERIFY_ID:
                idcode = int.from_bytes(payload, "big")
                if idcode not in DEVICES:
                    raise ParseError(f"IDCODE 0x{idcode:08x} is not a known device")
                device = DEVICES[idcode]
            elif command == PROGRAM_DONE:
                done = True

        elif command == WRITE_COMP_DIC:
            stream.take(8, "the compression dictionary")
            dictionary = True
            if information[0] & 0x80:
                stream.check_crc("the compression dictionary")

        elif command == PROGRAM_USERCODE:
            usercodes.append(int.from_bytes(stream.take(4, "USERCODE"), "big"))
            if information[0] & 0x80:
                stream.check_crc("USERCODE")

        elif command in (PROG_INCR_RTI, PROG_INCR_CMP):
            if device is None:
                raise ParseError("configuration frames before VERIFY_ID")
            if command == PROG_INCR_CMP and not dictionary:
                raise ParseError("compressed frames before the compression dictionary")
            check = information[0] & 0x80
            every_frame = check and not information[0] & 0x40
            dummy_bytes = information[0] & 0x0F
            frames = int.from_bytes(information[1:], "big")
            if frames != device[1]:
                raise ParseError(f"{frames} frames, the {device[0]} has {device[1]}")
            frame_bytes = device[2] // 8
            if command == PROG_INCR_CMP:
                # compressed frames are padded to 64 bits before coding
                frame_bytes = (frame_bytes + 7) // 8 * 8
            for frame in range(frames):
                length = frame_bytes
                if command == PROG_INCR_CMP:
                    length = compressed_length(data, stream.position, frame_bytes)
                stream.take(length, f"frame {frame}")
                if every_frame or (check and frame == frames - 1):
                    stream.check_crc(f"frame {frame}")
                stream.take(dummy_bytes, f"the dummy bytes after frame {frame}")

        elif command == EBR_WRITE:
            frames = int.from_bytes(information[1:], "big")
            stream.take(9 * frames, "EBR data")
            stream.check_crc("EBR data")

        else:
            raise ParseError(f"unknown command 0x{command:02x} at byte 0x{offset:x}")

    if not done:
        raise ParseError("no ISC_PROGRAM_DONE")
    if len(usercodes) != 1:
        raise ParseError(f"{len(usercodes)} ISC_PROGRAM_USERCODE commands, expected one")
    return usercodes[0]


def compare(items):
    values = {}
    failures = []
    for item in items:
        variant, _, path = item.partition("=")
        if not variant or not path:
            failures.append(f"cannot read '{item}', expected VARIANT=FILE")
            continue
        try:
            if path.endswith(".bit"):
                found = [read_usercode(path)]
                kind = "USERCODE"
            else:
                with open(path, errors="replace") as handle:
                    found = [int(value, 16) for value in re.findall(r"BUILD_ID (0x[0-9a-fA-F]{8})\b", handle.read())]
                kind = "BUILD_ID"
                if not found:
                    raise ParseError("no BUILD_ID value in the file")
        except (OSError, ParseError) as error:
            failures.append(f"{variant} {path}: {error}")
            print(f"{variant}  {'-':10}  {path}  ({error})")
            continue
        for value in found:
            print(f"{variant}  0x{value:08x}  {path}  ({kind})")
            values.setdefault(variant, []).append(value)

    for variant, found in sorted(values.items()):
        if len(set(found)) > 1:
            failures.append(f"{variant} has {len(set(found))} values, " + ", ".join(f"0x{value:08x}" for value in sorted(set(found))))
    first = {variant: found[0] for variant, found in values.items()}
    for variant in sorted(first):
        for other in sorted(first):
            if variant < other and first[variant] == first[other]:
                failures.append(f"{variant} and {other} share 0x{first[variant]:08x}")
    if len(values) < 2:
        failures.append(f"values of {len(values)} variants, at least two are needed")

    summary = " and ".join(f"{variant} 0x{found[0]:08x} in {len(found)} reads" for variant, found in sorted(values.items()))
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} failed, first {failures[0]}")
    else:
        print(f"{summary}, equal within a variant and different between variants")
    return 1 if failures else 0


def main():
    arguments = sys.argv[1:]
    if arguments[:1] == ["--compare"]:
        if len(arguments) < 2:
            sys.exit("read_usercode.py: --compare needs VARIANT=FILE arguments")
        return compare(arguments[1:])
    if not arguments or arguments[0].startswith("-"):
        sys.exit("usage: read_usercode.py FILE.bit... | --compare VARIANT=FILE...")
    status = 0
    for path in arguments:
        try:
            print(f"0x{read_usercode(path):08x}  {path}")
        except (OSError, ParseError) as error:
            print(f"read_usercode.py: {path}: {error}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
