#!/usr/bin/env python3
# =============================================================================
# pin_list.py : signal pins of a routed DEF by side
# =============================================================================

import argparse
import sys
from pathlib import Path

HEADER = "# {name} : signal pins of {design}, written by scripts/pin_list.py from the routed DEF"

SIDE_ORDER = ("west", "south", "east", "north")

# DEF orientations as the images of a point (x, y)
ORIENTATIONS = {
  "N":  lambda x, y: (x, y),
  "S":  lambda x, y: (-x, -y),
  "E":  lambda x, y: (-y, x),
  "W":  lambda x, y: (y, -x),
  "FN": lambda x, y: (-x, y),
  "FS": lambda x, y: (x, -y),
  "FE": lambda x, y: (y, x),
  "FW": lambda x, y: (-y, -x),
}


class ParseError(Exception):
  pass


# =============================================================================
# DEF
# =============================================================================

def read_def(path):
  """Design name, units, die box and the statements of the PINS section."""
  design = {"name": None, "units": None, "die": None, "pins": [], "declared": None}
  section, statement, start, ended = None, [], 0, False
  try:
    handle = open(path)
  except OSError as error:
    raise ParseError(f"cannot read DEF {path}: {error.strerror}")
  with handle:
    for number, line in enumerate(handle, 1):
      words = line.split()
      if not words:
        continue
      if section == "PINS":
        if words[:2] == ["END", "PINS"]:
          if statement:
            raise ParseError(f"DEF {path} line {start}: pin statement is not closed")
          section = None
          continue
        if not statement:
          start = number
        statement.extend(words)
        if statement[-1].endswith(";"):
          design["pins"].append((start, statement))
          statement = []
        continue
      head = words[0]
      if head == "END" and words[1:2] == ["DESIGN"]:
        ended = True
      elif section is None and head == "DESIGN" and len(words) >= 2:
        design["name"] = words[1]
      elif section is None and head == "UNITS" and len(words) >= 4:
        design["units"] = int(words[3])
      elif section is None and head == "DIEAREA":
        design["die"] = die_box(path, number, words)
      elif section is None and head == "PINS":
        section = "PINS"
        design["declared"] = int(words[1])
      elif section is None and head in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "BLOCKAGES",
                                        "NONDEFAULTRULES", "REGIONS", "GROUPS", "SCANCHAINS",
                                        "PROPERTYDEFINITIONS", "FILLS", "STYLES", "PINPROPERTIES"):
        section = head
      elif section is not None and head == "END" and words[1:2] == [section]:
        section = None

  if section is not None:
    raise ParseError(f"DEF {path} ends inside its {section} section")
  if not ended:
    raise ParseError(f"DEF {path} has no END DESIGN, so it is cut short")
  for item, label in (("name", "DESIGN"), ("units", "UNITS"), ("die", "DIEAREA"), ("declared", "PINS section")):
    if design[item] is None:
      raise ParseError(f"DEF {path} gives no {label}")
  if design["declared"] != len(design["pins"]):
    raise ParseError(f"DEF {path} declares {design['declared']} pins and holds {len(design['pins'])}")
  return design


def die_box(path, number, words):
  try:
    points = [(int(words[index + 1]), int(words[index + 2])) for index, word in enumerate(words) if word == "("]
  except (IndexError, ValueError):
    raise ParseError(f"cannot parse DEF {path} line {number}: {' '.join(words)}")
  if len(points) < 2:
    raise ParseError(f"cannot parse DEF {path} line {number}: {' '.join(words)}")
  xs, ys = [x for x, _ in points], [y for _, y in points]
  return min(xs), min(ys), max(xs), max(ys)


