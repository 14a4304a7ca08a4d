"""Print a sign-off report's verdict as the run's last line words it (SIGNOFF OPEN)."""

import json
import sys

try:
    with open(sys.argv[1]) as report:
        verdict = str(json.load(report)["verdict"])
except (IndexError, OSError, ValueError, KeyError) as error:
    print(f"no report ({error})")
    sys.exit(0)

if not verdict.startswith("SIGNOFF "):
    verdict = "SIGNOFF " + verdict
print(verdict)
