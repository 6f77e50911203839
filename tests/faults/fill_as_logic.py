# deliberate test bug: the partition's fill cells turn into buffers, so utilization leaves its band (caught by make check-utilization)
# ============================================================================
# fill_as_logic.py -- swap the partition's fill cells for buffers
# ============================================================================

import re
from pathlib import Path

def_path = Path("build/dsb_bank/final.def")
text = def_path.read_text()
text, count = re.subn(r"(\n\s*- \S+ )sg13g2_(?:fill|decap)_\d+ ", r"\1sg13g2_buf_16 ", text)
if count == 0:
    raise SystemExit("no fill cell in the partition")
def_path.write_text(text)
