# deliberate test bug: the partition's small buffers and inverters turn into the largest ones, so utilization leaves its band (caught by make check-utilization)
# ============================================================================
# utilization_cells_grown.py -- grow the partition's buffers and inverters
# ============================================================================

import re
from pathlib import Path

def_path = Path("build/dsb_bank/placed.def")
text = def_path.read_text()
text, buffers = re.subn(r"(\n\s*- \S+ )sg13g2_buf_[124] ", r"\1sg13g2_buf_16 ", text)
text, inverters = re.subn(r"(\n\s*- \S+ )sg13g2_inv_[12] ", r"\1sg13g2_inv_16 ", text)
if buffers + inverters == 0:
    raise SystemExit("no small buffer or inverter in the partition")
def_path.write_text(text)
