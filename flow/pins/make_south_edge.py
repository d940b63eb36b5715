#!/usr/bin/env python3
"""Write the south-edge pin order of the port shim as flow/pins/south_edge.csv."""

import csv
import sys

TRACK = 0.048
TRACK_OFFSET = 0.012
PIN_PITCH = 3
GROUP_GAP = 12
CLOCK_GAP = 8
QUARTER_START = 309

# Buses in shim order, west to east, least significant bit first
DISPATCH = [("p_disp_valid", 0), ("p_disp_ready", 0), ("p_disp_data", 128),
            ("x_disp_valid", 0), ("x_disp_ready", 0), ("x_disp_done", 0), ("x_disp_data", 128)]
CLOCKS = ["port_clk", "port_rst_n", "core_clk", "core_rst_n"]
RETURN = [("x_ret_valid", 0), ("x_ret_ready", 0), ("x_ret_data", 128),
          ("p_ret_valid", 0), ("p_ret_ready", 0), ("p_ret_data", 128)]
FLAG = [("xf_valid", 0), ("xf_ready", 0), ("xf_data", 64)]


def bits(buses):
    for name, width in buses:
        if width == 0:
            yield name
        else:
            for bit in range(width):
                yield f"{name}[{bit}]"


def top_name(pin):
    if pin in ("port_clk", "port_rst_n"):
        return pin + "{i}"
    if pin in ("core_clk", "core_rst_n"):
        return ""
    return pin[0] + "{i}" + pin[1:]


def offset(track):
    return f"{TRACK_OFFSET + track * TRACK:.3f}"


def main(path):
    rows = []

    track = QUARTER_START
    for pin in bits(DISPATCH):
        rows.append(("quarter", pin, top_name(pin), offset(track), "M5"))
        track += PIN_PITCH
    track += GROUP_GAP - PIN_PITCH
    for pin in CLOCKS:
        rows.append(("quarter", pin, top_name(pin), offset(track), "M5"))
        track += CLOCK_GAP
    track += GROUP_GAP - CLOCK_GAP
    for pin in bits(RETURN):
        rows.append(("quarter", pin, top_name(pin), offset(track), "M5"))
        track += PIN_PITCH

    # Centre channel, counted from the channel's middle track
    flag = list(bits(FLAG))
    track = -(len(flag) // 2) * PIN_PITCH - CLOCK_GAP
    for pin in flag[:len(flag) // 2]:
        rows.append(("centre", "", pin, f"{track * TRACK:.3f}", "M5"))
        track += PIN_PITCH
    track += CLOCK_GAP - PIN_PITCH
    for pin in ("core_rst_n", "core_clk"):
        rows.append(("centre", "", pin, f"{track * TRACK:.3f}", "M5"))
        track += CLOCK_GAP
    for pin in flag[len(flag) // 2:]:
        rows.append(("centre", "", pin, f"{track * TRACK:.3f}", "M5"))
        track += PIN_PITCH

    with open(path, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["scope", "partition_pin", "top_pin", "offset_um", "layer"])
        writer.writerows(rows)


if __name__ == "__main__":
    main(sys.argv[1] if len(sys.argv) > 1 else "south_edge.csv")
