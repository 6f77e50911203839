# deliberate test bug: the top's sign-off report gives every rail a 2% drop, so the sum over the levels passes 2% (caught by make ir-sum)
# ============================================================================
# ir_drop_raised.py -- raise the top's IR drop in its report
# ============================================================================

import json
import re
from pathlib import Path

report_path = Path("build/checks/snapshot/dsb_top/report.json")
report = json.loads(report_path.read_text())
items = [item for item in report["checks"]["ir"]["items"] if item["name"].startswith("drop/")]
if not items:
    raise SystemExit(f"{report_path} has no drop per rail")
for item in items:
    item["text"] = re.sub(r"^\s*[-+0-9.eE]+\s*%", "2.0 %", item["text"])
report_path.write_text(json.dumps(report, indent=1))
