import re
import sys

# Renames instances of a netlist, one 'OLD NEW' pair a line, so that a
# register that a metal stepping put into a spare flop pairs by name.
text = sys.stdin.read()
for line in open(sys.argv[1]):
    if not line.strip():
        continue
    old, new = line.split()
    pattern = re.compile(r"(?<=\s)" + re.escape("\\" + old) + r"(?=\s)|(?<=\s)" + re.escape(old) + r"(?=\s*\()")
    text, count = pattern.subn(new, text)
    if count != 1:
        sys.exit(f"rename_registers: {old} found {count} times")
sys.stdout.write(text)
