#!/usr/bin/env python3
# =============================================================================
# check_timing_model.py : timing model against the block's port budgets
# =============================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

# Largest difference allowed between the model and the block, in ps
MARGIN_PS = 2.0

# Timing types of the checks at the model's inputs
CHECK_KINDS = {"setup_rising": "setup", "hold_rising": "hold"}

# A clock's port slew is zero without a driving cell, and so is every input's.
TRANSITION_PS = 0.0

UNCERTAINTY = re.compile(r"^\s*set_clock_uncertainty\s+-(setup|hold)\s+([0-9.]+)\s+\[get_clocks\s+\{?([^}\]]+)\}?\]")
DERATE      = re.compile(r"^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-cell_delay\s*$")
LOAD        = re.compile(r"^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]")
DRIVER      = re.compile(r"^\s*set_driving_cell\b")

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class ParseError(Exception):
  pass


# =============================================================================
# Liberty
# =============================================================================

def parse_group(tokens, position, path):
  """Statements up to the closing brace: (name, arguments or None, body or value)."""
  items = []
  try:
    while tokens[position] != "}":
      name = tokens[position]
      if tokens[position + 1] == ":":
        items.append((name, None, tokens[position + 2].strip('"')))
        position += 3
        if tokens[position] == ";":
          position += 1
      elif tokens[position + 1] == "(":
        position += 2
        arguments = []
        while tokens[position] != ")":
          if tokens[position] != ",":
            arguments.append(tokens[position].strip('"'))
          position += 1
        position += 1
        if tokens[position] == "{":
          body, position = parse_group(tokens, position + 1, path)
          items.append((name, arguments, body))
          position += 1
        else:
          items.append((name, arguments, None))
          if tokens[position] == ";":
            position += 1
      else:
        raise ParseError(f"Liberty {path}: cannot parse the statement at '{name} {tokens[position + 1]}'")
  except IndexError:
    raise ParseError(f"Liberty {path} ends inside a group, so it is cut short")
  return items, position


def read_liberty(path):
  try:
    text = Path(path).read_text()
  except OSError as error:
    raise ParseError(f"cannot read Liberty {path}: {error.strerror}")
  text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
  tokens = TOKEN.findall(text) + ["}"]
  items, position = parse_group(tokens, 0, path)
  if position != len(tokens) - 1 or len(items) != 1 or items[0][0] != "library":
    raise ParseError(f"Liberty {path} does not hold exactly one library group")
  return items[0][2]


def attributes(body):
  return {name: value for name, arguments, value in body if arguments is None}


def groups(body, kind):
  return [(arguments, value) for name, arguments, value in body if name == kind and isinstance(value, list)]


def interpolate(indices, values, point):
  if len(indices) == 1:
    return values[0]
  upper = max(1, min(len(indices) - 1, bisect.bisect_left(indices, point)))
  low, high = indices[upper - 1], indices[upper]
  return values[upper - 1] + (values[upper] - values[upper - 1]) * (point - low) / (high - low)


def lookup(templates, table, point, path):
  """Value of one table at the point given for each of its variables."""
  arguments, body = table
  rows = [[float(value) for value in row.split(",")] for name, row_list, _ in body if name == "values"
          for row in row_list]
  if not rows:
    raise ParseError(f"Liberty {path}: a table of template {arguments[0]} holds no values")
  if arguments[0] == "scalar":
    return rows[0][0]
  template = templates.get(arguments[0])
  if template is None:
    raise ParseError(f"Liberty {path}: template {arguments[0]} is not defined")
  if "variable_2" in template:
    column = [interpolate(template["index_2"], row, point[template["variable_2"]]) for row in rows]
    return interpolate(template["index_1"], column, point[template["variable_1"]])
  return interpolate(template["index_1"], rows[0], point[template["variable_1"]])