def pin_shape(path, number, tokens):
  """Name, direction, use, layer and box in DEF units of one pin statement."""
  if len(tokens) < 2 or tokens[0] != "-":
    raise ParseError(f"cannot parse DEF {path} line {number}: a pin starts with '{' '.join(tokens[:2])}'")
  pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "layers": [], "places": []}
  try:
    for index, word in enumerate(tokens):
      if word == "DIRECTION":
        pin["direction"] = tokens[index + 1].lower()
      elif word == "USE":
        pin["use"] = tokens[index + 1]
      elif word == "LAYER":
        corner = index + 2
        while tokens[corner] != "(":
          corner += 1
        box = [int(tokens[corner + 1]), int(tokens[corner + 2]), int(tokens[corner + 5]), int(tokens[corner + 6])]
        pin["layers"].append((tokens[index + 1], box))
      elif word in ("PLACED", "FIXED", "COVER"):
        pin["places"].append((int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5].rstrip(";")))
  except (IndexError, ValueError):
    raise ParseError(f"cannot parse DEF {path} line {number}: pin {pin['name']}")
  return pin


# =============================================================================
# Pins
# =============================================================================

def locate(pin, die, units, path):
  """Layer, side and centre in um of a pin with one shape on the die's edge."""
  if len(pin["layers"]) != 1 or len(pin["places"]) != 1:
    raise ParseError(f"DEF {path}: pin {pin['name']} has {len(pin['layers'])} shapes and "
                     f"{len(pin['places'])} placements, not one each")
  layer, (x1, y1, x2, y2) = pin["layers"][0]
  x, y, orientation = pin["places"][0]
  if orientation not in ORIENTATIONS:
    raise ParseError(f"DEF {path}: pin {pin['name']} has the unknown orientation {orientation}")
  corners = [ORIENTATIONS[orientation](cx, cy) for cx, cy in ((x1, y1), (x2, y2))]
  left, right = sorted(cx + x for cx, _ in corners)
  bottom, top = sorted(cy + y for _, cy in corners)

  gaps = {
    "west":  left - die[0],
    "south": bottom - die[1],
    "east":  die[2] - right,
    "north": die[3] - top,
  }
  side = min(SIDE_ORDER, key=lambda name: gaps[name])
  if gaps[side] != 0:
    raise ParseError(f"DEF {path}: pin {pin['name']} stands {gaps[side] / units:g} um inside the die")
  centre = ((left + right) / 2 / units, (bottom + top) / 2 / units)
  return layer, side, centre


def pin_rows(design, path):
  rows = []
  for number, tokens in design["pins"]:
    pin = pin_shape(path, number, tokens)
    if pin["use"] != "SIGNAL":
      continue
    layer, side, (x, y) = locate(pin, design["die"], design["units"], path)
    along = y if side in ("west", "east") else x
    rows.append((SIDE_ORDER.index(side), along, pin["name"], pin["direction"], layer, side, x, y))
  if not rows:
    raise ParseError(f"DEF {path} has no signal pins")
  return [row[2:] for row in sorted(rows)]


# =============================================================================
# Main
# =============================================================================

def main():
  parser = argparse.ArgumentParser(description="List the signal pins of a routed DEF with their layer, side and position.")
  parser.add_argument("def_file", metavar="DEF")
  parser.add_argument("--out", required=True, help="pin list to write")
  options = parser.parse_args()

  try:
    design = read_def(options.def_file)
    rows = pin_rows(design, options.def_file)
  except ParseError as error:
    print(f"pin_list: {error}", file=sys.stderr)
    Path(options.out).unlink(missing_ok=True)
    return 2

  lines = [HEADER.format(name=Path(options.out).name, design=design["name"]),
           f"{'pin':<24} {'direction':<9} {'layer':<5} {'side':<5} {'x_um':>9} {'y_um':>9}"]
  lines += [f"{name:<24} {direction:<9} {layer:<5} {side:<5} {x:>9.3f} {y:>9.3f}"
            for name, direction, layer, side, x, y in rows]
  Path(options.out).write_text("\n".join(lines) + "\n")
  counts = {side: sum(row[3] == side for row in rows) for side in SIDE_ORDER}
  print(f"pin_list: {len(rows)} signal pins, " + ", ".join(f"{counts[side]} {side}" for side in SIDE_ORDER))
  return 0


if __name__ == "__main__":
  sys.exit(main())
