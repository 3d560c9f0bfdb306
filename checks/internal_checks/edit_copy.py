import re
import sys

path, pattern, replacement = sys.argv[1:4]
text = open(path).read()
edited, count = re.subn(pattern, replacement, text)
if count != 1:
    sys.exit(f"{path}: {count} matches for {pattern}, expected exactly one")
open(path, "w").write(edited)
print(f"{path}: {pattern} -> {replacement}")
