#!/usr/bin/env python3
import re
import sys

source, target, *removed = sys.argv[1:]
text = open(source).read()

# instances with an empty connection list
text = re.sub(r"^\s*[A-Za-z_]\w*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", "", text, flags=re.MULTILINE)

for port in removed:
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, flags=re.DOTALL)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"netlist_copy: no port {port} in {source}")
    kept = ",\n    ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;)", re.MULTILINE)
    text, count = declaration.subn(r"\1wire\2", text)
    if count != 1:
        sys.exit(f"netlist_copy: no output declaration of {port} in {source}")

open(target, "w").write(text)
