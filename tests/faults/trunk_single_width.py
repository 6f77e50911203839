# deliberate test bug: one clock trunk net loses its double-width rule, so its routed segments read at single width (caught by make trunk-check)
# ============================================================================
# trunk_single_width.py -- drop the trunk rule from one net
# ============================================================================

import re
from pathlib import Path

def_path = Path("build/dsb_top/final.def")
text = def_path.read_text()
nets = text[text.index("\nNETS "):]
statement = re.search(r"\n\s*- clk_trunk_spine2_out\b.*?;", nets, re.S)
if not statement or "NONDEFAULTRULE" not in statement.group(0):
    raise SystemExit("no trunk net clk_trunk_spine2_out with a non-default rule")
plain = re.sub(r"\s*\+\s*NONDEFAULTRULE\s+\S+", "", statement.group(0))
def_path.write_text(text.replace(statement.group(0), plain, 1))
