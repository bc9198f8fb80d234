# ============================================================================
# report_rst.py
# Tables, pictures and inputs for the delivery reports
# ============================================================================

import json
import os
import struct
import tomllib
import zlib


class CannotRun(Exception):
    pass


# ============================================================================
# Inputs
# ============================================================================
def read_json(path):
    try:
        with open(path) as stream:
            return json.load(stream)
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def read_toml(path):
    try:
        with open(path, "rb") as stream:
            return tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def check(report, name):
    """One check of a sign-off report.json, which must have run."""
    found = report.get("checks", {}).get(name)
    if not found:
        raise CannotRun(f"the sign-off report has no check '{name}'")
    if found.get("status") not in ("pass", "fail", "open"):
        raise CannotRun(f"the sign-off check '{name}' did not run ({found.get('status')})")
    return found


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise CannotRun(f"the sign-off report has no figure '{name}'")
    return float(value)


# ============================================================================
# Text
# ============================================================================
def title(text, mark="="):
    return f"{text}\n{mark * len(text)}\n"


def numeric(text):
    try:
        float(text.rstrip("%"))
        return True
    except ValueError:
        return False


def table(header, rows):
    """A simple reStructuredText table; columns of numbers are right-aligned."""
    cells = [list(map(str, header))] + [list(map(str, row)) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    right = [all(numeric(row[column]) for row in cells[1:]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(text.rjust(width) if right[column] else text.ljust(width)
                         for column, (text, width) in enumerate(zip(row, widths))).rstrip()

    return "\n".join([rule, line(cells[0]), rule] + [line(row) for row in cells[1:]] + [rule]) + "\n"


def shown(path):
    """A path relative to the project's root where it lies inside it."""
    relative = os.path.relpath(os.path.realpath(path), os.path.realpath(os.getcwd()))
    return path if relative.startswith("..") else relative


def bullets(lines):
    return "".join(f"- {line}\n" for line in lines)


def write(path, text):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "w") as stream:
        stream.write(text)


# ============================================================================
# Pictures
# ============================================================================
def write_png(path, pixels):
    """An RGB picture from rows of (r, g, b) tuples, top row first."""
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) +
                     chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def heat(share):
    """White through yellow and red to dark red for a share of 0 to 1."""
    share = min(max(share, 0.0), 1.0)
    stops = [(0.0, (255, 255, 255)), (0.33, (255, 220, 60)), (0.66, (220, 40, 30)), (1.0, (90, 0, 20))]
    for (low, first), (high, last) in zip(stops, stops[1:]):
        if share <= high:
            part = (share - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(first, last))
    return stops[-1][1]
