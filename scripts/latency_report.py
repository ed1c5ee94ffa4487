#!/usr/bin/env python3
# =============================================================================
# latency_report.py : grant-to-port latency from the latency bench
# =============================================================================

import argparse
import re
import sys
from pathlib import Path

LATENCY_MAX_CYCLES = 11

FIGURE  = re.compile(r"^FIGURE\s+grant_to_port_cycles_lanes_(\d+)\s+(\d+)\s*$")
SUMMARY = re.compile(r"^LANES\s+(\d+):\s+(\d+)\s+data tones,\s+most\s+(\d+)\s+cycles")
VERDICT = re.compile(r"^LATENCY\s+(PASS|FAIL)\b")


class ParseError(Exception):
  pass


def read_log(path):
  """Lanes, measured tones, worst latency and the bench's verdict of one log."""
  try:
    lines = Path(path).read_text(errors="replace").splitlines()
  except OSError as error:
    raise ParseError(f"cannot read latency log {path}: {error.strerror}")
  figures, tones, verdict = {}, {}, None
  for line in lines:
    if match := FIGURE.match(line):
      figures[int(match.group(1))] = int(match.group(2))
    elif match := SUMMARY.match(line):
      tones[int(match.group(1))] = int(match.group(2))
    elif match := VERDICT.match(line):
      verdict = match.group(1)
  if len(figures) != 1:
    found = "no latency figure" if not figures else f"{len(figures)} latency figures"
    raise ParseError(f"latency log {path} holds {found}, so the run did not finish")
  (lanes, cycles), = figures.items()
  if verdict is None:
    raise ParseError(f"latency log {path} holds no LATENCY verdict, so the run did not finish")
  return lanes, tones.get(lanes), cycles, verdict


def main():
  parser = argparse.ArgumentParser(description="Hold the grant-to-port latency of the latency bench to its limit.")
  parser.add_argument("logs", metavar="LOG", nargs="+", help="run.log of each latency bench build")
  parser.add_argument("--out", help="also write the report to this file")
  options = parser.parse_args()

  rows, failed = [], 0
  try:
    for path in options.logs:
      lanes, tones, cycles, verdict = read_log(path)
      passed = cycles <= LATENCY_MAX_CYCLES and verdict == "PASS"
      failed += not passed
      rows.append(f"{lanes:>5} {tones if tones is not None else '-':>10} {cycles:>8} {LATENCY_MAX_CYCLES:>6}  "
                  f"{verdict:<7} {'pass' if passed else 'FAIL'}")
  except ParseError as error:
    print(f"latency_report: {error}", file=sys.stderr)
    lines = ["Grant-to-port latency, in core_clk cycles", "", "LATENCY FAIL (input not read)"]
    code = 2
  else:
    header = f"{'lanes':>5} {'tones':>10} {'cycles':>8} {'limit':>6}  {'bench':<7} status"
    lines = ["Grant-to-port latency, in core_clk cycles", "", header, *rows, "",
             f"LATENCY {'FAIL' if failed else 'PASS'}"]
    code = 1 if failed else 0

  text = "\n".join(lines) + "\n"
  print(text, end="")
  if options.out:
    Path(options.out).write_text(text)
  return code


if __name__ == "__main__":
  sys.exit(main())
