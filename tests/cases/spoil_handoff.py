#!/usr/bin/env python3
# Bad hand-off views

import argparse
import os
import re
import subprocess
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description="Spoil copies of the hand-off views and check that the hand-off check fails on each")
    parser.add_argument("--handoff", default="build/handoff", help="folder of good views")
    parser.add_argument("--out", default="build/handoff_logs/bad", help="folder for the bad copies")
    parser.add_argument("--layout", default="build/layout", help="folder of final.def and final.gds")
    parser.add_argument("--config", default="signoff/pipsissewa.toml", help="the level's sign-off configuration")
    return parser.parse_args()


def group_span(text, head):
    """Start and end of the Liberty group that opens with head."""
    start = text.index(head)
    depth, at = 0, text.index("{", start)
    while True:
        if text[at] == "{":
            depth += 1
        elif text[at] == "}":
            depth -= 1
            if depth == 0:
                return start, at + 1
        at += 1


def without_timing(text, pin):
    start, end = group_span(text, f'pin("{pin}")')
    body = text[start:end]
    while "timing()" in body:
        first, last = group_span(body, "timing()")
        body = body[:first] + body[last:]
    return text[:start] + body + text[end:]


def without_early(text, pin):
    start, end = group_span(text, f'pin("{pin}")')
    body, at = text[start:end], 0
    while "timing()" in body[at:]:
        first, last = group_span(body[at:], "timing()")
        if 'mode(delay, "early");' in body[at + first:at + last]:
            body = body[:at + first] + body[at + last:]
        else:
            at += last
    return text[:start] + body + text[end:]


def swapped_modes(text, pin):
    start, end = group_span(text, f'pin("{pin}")')
    body = re.sub(r'mode\(delay, "(early|late)"\)',
                  lambda match: f'mode(delay, "{"late" if match.group(1) == "early" else "early"}")', text[start:end])
    return text[:start] + body + text[end:]


def replaced_in_pin(text, pin, old, new):
    start, end = group_span(text, f'pin("{pin}")')
    return text[:start] + text[start:end].replace(old, new) + text[end:]


def without_group(text, head):
    start, end = group_span(text, head)
    return text[:start] + text[end:]


def other_clk_period(text):
    """The effective SDC with clk a nanosecond slower than written."""
    return re.sub(r"^(create_clock -name clk -period )(\S+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) + 1.0:f}", text, count=1, flags=re.M)


def main():
    arguments = parse_arguments()
    slow, typ, fast = (f"lib/pipsissewa_{corner}.lib" for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"))

    def read(name):
        with open(os.path.join(arguments.handoff, name), errors="replace") as stream:
            return stream.read()

    with open("constraints/func.sdc") as stream:
        committed_func = stream.read()

    # Each case: the fault and the files it writes, by name in the hand-off
    cases = {
        "missing_pin": {slow: without_group(read(slow), 'pin("host_valid")')},
        "untimed_rst_n": {slow: without_timing(read(slow), "rst_n")},
        "untimed_dac_x": {typ: without_timing(read(typ), "dac_x[7]")},
        "dac_valid_on_falling_edge": {fast: replaced_in_pin(read(fast), "dac_valid", "timing_type : rising_edge;",
                                                            "timing_type : falling_edge;")},
        "dac_x_without_early": {typ: without_early(read(typ), "dac_x[3]")},
        "early_after_late": {slow: swapped_modes(read(slow), "dac_valid")},
        "truncated_model": {fast: read(fast)[:len(read(fast)) // 2]},
        "fast_as_slow": {slow: read(slow), typ: read(typ),
                         fast: read(slow).replace("pipsissewa_slow_1p08V_125C", "pipsissewa_fast_1p32V_m40C")},
        "pin_on_top_metal": {"lef/pipsissewa.lef": re.sub(r"(  PIN clk\n(?:.*\n)*?      LAYER )Metal5", r"\1TopMetal2",
                                                          read("lef/pipsissewa.lef"), count=1)},
        "lost_spef_port": {"spef/pipsissewa_typ_1p20V_25C.spef": re.sub(r"(\*PORTS\n(?:.*\n)*?)rst_n I\n", r"\1",
                                                                         read("spef/pipsissewa_typ_1p20V_25C.spef"), count=1)},
        "lost_netlist_port": {"netlist/pipsissewa.v": read("netlist/pipsissewa.v").replace(" output scan_out;\n", "", 1)},
        "empty_gds": {"gds/pipsissewa.gds": ""},
        "func_sdc_reading_environment": {"sdc/func.sdc": committed_func},
        "clk_at_other_period": {"sdc/func_effective.sdc": other_clk_period(read("sdc/func_effective.sdc"))},
    }

    passed = []
    for case, files in cases.items():
        paths = []
        for name, text in files.items():
            path = os.path.join(arguments.out, case, name)
            os.makedirs(os.path.dirname(path), exist_ok=True)
            with open(path, "w") as stream:
                stream.write(text)
            paths.append(path)
        print(f"spoil_handoff: {case}: {' '.join(paths)}")
        result = subprocess.run([sys.executable, "scripts/check_handoff.py", "--config", arguments.config,
                                 "--def", os.path.join(arguments.layout, "final.def"),
                                 "--gds", os.path.join(arguments.layout, "final.gds"),
                                 "--constraints", "constraints", *paths], capture_output=True, text=True)
        lines = [line for line in result.stdout.splitlines() if "FAIL" in line or line.startswith("  ")]
        for line in lines[:4]:
            print(f"  {line.strip()}")
        if result.returncode == 0:
            passed.append(case)
            print(f"spoil_handoff: {case}: the check passed it")
    if passed:
        print(f"spoil_handoff: FAIL, the check passed {' '.join(passed)}")
        return 1
    print(f"spoil_handoff: the check failed on all {len(cases)} bad copies, as it should")
    return 0


if __name__ == "__main__":
    sys.exit(main())
