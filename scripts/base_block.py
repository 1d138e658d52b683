#!/usr/bin/env python3
# =============================================================================
# base_block.py  Base RTL renamed for the final revision's lockstep bench
# =============================================================================
"""Write the base revision's RTL as one file, every module renamed NAME_base.

The final revision's testbench runs this copy beside the final block and
compares their ports until the graded throttle is first programmed.
"""
import re
import sys
from pathlib import Path

ORDER = ["kalisz", "quadrant", "quad_warp_buffer", "quad_scoreboard", "quad_arbiter",
         "quad_vta", "quad_scores", "quad_regs", "l1_cache", "l1_input_queue",
         "l1_pipeline", "l1_tag_array", "l1_replace", "l1_mshr", "l1_fill_buffer",
         "l1_data_array", "l1_return", "l1_l2_queue", "l1_registers", "top_reset",
         "top_slots", "top_fanout", "top_throttle", "top_decay", "top_apb", "top_cfg",
         "top_regs", "sync_reset", "sync_bit", "sram_64x28", "sram_256x128",
         "regfile_64x64"]
RULE = "// " + "=" * 77

rtl, out = Path(sys.argv[1]), Path(sys.argv[2])
present = sorted(path.stem for path in rtl.glob("*.sv") if path.stem != "kalisz_pkg")
if sorted(ORDER) != present:
    sys.exit(f"base_block: RTL modules {present} differ from the list {sorted(ORDER)}")

names = "|".join(sorted(ORDER, key=len, reverse=True))
module_name = re.compile(rf"\b({names})\b(?=\s*(?:#|\(|\n\s*import|\s+u_|\s+\w+\s*\())")
parts = [RULE, f"// {out.name}  Base revision of the block, for lockstep checks", RULE]
for stem in ORDER:
    text = (rtl / f"{stem}.sv").read_text()
    banner = f"// {stem}.sv  "
    if banner not in text.splitlines()[1]:
        sys.exit(f"base_block: {stem}.sv has no banner line '{banner}...'")
    text = text.replace(banner, "// ", 1)
    parts.append("")
    parts.append(module_name.sub(r"\1_base", text).rstrip("\n"))
out.write_text("\n".join(parts) + "\n")
