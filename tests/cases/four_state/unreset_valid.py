#!/usr/bin/env python3
"""Copy of the top whose hop_valid[0] also follows a register that no reset reaches."""

import sys
from pathlib import Path

source = Path("rtl/lemur_bha.sv").read_text()
target = Path(sys.argv[1])

edits = [
    ("  assign scan_out = 18'd0;\n",
     "  assign scan_out = 18'd0;\n"
     "\n"
     "  logic       stale_valid;\n"
     "  logic [3:0] port_valid;\n"
     "\n"
     "  always_ff @(posedge core_clk) begin\n"
     "    stale_valid <= stale_valid;\n"
     "  end\n"
     "\n"
     "  assign hop_valid = port_valid | {3'b000, stale_valid};\n"),
    ("      .hop_valid       (hop_valid[p]),\n",
     "      .hop_valid       (port_valid[p]),\n"),
]
for old, new in edits:
    if source.count(old) != 1:
        sys.exit(f"rtl/lemur_bha.sv no longer holds exactly one '{old.strip()}'")
    source = source.replace(old, new)

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text(source)
print(f"Wrote {target}: hop_valid[0] ORed with an unreset register")
