# Deliberate test bug: registers of a netlist lose their reset

import re
import sys

# Tie the reset pin inactive on every flip-flop whose name holds the text
path, name = sys.argv[1], sys.argv[2]
with open(path) as file:
    text = file.read()
pattern = re.compile(r"(\\\S*" + re.escape(name) + r"\S*\s*\([^;]*?\.RESET_B\()([^)]*)(\))", re.S)
text, count = pattern.subn(r"\g<1>1'b1\g<3>", text)
if count == 0:
    sys.exit(f"no flip-flop named like {name} with a reset pin in {path}")
with open(path, "w") as file:
    file.write(text)
print(f"{count} flip-flops named like {name} in {path} no longer reset")
