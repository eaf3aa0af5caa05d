#!/usr/bin/env python3
"""Join the dangling names of each reset synchronizer's last stage to that stage's flip-flop."""

import argparse
import json
import re
import sys
from pathlib import Path

# A reset_sync keeps its three stages under <instance>.stage, the last one being its rst_n.
SYNC_STAGE = re.compile(r"(^|\.)[\w\[\]]*sync\.stage$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="synthesis JSON")
    parser.add_argument("output", type=Path)
    parser.add_argument("--probe", action="append", required=True,
                        help="top-level net that the testbench probes and that must be driven")
    parser.add_argument("--soft-reset", action="append", default=[], metavar="NET=SYNC",
                        help="name NET after the last stage of the soft_reset_sync cleared by the sync_bit SYNC")
    args = parser.parse_args()

    design = json.loads(args.netlist.read_text())
    top = next(name for name, module in design["modules"].items()
               if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001"))
    module = design["modules"][top]
    names = module["netnames"]

    # DRIVERS
    driver, flops_by_input = {}, {}
    for cell_name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    driver[bit] = (cell_name, cell)
        if cell["type"] == "TRELLIS_FF":
            flops_by_input.setdefault(cell["connections"]["DI"][0], []).append((cell_name, cell))
    for port in module["ports"].values():
        if port["direction"] == "input":
            for bit in port["bits"]:
                driver[bit] = ("port", None)

    # LAST STAGES
    # Synthesis leaves the name of a stage on a bit that no cell touches, while the flip-flop that
    # the name belongs to drives a net named after other logic. That flip-flop is the only one on
    # the same clock whose input is the stage before.
    joined, errors = {}, []
    for name, net in sorted(names.items()):
        bits = net["bits"]
        if not SYNC_STAGE.search(name) or len(bits) != 3:
            continue
        for index in (1, 2):
            if bits[index] in driver or bits[index] in joined or not isinstance(bits[index], int):
                continue
            before = driver.get(bits[index - 1])
            if not before or before[1] is None or before[1]["type"] != "TRELLIS_FF":
                errors.append(f"{name}[{index}]: the stage before has no flip-flop")
                continue
            clock = before[1]["connections"]["CLK"]
            candidates = [(cell_name, cell) for cell_name, cell in flops_by_input.get(bits[index - 1], [])
                          if cell["connections"]["CLK"] == clock]
            if len(candidates) != 1:
                errors.append(f"{name}[{index}]: {len(candidates)} flip-flops take the stage before")
                continue
            joined[bits[index]] = candidates[0][1]["connections"]["Q"][0]
            print(f"{name}[{index}] joined to {candidates[0][0]}")

    for net in names.values():
        net["bits"] = [joined.get(bit, bit) for bit in net["bits"]]

    # SOFT RESET SYNCHRONIZERS
    # Synthesis keeps no name of a soft_reset_sync or of its output. Its clear is the second stage
    # of a named sync_bit, and its three stages are the flip-flops whose input LUT takes that
    # clear, chained each from the one before. The net is named after the last of them.
    users = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == "LUT4":
            for port in "ABCD":
                users.setdefault(cell["connections"][port][0], []).append(cell)
    for pair in args.soft_reset:
        net_name, sync_name = pair.split("=")
        stage_bits = names.get(sync_name + ".stage", {}).get("bits", [])
        first = driver.get(stage_bits[0]) if len(stage_bits) == 2 else None
        if not first or first[1] is None or first[1]["type"] != "TRELLIS_FF":
            errors.append(f"{net_name}: {sync_name}.stage is not two bits behind a flip-flop")
            continue
        second = [cell for _, cell in flops_by_input.get(stage_bits[0], [])
                  if cell["connections"]["CLK"] == first[1]["connections"]["CLK"]]
        if len(second) != 1:
            errors.append(f"{net_name}: {len(second)} flip-flops take {sync_name}.stage[0]")
            continue
        clear = second[0]["connections"]["Q"][0]
        stages = {}
        for lut in users.get(clear, []):
            for _, flop in flops_by_input.get(lut["connections"]["Z"][0], []):
                inputs = {lut["connections"][port][0] for port in "ABCD"}
                stages[flop["connections"]["Q"][0]] = inputs
        starts = [q for q, inputs in stages.items() if not inputs & set(stages)]
        chain = starts if len(starts) == 1 else []
        while chain:
            after = [q for q, inputs in stages.items() if chain[-1] in inputs and q not in chain]
            if len(after) != 1:
                break
            chain.append(after[0])
        if len(stages) != 3 or len(chain) != 3:
            errors.append(f"{net_name}: {len(stages)} flip-flops take the clear of {sync_name}, "
                          f"{len(chain)} of them in a chain")
            continue
        names[net_name] = {"hide_name": 0, "bits": [chain[-1]], "attributes": {}}
        print(f"{net_name} named after the last of three stages cleared by {sync_name}")

    # PROBES
    for probe in args.probe:
        if probe not in names:
            errors.append(f"{probe}: no such net")
        elif any(bit not in driver for bit in names[probe]["bits"]):
            errors.append(f"{probe}: not driven")
    if errors:
        sys.exit("reset_nets: " + "; ".join(errors))

    args.output.write_text(json.dumps(design))
    print(f"{len(joined)} stage bits joined, probes {' '.join(args.probe)} driven")


if __name__ == "__main__":
    main()
