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
args = parser.parse_args()

text = args.source.read_text()

# Refuse a site that is missing or not unique
sites = text.count(args.find)
if sites != 1:
    sys.exit(f"mutate: '{args.find}' occurs {sites} times in {args.source}, expected exactly once")
line = text[:text.index(args.find)].count("\n") + 1

# Rename the module so that both copies can be read together
text, renamed = re.subn(r"^module\s+\w+", f"module {args.module}", text, count=1, flags=re.MULTILINE)
if renamed != 1:
    sys.exit(f"mutate: no module header in {args.source}")

text = text.replace(args.find, args.replace)
args.output.parent.mkdir(parents=True, exist_ok=True)
args.output.write_text(text)
print(f"mutate: {args.source.name}:{line} '{args.find}' -> '{args.replace}' in {args.output}")
