#!/usr/bin/env python3
# Deliberate bad input: a hand-off SDC whose early core_clk arrival is 10 ps late.
# Every -min input budget on core_clk moves with it, so fast-corner hold must leave the sign-off figure.

import re
import sys

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
text, count = re.subn(r"(set_input_delay -clock core_clk -min )([-\d.]+)",
                      lambda found: f"{found.group(1)}{float(found.group(2)) + 10:.2f}", text)
if count == 0:
    sys.exit(f"shift_arrival: no core_clk input -min figure in {source}")
with open(target, "w") as handle:
    handle.write(text)
print(f"shift_arrival: moved {count} core_clk input -min figures by 10 ps in {target}")
