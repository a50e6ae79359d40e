#!/usr/bin/env python3
"""Copy of a flat netlist in which one output port becomes an internal wire."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("port")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()
header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
names = [name.strip() for name in header.group(1).split(",")]
declaration = re.compile(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(args.port)}\s*;", re.M)
if args.port not in names or len(declaration.findall(text)) != 1:
    sys.exit(f"drop_output: {args.netlist} has no single output {args.port}")

names.remove(args.port)
text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
text = declaration.sub(lambda match: f"{match.group(1)}wire{match.group(2) or ''} {args.port};", text)
open(args.out, "w").write(text)
