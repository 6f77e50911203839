# ============================================================================
# remove_port.py -- netlist copy with named output ports made wires
# ============================================================================

import re
import sys

ports = sys.argv[1:]
text = sys.stdin.read()

for port in ports:
    name = re.escape(port)
    text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);",
                  lambda match: match.group(1) + ",".join(
                      item for item in match.group(2).split(",")
                      if item.strip() != port) + ");",
                  text, count=1, flags=re.S)
    text = re.sub(r"\boutput(\s*\[[^\]]*\])?\s+" + name + r"\s*;", r"wire\1 " + port + ";", text)

sys.stdout.write(text)
