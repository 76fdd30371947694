#!/usr/bin/env python3
import argparse
import hashlib
import sys
from pathlib import Path

BGNLIB = 0x01
ENDLIB = 0x04
BGNSTR = 0x05
STRNAME = 0x06
ENDSTR = 0x07
ENDEL = 0x11
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}
KINDS = ("def-sha256", "gds-sha256", "gds-canonical")

# the stream writer stamps the dates of each run into the stream and promises no element
# order, so two streams of one DEF differ in bytes; only the DEF and the canonical digest
# are compared unless --compare says otherwise
COMPARED = ("def-sha256", "gds-canonical")


class StreamError(Exception):
    pass


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def records(data, path):
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise StreamError(f"{path}: record header cut short at byte {offset}")
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length == 0:
            # a stream may be padded with zeros after ENDLIB
            if any(data[offset:]):
                raise StreamError(f"{path}: zero-length record at byte {offset}")
            return
        if length < 4 or offset + length > len(data):
            raise StreamError(f"{path}: record of {length} bytes at byte {offset} runs past the end")
        yield data[offset + 2], data[offset:offset + length]
        offset += length


def undated(record):
    return record[:4] + bytes(len(record) - 4)


def canonical_digest(path):
    """SHA-256 over the stream with the library and structure dates zeroed, each structure's
    elements sorted and the structures sorted by name."""
    data = Path(path).read_bytes()
    head = []
    structures = []
    structure = None
    element = None
    ended = False
    for kind, record in records(data, path):
        if ended:
            raise StreamError(f"{path}: records after ENDLIB")
        if element is not None:
            element.append(record)
            if kind == ENDEL:
                structure["elements"].append(b"".join(element))
                element = None
            continue
        if kind == BGNSTR:
            if structure is not None:
                raise StreamError(f"{path}: a structure begins inside another")
            structure = {"begin": undated(record), "name": None, "prefix": [], "elements": []}
        elif structure is not None:
            if kind == STRNAME:
                structure["name"] = record[4:].rstrip(b"\0")
                structure["prefix"].append(record)
            elif kind in ELEMENTS:
                element = [record]
            elif kind == ENDSTR:
                if structure["name"] is None:
                    raise StreamError(f"{path}: a structure without a name")
                structures.append(structure)
                structure = None
            elif structure["elements"]:
                raise StreamError(f"{path}: record type 0x{kind:02x} between elements of {structure['name'].decode()}")
            else:
                structure["prefix"].append(record)
        elif kind == ENDLIB:
            ended = True
        else:
            head.append(undated(record) if kind == BGNLIB else record)
    if not ended or structure is not None or element is not None:
        raise StreamError(f"{path}: the stream ends before ENDLIB")

    digest = hashlib.sha256()
    for record in head:
        digest.update(record)
    for structure in sorted(structures, key=lambda item: item["name"]):
        digest.update(structure["begin"])
        for record in structure["prefix"]:
            digest.update(record)
        for element in sorted(structure["elements"]):
            digest.update(element)
        digest.update(b"\x00\x04\x07\x00")
    digest.update(b"\x00\x04\x04\x00")
    return digest.hexdigest(), len(structures)


def read_sums(path):
    sums = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if len(fields) != 4 or fields[1] not in KINDS:
            raise StreamError(f"{path}:{number}: unparsed line: {line}")
        sums[(fields[0], fields[1])] = fields[2]
    return sums


def report(failures):
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Digests of each level's final DEF and GDS, and a check against recorded ones.")
    parser.add_argument("--layout", nargs=3, action="append", required=True, metavar=("LEVEL", "DEF", "GDS"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", help="digests recorded earlier")
    parser.add_argument("--compare", nargs="+", choices=KINDS, default=list(COMPARED))
    args = parser.parse_args()

    failures = []
    lines = []
    found = {}

    # read first, since the output may replace the recorded file
    expected = {}
    if args.expect:
        try:
            expected = read_sums(args.expect)
        except (StreamError, OSError) as error:
            failures.append(str(error))
    for level, def_file, gds_file in args.layout:
        try:
            for path in (def_file, gds_file):
                if not Path(path).is_file():
                    raise StreamError(f"no file {path}")
            found[(level, "def-sha256")] = (file_digest(def_file), def_file)
            found[(level, "gds-sha256")] = (file_digest(gds_file), gds_file)
            canonical, count = canonical_digest(gds_file)
            found[(level, "gds-canonical")] = (canonical, gds_file)
            print(f"{level}: {gds_file} holds {count} structures")
        except (StreamError, OSError) as error:
            failures.append(f"{level}: {error}")
    for (level, kind), (digest, path) in found.items():
        lines.append(f"{level} {kind} {digest} {path}")
        print(lines[-1])

    # a partial record would pass for a complete one later, so none is written
    if failures:
        report(failures)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("".join(line + "\n" for line in lines))

    if args.expect:
        for level, _, _ in args.layout:
            for kind in KINDS:
                if (level, kind) not in found:
                    continue
                have = found[(level, kind)][0]
                want = expected.get((level, kind))
                if kind not in args.compare:
                    if want is not None and want != have:
                        print(f"note {level} {kind} differs from {args.expect}, not compared")
                    continue
                if want is None:
                    failures.append(f"{level} {kind}: {args.expect} records none")
                elif want != have:
                    failures.append(f"{level} {kind}: {have[:16]} against {want[:16]} in {args.expect}")
                else:
                    print(f"{level} {kind} matches {args.expect}")

    report(failures)
    print(f"layout sums written to {args.out}" + (f", {' and '.join(args.compare)} equal to {args.expect}" if args.expect else ""))


if __name__ == "__main__":
    main()
