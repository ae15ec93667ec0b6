#!/usr/bin/env python3
"""Write a mode's constraints for a chip that instantiates DSB."""

import argparse
import re
import sys

# Commands that the chip sets for itself or that only the block's own
# sign-off needs: port budgets, port drivers and loads.
DROPPED = {"current_design", "set_input_delay", "set_output_delay", "set_driving_cell",
           "set_load", "set_input_transition"}

# Commands that hold wherever the block sits, on the pins of its instance
AT_PINS = {"create_clock", "set_clock_uncertainty", "set_timing_derate", "set_case_analysis"}

# Commands that name the block's inside, read only where its netlist is linked
INSIDE = {"create_generated_clock", "set_max_delay", "set_min_delay", "set_false_path",
          "set_multicycle_path", "set_sense", "set_disable_inferred_clock_gating",
          "set_clock_groups", "set_clock_sense", "set_disable_timing"}

OBJECT = re.compile(r"\[(get_ports|get_pins|get_cells|get_lib_cells|get_clocks) \{([^}]*)\}\]")

HEADER = """\
# DSB {mode} mode at the chip level, written by scripts/top_sdc.py from
# {source} (commit {commit}); edit the source, not this file.
# Set dsb_instance to the block's instance before reading it, or to "" to
# read it on the block alone. Clocks are defined at the block's pins; the
# generated clocks and exceptions inside need the block's netlist and are
# left out where the block is read as its timing model.
if {{![info exists ::dsb_instance]}} {{
  set ::dsb_instance u_dsb
}}

proc dsb_ports {{names}} {{
  if {{$::dsb_instance eq ""}} {{
    return [get_ports $names]
  }}
  return [get_pins [lmap name $names {{string cat $::dsb_instance / $name}}]]
}}

proc dsb_pins {{names}} {{
  if {{$::dsb_instance eq ""}} {{
    return [get_pins $names]
  }}
  return [get_pins [lmap name $names {{string cat $::dsb_instance / $name}}]]
}}

set ::dsb_netlist 1
if {{$::dsb_instance ne ""}} {{
  set ::dsb_netlist [get_property [get_cells $::dsb_instance] is_hierarchical]
}}
"""


def statements(path):
    """Commands of a written SDC, one per entry, with continuation lines joined."""
    text = open(path).read().replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield number, line


def moved(command, line):
    """The command with the block's objects named through its instance."""
    def replace(match):
        kind, names = match.groups()
        if kind == "get_ports":
            return f"[dsb_ports {{{names}}}]"
        if kind == "get_pins":
            return f"[dsb_pins {{{names}}}]"
        return match.group(0)

    if command in INSIDE:
        # Exceptions from or to the block's ports pass its pins at the chip.
        line = re.sub(r"-(from|to) (\[list .*?\]\]|\[get_ports \{[^}]*\}\])",
                      lambda m: "-through " + m.group(2) if "get_ports" in m.group(2) else m.group(0),
                      line)
    line = OBJECT.sub(replace, line)
    return line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--source", required=True)
    parser.add_argument("--commit", default="unknown")
    parser.add_argument("resolved")
    parser.add_argument("output")
    args = parser.parse_args()

    generated = set()
    at_pins, inside = [], []
    for number, line in statements(args.resolved):
        command = line.split()[0]
        if command in DROPPED:
            continue
        if command == "create_generated_clock":
            generated.add(re.search(r"-name (\S+)", line).group(1))
        names_inside = ("get_pins" in line or "get_cells" in line or "get_lib_cells" in line
                        or any(re.search(rf"\b{clock}\b", line) for clock in generated))
        if command in AT_PINS and not names_inside:
            at_pins.append(moved(command, line))
        elif command in AT_PINS or command in INSIDE:
            inside.append(moved(command, line))
        else:
            sys.exit(f"{args.resolved}:{number}: no rule for {command}")

    if not any(line.startswith("create_clock") for line in at_pins):
        sys.exit(f"{args.resolved}: no clock at the block's pins")

    with open(args.output, "w") as out:
        out.write(HEADER.format(mode=args.mode, source=args.source, commit=args.commit))
        out.write("\n# clocks, derates and case analysis at the block's pins\n")
        out.write("\n".join(at_pins) + "\n")
        out.write("\n# generated clocks and exceptions inside the block\n")
        out.write("if {$::dsb_netlist} {\n")
        out.write("".join(f"  {line}\n" for line in inside))
        out.write("}\n")


if __name__ == "__main__":
    main()
