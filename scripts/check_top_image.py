#!/usr/bin/env python3
import argparse
import shutil
import struct
import subprocess
import sys
from pathlib import Path

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def png_size(path):
    data = Path(path).read_bytes()
    if data[:8] != PNG_SIGNATURE or data[12:16] != b"IHDR":
        sys.exit(f"check_top_image: {path} is not a PNG file")
    return struct.unpack(">II", data[16:24])


def main():
    parser = argparse.ArgumentParser(description="Shrink the layout picture for the documentation and hold it to a size limit.")
    parser.add_argument("--png", required=True, help="picture from the layout viewer")
    parser.add_argument("--out", required=True, help="picture for the documentation")
    parser.add_argument("--max-kb", type=int, default=300)
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--colors", type=int, default=48)
    args = parser.parse_args()

    width, height = png_size(args.png)
    if width < 400 or height < 100:
        sys.exit(f"check_top_image: {args.png} is only {width} x {height} pixels")

    # the cell pattern compresses badly in full colour, so the palette is cut
    converter = shutil.which("convert")
    if converter is None:
        sys.exit("check_top_image: no convert on PATH to shrink the picture")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    subprocess.run([converter, args.png, "-resize", f"{min(args.width, width)}x", "-colors", str(args.colors),
                    "-strip", args.out], check=True)

    kilobytes = Path(args.out).stat().st_size / 1024
    out_width, out_height = png_size(args.out)
    print(f"{args.out}: {out_width} x {out_height} pixels, {kilobytes:.0f} KB (limit {args.max_kb} KB)")
    if kilobytes > args.max_kb:
        sys.exit(f"check_top_image: {args.out} is {kilobytes:.0f} KB, over {args.max_kb} KB")


if __name__ == "__main__":
    main()