def model_budgets(path, load):
  """{(port, kind, edge, clock): ps} of the setup, hold and clock-to-output arcs."""
  library = read_liberty(path)
  templates = {}
  for arguments, body in groups(library, "lu_table_template"):
    template = dict(attributes(body))
    for name, values, _ in body:
      if name.startswith("index_"):
        template[name] = [float(value) for value in values[0].split(",")]
    templates[arguments[0]] = template
  cells = groups(library, "cell")
  if len(cells) != 1:
    raise ParseError(f"Liberty {path} holds {len(cells)} cells, not one")

  pins = groups(cells[0][1], "pin")
  for _, bus in groups(cells[0][1], "bus"):
    pins += groups(bus, "pin")

  budgets = {}
  for (port,), body in pins:
    capacitance = float(attributes(body).get("capacitance", 0.0))
    point = {
      "related_pin_transition":       TRANSITION_PS,
      "constrained_pin_transition":   TRANSITION_PS,
      "input_net_transition":         TRANSITION_PS,
      "total_output_net_capacitance": load + capacitance,
    }
    for _, timing in groups(body, "timing"):
      settings = attributes(timing)
      timing_type = settings.get("timing_type")
      if timing_type in CHECK_KINDS:
        kind = CHECK_KINDS[timing_type]
        tables = {"rise": "rise_constraint", "fall": "fall_constraint"}
      elif timing_type == "rising_edge":
        # The early arcs stand in the groups with a condition.
        kind = "early" if "sdf_cond" in settings else "late"
        tables = {"rise": "cell_rise", "fall": "cell_fall"}
      else:
        continue
      for edge, table_name in tables.items():
        for table in groups(timing, table_name):
          budgets[(port, kind, edge, settings["related_pin"])] = lookup(templates, table, point, path)
  if not budgets:
    raise ParseError(f"Liberty {path} holds no port arcs")
  return budgets


# =============================================================================
# Block
# =============================================================================

def block_budgets(path):
  """{(port, kind, edge, clock): ps} from the port report of the routed block."""
  try:
    lines = Path(path).read_text().splitlines()
  except OSError as error:
    raise ParseError(f"cannot read port report {path}: {error.strerror}")
  if not lines or lines[0].split() != ["port", "kind", "edge", "clock", "time_ps"]:
    raise ParseError(f"port report {path} has no header line")
  budgets = {}
  for number, line in enumerate(lines[1:], 2):
    words = line.split()
    try:
      port, kind, edge, clock, time = words
      budgets[(port, kind, edge, clock)] = float(time)
    except ValueError:
      raise ParseError(f"cannot parse port report {path} line {number}: {line.strip()}")
  if not budgets:
    raise ParseError(f"port report {path} holds no figures")
  return budgets


def constraints(path):
  """Clock uncertainty, cell derates and output load of the model's SDC."""
  try:
    lines = Path(path).read_text().splitlines()
  except OSError as error:
    raise ParseError(f"cannot read SDC {path}: {error.strerror}")
  uncertainty, derate, load = {}, {}, None
  for line in lines:
    if match := UNCERTAINTY.match(line):
      for clock in match.group(3).split():
        uncertainty[(match.group(1), clock)] = float(match.group(2))
    elif match := DERATE.match(line):
      derate[match.group(1)] = float(match.group(2))
    elif match := LOAD.match(line):
      load = float(match.group(1))
    elif DRIVER.match(line):
      raise ParseError(f"SDC {path} sets a driving cell, which the model counts into every arc")
  if set(derate) != {"early", "late"} or load is None:
    raise ParseError(f"SDC {path} lacks the cell derates or the output load")
  return uncertainty, derate, load


# =============================================================================
# Comparison
# =============================================================================

