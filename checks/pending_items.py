#!/usr/bin/env python3
"""Result of one own check under signoff/pending, as make signoff records it."""

import argparse
import re


def matches(pattern, key):
    regex = ".*".join(re.escape(part) for part in pattern.split("*"))
    return re.fullmatch(regex, key) is not None


def shortened(names, limit=4):
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f", +{len(names) - limit}"
    return text


parser = argparse.ArgumentParser()
parser.add_argument("check", help="make target of the check, e.g. flat-timing")
parser.add_argument("status", type=int, help="exit status of its make run")
parser.add_argument("log")
parser.add_argument("pending")
args = parser.parse_args()

with open(args.log, errors="replace") as file:
    lines = [line.rstrip("\n") for line in file]

# A failing item's FAIL line starts with its key, CHECK/..., and every other
# FAIL line is a failure that no row can cover.
items = {}
others = []
for line in lines:
    match = re.match(r"\S+: FAIL (\S+)", line)
    if not match:
        continue
    if match.group(1).startswith(args.check + "/"):
        items.setdefault(match.group(1), line)
    else:
        others.append(line)

# rows of this check, with * allowed after its name
rows = []
with open(args.pending) as file:
    for line in file:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == args.check or key.startswith(args.check + "/"):
            rows.append(key)

# The check judged everything it ran when it passed without a FAIL line, or
# failed on items alone. Only then can a row be stale.
judged = not others and (args.status == 0) == (not items)
text = [line for line in lines if line and not line.startswith("make")]

problems = []
if not judged:
    if args.status == 0:
        problems.append("the check passed but printed FAIL lines")
    else:
        problems.append(others[0] if others else (text[-1] if text else "failed with an empty log"))

uncovered = [key for key in items if not any(matches(row, key) for row in rows)]
if uncovered:
    problems.append("not in signoff/pending: " + shortened(uncovered))

if judged:
    for row in rows:
        if not any(matches(row, key) for key in items):
            problems.append(f"nothing fails under the pending row {row}: remove the row")

if problems:
    result, detail = "FAIL", "; ".join(problems)
elif items:
    result, detail = "pending", next(iter(items.values()))
elif text:
    result, detail = "PASS", text[-1]
else:
    result, detail = "FAIL", "passed with an empty log"

print(result)
print(detail)
