"""Copy a Liberty view without its first early clock-to-output arc, and print that arc's pin."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
pin = None
for start, line in enumerate(lines):
    found = re.match(r'\s*pin\("?([^")]+)"?\)', line)
    if found:
        pin = found.group(1)
    if not re.match(r"\s*timing\(\) \{", line):
        continue
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            break
    if any('sdf_cond : "early";' in entry for entry in lines[start:end + 1]):
        del lines[start:end + 1]
        break
else:
    sys.exit(f"no early arc in {source}")
open(target, "w").write("\n".join(lines))
print(pin)
