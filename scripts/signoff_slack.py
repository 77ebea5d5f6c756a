import json
import re
import sys

report_path, table_path = sys.argv[1:3]

# setup_slack_func_SS_ns and the like, one for each mode and corner
FIGURE = re.compile(r"^(setup|hold)_slack_([a-z]+)_([A-Z]+)_ns$")


def result(ok, text):
    print(f"{'pass' if ok else 'FAIL':<5} {'report':<28} {text}")


rows = []
try:
    with open(report_path) as stream:
        figures = json.load(stream)["figures"]
    for name, value in sorted(figures.items()):
        match = FIGURE.match(name)
        if match:
            rows.append(f"{match[1]} {match[2]} {match[3]} {float(value)!r}\n")
except (OSError, ValueError, KeyError, TypeError) as error:
    rows = []
    result(False, f"{report_path}: {error}")
else:
    result(bool(rows), f"{len(rows)} slack figures by mode and corner in {report_path}")

with open(table_path, "w") as stream:
    stream.write("".join(rows))
sys.exit(0 if rows else 1)
