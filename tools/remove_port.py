import re
import sys

port = sys.argv[1]
text = sys.stdin.read()

header = re.search(r"module\s+bonito_bpu\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"remove_port: bonito_bpu has no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?\[\d+:\d+\]\s+|\s+(?:wire\s+)?)" + re.escape(port) + r"\s*;", re.M)
text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
if count != 1:
    sys.exit(f"remove_port: no output declaration of {port}")
sys.stdout.write(text)
