#!/usr/bin/env python3
"""Write the kit's standard-cell Verilog without specify blocks, for Icarus."""
import os
import re
import sys
from pathlib import Path

source = Path(os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell"))
files = sorted(source.glob("asap7sc7p5t_*.v"))
if not files:
    sys.exit(f"cell_models: no cell models under {source}")

text = "\n".join(path.read_text(errors="replace") for path in files)
text = re.sub(r"^\s*// Timing\b.*?(?=^endmodule)", "", text, flags=re.S | re.M)
text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.S)

# The delayed copies of pins are driven only by $setuphold in the specify blocks
text = re.sub(r"^\s*wire\s+delayed_[^;]*;\s*$", "", text, flags=re.M)
text = re.sub(r"\bdelayed_(\w+)", r"\1", text)

output = Path(sys.argv[1])
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("`timescale 1ns/1ps\n" + text)
print(f"cell_models: {len(files)} files, {len(re.findall(r'^module ', text, flags=re.M))} cells -> {output}")
