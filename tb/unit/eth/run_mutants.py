#!/usr/bin/env python3
"""Plant each fault below in a copy of the RTL and check that its test fails."""

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
REPO = HERE.parent.parent.parent

# file, text, replacement, make target that must fail
FAULTS = [
    ("common/cdc_reset.sv", "assign a_clear = b_req_seen || b_ack_seen;",
     "assign a_clear = a_hold;", "async_fifo"),
    ("common/cdc_reset.sv", "b_req_seen || b_req_late || b_ack_seen;",
     "b_ack_seen;", "async_fifo"),
    ("common/async_fifo.sv", "assign wr_ready = !wr_hold &&", "assign wr_ready = !wr_rst &&",
     "async_fifo"),
    ("common/async_fifo.sv", "rd_gray    <= to_gray(rd_bin + 1'b1);", "rd_gray    <= rd_bin + 1'b1;",
     "async_fifo"),
    ("common/cdc_handshake.sv", "assign src_ready = !src_hold && (req == ack_seen);",
     "assign src_ready = !src_hold;", "cdc"),
    ("common/cdc_pulse.sv", "(toggle_seen != toggle_last)", "toggle_seen", "cdc"),
    ("eth/mac_tx.sv", "localparam int GAP_BYTES = 12;", "localparam int GAP_BYTES = 11;", "eth_tx"),
    ("eth/mac_tx.sv", "localparam int MIN_FRAME = 60;", "localparam int MIN_FRAME = 59;", "eth_tx"),
    ("eth/mac_tx.sv", "32'hEDB8_8320", "32'hEDB8_8321", "eth_tx"),
    ("eth/mac_tx.sv", "slot_fcs ? ~crc[7:0]", "slot_fcs ? crc[7:0]", "eth_tx"),
    ("eth/mac_tx.sv", "(count[2:0] == 3'd5 ||", "(count[2:0] == 3'd6 ||", "eth_tx"),
    ("eth/rgmii_tx.sv", ".D1   (tx_en ^ tx_er),", ".D1   (tx_er),", "eth_tx"),
    ("eth/tx_fifo.sv", "      end else\n        wr_pointer <= commit_pointer;",
     "      end", "eth_tx"),
    ("eth/tx_fifo.sv", "(dropping || wr_pointer != commit_pointer);", "1'b0;", "eth_tx"),
    ("eth/tx_fifo.sv", "wr_plus_one <= commit_pointer + 1'b1;", "wr_plus_one <= wr_plus_one;",
     "eth_tx"),
    ("eth/tx_fifo.sv", "(dropping || (word_space && length_space))",
     "(dropping || length_space)", "eth_tx"),
    ("eth/tx_fifo.sv", "    data            <= data_read;", "", "eth_tx"),
    ("eth/tx_fifo.sv", "      length_wr_binary <= '0;\n      length_wr_gray   <= '0;\n", "", "eth_tx"),
    ("eth/mac_tx.sv", "slot_first <= count == '0;", "slot_first <= count == 11'd1;", "eth_tx"),
    ("eth/eth_tx_port.sv", "localparam int PORT_TIME_LAG   = 1;",
     "localparam int PORT_TIME_LAG   = 0;", "eth_tx"),
    ("eth/eth_tx_port.sv", "      stamp_entry.taken.seconds     = seconds_next;\n", "", "eth_tx"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", type=Path, required=True)
    args = parser.parse_args()

    survivors = 0
    for number, (path, text, replacement, test) in [(-1, ("", "", "", "all"))] + list(enumerate(FAULTS)):
        name = "control" if number < 0 else f"fault{number}"
        rtl = args.build / name / "rtl"
        build = args.build / name / "build"
        for tree in (rtl, build):
            if tree.exists():
                shutil.rmtree(tree)
        shutil.copytree(REPO / "rtl", rtl)
        if number >= 0:
            source = (rtl / path).read_text()
            if text not in source:
                print(f"{name}: text not found in {path}, the table is stale")
                return 1
            (rtl / path).write_text(source.replace(text, replacement, 1))
        target = "test" if number < 0 else f"test-{test}"
        result = subprocess.run(["make", "-C", str(HERE), f"RTL={rtl}", f"BUILD={build}", target],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        (args.build / f"{name}.log").write_text(result.stdout)
        if number < 0:
            if result.returncode != 0:
                print("control: the unchanged copy fails, see control.log")
                return 1
            print("control: passes")
            continue

        # A fault counts as caught only if its testbench built and then failed.
        built = (build / test / "tb").is_file()
        caught = built and result.returncode != 0
        verdict = "caught" if caught else ("did not build" if not built else "NOT CAUGHT")
        print(f"{name} {path}: {verdict}")
        survivors += not caught
    return 1 if survivors else 0


if __name__ == "__main__":
    sys.exit(main())
