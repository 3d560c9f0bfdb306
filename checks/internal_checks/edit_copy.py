import re
import sys

if len(sys.argv) < 4 or len(sys.argv) % 3 != 1:
    sys.exit(f"usage: {sys.argv[0]} FILE PATTERN REPLACEMENT [FILE PATTERN REPLACEMENT ...]")

# each edit must match exactly once, so a stale pattern fails instead of leaving the copy intact
edits = [sys.argv[i:i + 3] for i in range(1, len(sys.argv), 3)]
for path, pattern, replacement in edits:
    text = open(path).read()
    edited, count = re.subn(pattern, replacement, text)
    if count != 1:
        sys.exit(f"{path}: {count} matches for {pattern}, expected exactly one")
    open(path, "w").write(edited)
    print(f"{path}: {pattern} -> {replacement}", flush=True)