def as_seen_by_top(key, value, uncertainty, derate, path):
  """The model's figure once a top adds what the model leaves to it.

  The model's checks hold the block's derates but no clock uncertainty, and
  its clock-to-output arcs are nominal, so that the top's own uncertainty and
  derates apply to them.
  """
  port, kind, edge, clock = key
  if kind in ("setup", "hold"):
    side = kind
    if (side, clock) not in uncertainty:
      raise ParseError(f"SDC {path} gives {clock} no {side} uncertainty")
    return value + uncertainty[(side, clock)]
  return value * derate["late" if kind == "late" else "early"]


def compare(model, block, uncertainty, derate, sdc, margin):
  rows, notes, misses = {}, [], []
  for key in sorted(set(model) | set(block)):
    port, kind, edge, clock = key
    if kind == "delay":
      # The resets are bounded by a maximum delay without clock latency, which
      # a Liberty check cannot hold. Their model check is listed, not judged.
      check = (port, "setup", edge, clock)
      found = f"model setup {model[check]:.2f} ps" if check in model else "no model check"
      notes.append(f"{port} {edge}: timed by a maximum delay in the block "
                   f"({block[key]:.2f} ps with setup), {found}")
      continue
    if key not in block:
      if kind != "setup" or (port, "delay", edge, clock) not in block:
        misses.append(f"{port} {kind} {edge} {clock}: in the model only")
      continue
    if key not in model:
      misses.append(f"{port} {kind} {edge} {clock}: in the block only")
      continue
    difference = as_seen_by_top(key, model[key], uncertainty, derate, sdc) - block[key]
    group = rows.setdefault((kind, clock), {"count": 0, "worst": 0.0, "port": ""})
    group["count"] += 1
    if abs(difference) >= abs(group["worst"]):
      group["worst"], group["port"] = difference, f"{port} {edge}"
    if abs(difference) > margin:
      misses.append(f"{port} {kind} {edge} {clock}: model {difference:+.2f} ps from the block")
  return rows, notes, misses


# =============================================================================
# Main
# =============================================================================

def main():
  parser = argparse.ArgumentParser(description="Compare a timing model's port budgets with the routed block's.")
  parser.add_argument("--lib", required=True, help="timing model of one corner")
  parser.add_argument("--ports", required=True, help="port report of the block at the same corner")
  parser.add_argument("--sdc", required=True, help="constraints that both were timed with")
  parser.add_argument("--margin", type=float, default=MARGIN_PS, help="largest difference allowed, in ps")
  parser.add_argument("--out", help="also write the report to this file")
  options = parser.parse_args()

  title = f"Timing model {Path(options.lib).name} against the block, margin {options.margin:g} ps"
  try:
    uncertainty, derate, load = constraints(options.sdc)
    model = model_budgets(options.lib, load)
    block = block_budgets(options.ports)
    rows, notes, misses = compare(model, block, uncertainty, derate, options.sdc, options.margin)
  except ParseError as error:
    print(f"check_timing_model: {error}", file=sys.stderr)
    lines = [title, "", "TIMING MODEL FAIL (input not read)"]
    code = 2
  else:
    # The largest difference is the model's figure less the block's.
    header = f"{'kind':<6} {'clock':<9} {'figures':>7} {'largest_ps':>11}  port"
    table = [f"{kind:<6} {clock:<9} {group['count']:>7} {group['worst']:>+11.2f}  {group['port']}"
             for (kind, clock), group in sorted(rows.items())]
    worst = max((abs(group["worst"]) for group in rows.values()), default=0.0)
    lines = [title, "", header, *table, "", f"largest difference {worst:.2f} ps"]
    lines += [f"not judged: {note}" for note in notes]
    lines += [f"FAIL {miss}" for miss in misses]
    if not rows:
      lines.append("FAIL no figure was compared")
    failed = bool(misses) or not rows
    lines += ["", f"TIMING MODEL {'FAIL' if failed else 'PASS'}"]
    code = 1 if failed else 0

  text = "\n".join(lines) + "\n"
  print(text, end="")
  if options.out:
    Path(options.out).write_text(text)
  return code


if __name__ == "__main__":
  sys.exit(main())
