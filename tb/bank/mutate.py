#!/usr/bin/env python3
import shutil
import sys
from pathlib import Path

# Each fault removes exactly one safeguard of the bank path, so exactly one check must catch it.
MUTATIONS = {
    "abort": ("bank_port.sv",
              "assign answer_last = head_sent == 5'd0 || head_sent + 5'd1 == head_words;",
              "assign answer_last = 1'b1;"),
    "order": ("bank_port.sv",
              "if (flowing && |lookup_valid) pick_lane <= choice;",
              "if (flowing && |lookup_valid) pick_lane <= choice + 2'd1;"),
    "overflow": ("sram_controller.sv",
                 "credit_ok        <= in_flight_margin <= reply_space;",
                 "credit_ok        <= 1'b1;"),
    "probe": ("bank_port.sv",
              "else if (list_count == 0 || (list_count == 6'd1 && list_pop))\n",
              "else if (1'b0)\n"),
    "retired": ("bank_port.sv",
                "load_retired <= load_retired + 16'(pending);",
                "load_retired <= load_retired;"),
    "stray": ("bank_path.sv",
              "reset_sync sram_view (.clk(sram_clk), .arst_n(core_here_rst_n & sram_rst_n[bank])",
              "reset_sync sram_view (.clk(sram_clk), .arst_n(sram_rst_n[bank])"),
    "reset": ("bank_port.sv",
              "      load_retired   <= '0;\n",
              ""),
    "loose": ("bank_port.sv",
              "  always_ff @(posedge clk or negedge rst_n)\n    if (!rst_n) idle <= 1'b1;\n    else        idle <= quiet;\n",
              "  assign idle = quiet;\n"),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in MUTATIONS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTATIONS)}}} OUTPUT_DIR SOURCE...")
    name, output = sys.argv[1], Path(sys.argv[2])
    target, original, replacement = MUTATIONS[name]
    output.mkdir(parents=True, exist_ok=True)
    applied = False
    for source in map(Path, sys.argv[3:]):
        copy = output / source.name
        if source.name == target:
            text = source.read_text()
            if text.count(original) != 1:
                sys.exit(f"{name}: the line to change occurs {text.count(original)} times in {source}")
            copy.write_text(text.replace(original, replacement))
            applied = True
        else:
            shutil.copyfile(source, copy)
    if not applied:
        sys.exit(f"{name}: {target} is not among the sources")


if __name__ == "__main__":
    main()
