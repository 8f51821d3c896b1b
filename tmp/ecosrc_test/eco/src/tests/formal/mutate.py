#!/usr/bin/env python3
# Mutant generator
import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", type=pathlib.Path)
parser.add_argument("output", type=pathlib.Path)
parser.add_argument("--module", required=True)
parser.add_argument("--find", required=True)
parser.add_argument("--replace", required=True)
parser.add_argument("--before", help="unique text after the site; the nearest --find ahead of it is changed")
args = parser.parse_args()

text = args.source.read_text()

# Find the site, which must be unique or picked by a unique anchor
if args.before:
    anchors = text.count(args.before)
    if anchors != 1:
        sys.exit(f"mutate: '{args.before}' occurs {anchors} times in {args.source}, expected exactly once")
    start = text.rfind(args.find, 0, text.index(args.before))
    if start < 0:
        sys.exit(f"mutate: no '{args.find}' ahead of '{args.before}' in {args.source}")
    if "always_ff" in text[start:text.index(args.before)]:
        sys.exit(f"mutate: '{args.find}' ahead of '{args.before}' is in another block of {args.source}")
else:
    sites = text.count(args.find)
    if sites != 1:
        sys.exit(f"mutate: '{args.find}' occurs {sites} times in {args.source}, expected exactly once")
    start = text.index(args.find)
line = text[:start].count("\n") + 1

# Change the site and rename the module, so that both copies can be read together
text = text[:start] + args.replace + text[start + len(args.find):]
text, renamed = re.subn(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.MULTILINE)
if renamed != 1:
    sys.exit(f"mutate: no module header in {args.source}")

args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
print(f"mutate: {args.source.name}:{line} '{args.find}' -> '{args.replace}' in {args.output}")
