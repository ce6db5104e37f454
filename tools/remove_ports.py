#!/usr/bin/env python3
import re
import sys

source, target, *ports = sys.argv[1:]
text = open(source).read()
head, body = text.split(");", 1)
module, names = head.split("(", 1)
kept = [name.strip() for name in names.split(",") if name.strip() not in ports]
for port in ports:
    body, count = re.subn(rf"^(\s*)output(\s*\[[^\]]+\])?\s+{re.escape(port)};", rf"\1wire\2 {port};", body,
                          count=1, flags=re.M)
    if not count:
        sys.exit(f"{source}: no output {port}")
with open(target, "w") as out:
    out.write(module + "(" + ",\n    ".join(kept) + ");" + body)
