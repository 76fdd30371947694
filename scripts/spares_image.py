#!/usr/bin/env python3
import argparse
import shutil
import struct
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from spares_report import Layout, ReportError, centre, find_spares, read_lefs  # noqa: E402

PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def png_size(path):
    data = Path(path).read_bytes()[:24]
    if data[:8] != PNG_SIGNATURE or data[12:16] != b"IHDR":
        raise ReportError(f"{path} is not a PNG file")
    return struct.unpack(">II", data[16:24])


def main():
    parser = argparse.ArgumentParser(description="Mark the spare cell clusters on a picture of the placed level.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--layout", required=True, help="picture of exactly the die area")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=2000, help="pixels of the picture for the documents")
    parser.add_argument("--colors", type=int, default=64)
    parser.add_argument("--mark", type=int, default=16, help="smallest side of a cluster's box in pixels")
    parser.add_argument("--stroke", type=int, default=3)
    parser.add_argument("--max-kb", type=int, default=300)
    args = parser.parse_args()

    try:
        macros = read_lefs(args.lef)
        layout = Layout(args.def_file, {"COMPONENTS"})
        clusters, faults = find_spares(layout, macros)
        if faults:
            raise ReportError(f"{len(faults)} spare cells not understood, such as: {faults[0]}")
        if not clusters:
            raise ReportError(f"no spare cluster in {args.def_file} to mark")
        converter = shutil.which("magick")
        if converter is None:
            raise ReportError("no magick on PATH to draw the marks")

        # die to pixel scale, once the picture is cut down to the documents' width
        width, height = png_size(args.layout)
        die_left, die_bottom, die_right, die_top = (layout.microns(value) for value in layout.die)
        scale = min(args.width, width) / width
        out_width, out_height = round(width * scale), round(height * scale)
        x_scale = out_width / (die_right - die_left)
        y_scale = out_height / (die_top - die_bottom)
        if abs(x_scale - y_scale) > 0.02 * x_scale:
            raise ReportError(f"{args.layout} ({width} x {height}) does not span the die alone")

        # a box over each cluster's cells, at least the mark's size
        boxes = []
        for cluster in clusters.values():
            members = [name for name, _ in cluster["cells"] + cluster["ties"]]
            points = [centre(layout, macros, name) for name in members]
            left = (min(x for x, _ in points) - die_left) * x_scale
            right = (max(x for x, _ in points) - die_left) * x_scale
            top = (die_top - max(y for _, y in points)) * y_scale
            bottom = (die_top - min(y for _, y in points)) * y_scale
            grow_x = max(0.0, args.mark - (right - left)) / 2
            grow_y = max(0.0, args.mark - (bottom - top)) / 2
            boxes.append(f"rectangle {left - grow_x:.0f},{top - grow_y:.0f} {right + grow_x:.0f},{bottom + grow_y:.0f}")

        # the layout takes one colour less than the palette, so the red of the marks survives it
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        subprocess.run([converter, args.layout, "-alpha", "off", "-resize", f"{out_width}x{out_height}!",
                        "-dither", "None", "-colors", str(args.colors - 1), "+antialias", "-fill", "none",
                        "-stroke", "#ff0000", "-strokewidth", str(args.stroke), "-draw", " ".join(boxes),
                        "-strip", f"PNG8:{args.out}"], check=True)
        kilobytes = Path(args.out).stat().st_size / 1024
        final_width, final_height = png_size(args.out)
    except (ReportError, OSError, ValueError, subprocess.CalledProcessError) as error:
        print(f"FAIL spares image: {error}")
        sys.exit(1)

    print(f"{args.out}: {len(boxes)} clusters marked, {final_width} x {final_height} pixels, "
          f"{kilobytes:.0f} KB (limit {args.max_kb} KB)")
    if kilobytes > args.max_kb:
        print(f"FAIL spares image: {args.out} is {kilobytes:.0f} KB, over {args.max_kb} KB")
        sys.exit(1)


if __name__ == "__main__":
    main()
