#!/usr/bin/env python3
# ==========================================================================
# mutate.py
# Mutant and fault copies of RTL files
# ==========================================================================

import argparse
import pathlib
import sys

# --------------------------------------------------------------------------
# Changes
# --------------------------------------------------------------------------

# Each change is a file, a region start and end, and pairs of old and new
# text. Each old text must occur exactly once in the region, so that an edit
# of the RTL stops the proof instead of patching the wrong line.
CHANGES = {
    # Survivor 3 of sign-off: bit 0 of the constant carry inverted at the
    # first XOR of sum_21, with the majority left on the true carry
    "carry_xor": (
        "upsampler_filter.sv",
        "function automatic logic [20:0] sum_21(",
        "endfunction",
        "sum_second       = sum_first ^ carry_row_first ^ d;",
        "sum_second       = sum_first ^ {carry_row_first[20:1], ~carry_row_first[0]} ^ d;",
    ),
    # Fault: constant carry of vertical_tap cleared, the sum less one
    "carry_cleared": (
        "upsampler_filter.sv",
        "function automatic logic signed [11:0] vertical_tap(",
        "endfunction",
        "1'b1,",
        "1'b0,",
    ),
    # Survivor 25: enable of u_gate_tags stuck at 1
    "tags_enable": (
        "l1_stage.sv",
        "clock_gate u_gate_tags (",
        ");",
        ".enable      (|valid[8:3]),",
        ".enable      (1'b1),",
    ),
    # Fault: u_gate_tags misses the stage of tag3
    "tags_late": (
        "l1_stage.sv",
        "clock_gate u_gate_tags (",
        ");",
        ".enable      (|valid[8:3]),",
        ".enable      (|valid[8:4]),",
    ),
    # Survivor 93: the gate of ring entry 16 opens on the stage index alone
    "ring_gate": (
        "source_delay.sv",
        "for (genvar e = 0; e < DEPTH; e++) begin : g_upper",
        "assign upper_ring[e] = entry;",
        ".enable      (stage_valid & ({stage_address, stage_bank} == 6'(e))),",
        ".enable      ((stage_valid | (6'(e) == 6'd16)) & ({stage_address, stage_bank} == 6'(e))),",
    ),
    # Fault: the gate of ring entry 16 always open
    "ring_open": (
        "source_delay.sv",
        "for (genvar e = 0; e < DEPTH; e++) begin : g_upper",
        "assign upper_ring[e] = entry;",
        ".enable      (stage_valid & ({stage_address, stage_bank} == 6'(e))),",
        ".enable      ((6'(e) == 6'd16) | (stage_valid & ({stage_address, stage_bank} == 6'(e)))),",
    ),
    # Survivor 92: room of the source ring stuck at 1
    "room_stuck": (
        "source_delay.sv",
        "// Pointers and room",
        "// Prefetch",
        "room          <= 1'b0;",
        "room          <= 1'b1;",
        "room         <= (occupancy_next < 6'(DEPTH));",
        "room         <= 1'b1;",
    ),
}

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

def patch(text, start, end, edits):
    first = text.find(start)
    if first < 0 or text.find(start, first + 1) >= 0:
        sys.exit(f"mutate.py: region start not found exactly once: {start}")
    last = text.find(end, first)
    if last < 0:
        sys.exit(f"mutate.py: region end not found: {end}")
    region = text[first:last]
    for old, new in zip(edits[0::2], edits[1::2]):
        if region.count(old) != 1:
            sys.exit(f"mutate.py: {old!r} found {region.count(old)} times in its region")
        region = region.replace(old, new)
    return text[:first] + region + text[last:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", choices=sorted(CHANGES))
    parser.add_argument("rtl", type=pathlib.Path)
    parser.add_argument("out", type=pathlib.Path)
    parser.add_argument("--rename", help="new name of the changed module")
    args = parser.parse_args()

    name, start, end, *edits = CHANGES[args.change]
    text = patch((args.rtl / name).read_text(), start, end, edits)
    if args.rename:
        module = "module " + name.removesuffix(".sv") + " "
        if text.count(module) != 1:
            sys.exit(f"mutate.py: no single '{module}' in {name}")
        text = text.replace(module, f"module {args.rename} ")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)


if __name__ == "__main__":
    main()
