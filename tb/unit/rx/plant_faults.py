#!/usr/bin/env python3
"""Plant each fault below in a copy of rtl/ and check that its testbench fails."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent.parent

# name, file, [(text, replacement)], testbench that must fail
FAULTS = [
    ("oversize", "eth/mac_rx.sv",
     [("LONGEST_PLAIN  = 11'd1522", "LONGEST_PLAIN  = 11'd1523")], "mac_parse"),
    ("fragment_tcp", "eth/rx_parse.sv",
     [("tcp_candidate <= byte_data == 8'd6 && !fragment && tcp_fits;",
       "tcp_candidate <= byte_data == 8'd6 && tcp_fits;")], "mac_parse"),
    ("room", "eth/rx_buffer.sv",
     [("localparam int DATA_LIMIT   = 191;", "localparam int DATA_LIMIT   = 186;")], "port"),
    ("clock_drop", "eth/rx_buffer.sv",
     [("assign loss_cut    = running && stall && frame_seen && !held;",
       "assign loss_cut    = running && stall && !held;")], "port"),
    ("loss_gap", "eth/rx_buffer.sv",
     [("localparam int LOSS_GAP        = 128;", "localparam int LOSS_GAP        = 8;")], "speed"),
    ("one_slow_window", "eth/rx_buffer.sv",
     [("held_next = window_other || (slow_window && slow_before);",
       "held_next = window_other || slow_window;")], "speed"),
    ("no_hysteresis", "eth/rx_buffer.sv",
     [("localparam int GIGABIT_FROM    = 160;", "localparam int GIGABIT_FROM    = 128;")], "speed"),
    ("leave_early", "eth/rx_buffer.sv",
     [("held_next = !(gigabit_window && gigabit_run == 2'(GIGABIT_WINDOWS - 1));",
       "held_next = !gigabit_window;")], "speed"),
    ("restart_any_speed", "eth/rx_buffer.sv",
     [("assign restart_gigabit = span < 6'(RESTART_SPAN);", "assign restart_gigabit = 1'b1;")],
     "speed"),
    ("inband_ignored", "eth/rx_buffer.sv",
     [("    .d   (speed_level),", "    .d   (1'b0),")], "speed"),
    ("cut_counted_twice", "eth/rx_buffer.sv",
     [("assign fifo_repeat = cut_pending && fifo_word[EVENT_BITS-1 -: 4] == EVENT_CLOCK;",
       "assign fifo_repeat = 1'b0;")], "speed"),
    ("cut_not_reported", "eth/rx_buffer.sv",
     [("end else if ((abort && in_frame) || (receiving && frame_end && !abort)) begin",
       "end else if (receiving && frame_end && !abort) begin")], "speed"),
    ("inband_frozen_in_abort", "eth/mac_rx.sv",
     [("    if (!line_dv && !line_err)\n      inband_status <= line_data[3:0];",
       "    if (!line_dv && !line_err && !abort)\n      inband_status <= line_data[3:0];")], "speed"),
    ("four_tuple", "core/rx_steer.sv",
     [("assign four_tuple = record[19] || record[20];", "assign four_tuple = record[19];")], "steer"),
    ("credit", "core/rx_forward.sv",
     [("credit_ok <= ahead != 16'd0 && !ahead[15];", "credit_ok <= !ahead[15];")], "forward"),
    ("fixed_priority", "core/rx_forward.sv",
     [("if (!pick_valid && offer[2'(last_port + 2'(step))]) begin",
       "if (!pick_valid && offer[2'(2'd3 + 2'(step))]) begin"),
      ("pick       = 2'(last_port + 2'(step));", "pick       = 2'(2'd3 + 2'(step));")], "forward"),
    ("every_packet", "core/rx_link_drops.sv",
     [("txp_eop && frame_packet && last_packet;", "txp_eop && frame_packet;")], "link_drops"),
    ("port_bits", "core/rx_link_drops.sv",
     [("frame_port <= txp_word[13:12];", "frame_port <= txp_word[12:11];"),
      ("record_next ? txp_word[13:12] : frame_port", "record_next ? txp_word[12:11] : frame_port")],
     "link_drops"),
    ("mdc_fast", "core/mdio_master.sv",
     [("localparam int HALF_PERIOD = 19;", "localparam int HALF_PERIOD = 15;")], "mdio"),
    ("sample_early", "core/mdio_master.sv",
     [("cdc_sync #(.WIDTH(1)) pin_sync", "cdc_sync #(.WIDTH(1), .STAGES(12)) pin_sync")], "mdio"),
]


def run(test, rtl, build):
    command = ["make", "-C", str(HERE), f"test-{test}", f"RTL={rtl}", f"BUILD={build}"]
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode == 0, result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("names", nargs="*", help="faults to plant, all by default")
    args = parser.parse_args()

    chosen = [fault for fault in FAULTS if not args.names or fault[0] in args.names]
    if not chosen:
        print("no fault of that name")
        return 1

    # the unchanged copy must pass every testbench that a fault uses
    control = args.build / "control"
    shutil.rmtree(control, ignore_errors=True)
    shutil.copytree(REPO / "rtl", control / "rtl")
    for test in sorted({fault[3] for fault in chosen}):
        ok, output = run(test, control / "rtl", control / "build")
        if not ok:
            print(f"control: {test} fails without a fault\n{output[-2000:]}")
            return 1

    caught = 0
    for name, path, edits, test in chosen:
        folder = args.build / name
        shutil.rmtree(folder, ignore_errors=True)
        shutil.copytree(REPO / "rtl", folder / "rtl")
        source = (folder / "rtl" / path).read_text()
        stale = [text for text, _ in edits if source.count(text) != 1]
        if stale:
            print(f"{name}: text not found once in {path}, the table is stale: {stale[0]!r}")
            continue
        for text, replacement in edits:
            source = source.replace(text, replacement)
        (folder / "rtl" / path).write_text(source)
        ok, output = run(test, folder / "rtl", folder / "build")
        if ok:
            print(f"{name}: NOT caught by {test}")
        else:
            caught += 1
            first = next((line for line in output.splitlines() if "ERROR" in line or "FAIL" in line), "")
            print(f"{name}: caught by {test}  {first.strip()}")

    print(f"{caught} passed, {len(chosen) - caught} failed")
    return 0 if caught == len(chosen) else 1


if __name__ == "__main__":
    sys.exit(main())
