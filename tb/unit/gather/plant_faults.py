#!/usr/bin/env python3
"""Plant known faults in copies of the transmit units; the testbench must fail on each."""

import concurrent.futures
import pathlib
import shutil
import subprocess
import sys

REPO = pathlib.Path(__file__).resolve().parents[3]
HERE = pathlib.Path(__file__).resolve().parent
SHARED = HERE.parent / "builder"
MODEL = ["arithmetic.cpp", "checkers.cpp", "segment.cpp", "receive.cpp", "link.cpp", "flat_api.cpp"]

# file, text to replace, replacement, what the fault breaks
FAULTS = [
    ("header_builder.sv",
     "SWAP_PAYLOAD: swap_now = tlen[0] ^ l4[0];",
     "SWAP_PAYLOAD: swap_now = 1'b0;",
     "payload sum not swapped at an odd position"),
    ("header_builder.sv",
     "result == 16'h0000 ? 16'hFFFF : result;",
     "result;",
     "computed zero UDP checksum sent as zero"),
    ("header_builder.sv",
     "slot_failed[load_job.slot] <= load_error;",
     "slot_failed[load_job.slot] <= 1'b0;",
     "template parity error ignored"),
    ("header_builder.sv",
     "if (!job_q.segment.first)\n      tcp_flags = tcp_flags & 8'h7F;",
     "if (!job_q.segment.last)\n      tcp_flags = tcp_flags & 8'h7F;",
     "CWR kept on the wrong segments"),
    ("gather.sv",
     "meta_lanes[issue_ptr[PTR_BITS-1:0]]    <= issue_lanes;",
     "meta_lanes[issue_ptr[PTR_BITS-1:0]]    <= 8'hFF;",
     "parity checked on lanes outside the segment"),
    ("gather.sv",
     "12'(job_q.segment.length) + 12'd255) >> 8);",
     "12'(job_q.segment.length) + 12'd256) >> 8);",
     "release-only walk releases one cell too many"),
    ("gather.sv",
     "cpl.frames <= frames_before + 9'(!walk && !frame_bad && !down);",
     "cpl.frames <= frames_before;",
     "completion misses the last frame"),
    ("gather.sv",
     "assign sending   = !walk && !frame_bad && !down;",
     "assign sending   = !walk && !frame_bad;",
     "frame of a held-down port committed"),
    ("gather.sv",
     "ev_tx_down_drop <= down && !frame_bad;",
     "ev_tx_down_drop <= down;",
     "frame with a parity error counted as discarded at a held-down port"),
    ("gather.sv",
     "down          <= held && !job_q.release_only && !failed;",
     "down          <= held && !failed;",
     "release-only job counted as discarded at a held-down port"),
    ("gather.sv",
     "failed_before || frame_bad ? STATUS_PAYLOAD_PARITY :\n"
     "                          down_before || down ? STATUS_PORT_DOWN : STATUS_OK;",
     "down_before || down ? STATUS_PORT_DOWN :\n"
     "                          failed_before || frame_bad ? STATUS_PAYLOAD_PARITY : STATUS_OK;",
     "held-down status wins over a payload parity error"),
    ("gather.sv",
     "fifo_discard <= !rst && state != IDLE && state != START && !walk;",
     "fifo_discard <= 1'b0;",
     "flush leaves a partial frame in the FIFO"),
    ("gather.sv",
     "&& (!job_q.stamp || (sending ? stamp_room : !stamp_miss_valid || stamp_miss_ready));",
     "&& (!job_q.stamp || sending || !stamp_miss_valid || stamp_miss_ready);",
     "stamped frame committed without room in the stamp FIFO"),
    ("gather.sv",
     "if (job_q.stamp && !sending) begin",
     "if (job_q.stamp && !sending && !walk) begin",
     "no stamp packet for a send that failed before the gather"),
    ("header_builder.sv",
     "gjob.stamp        <= job_q.send.stamp && job_q.segment.first;",
     "gjob.stamp        <= job_q.send.stamp;",
     "every frame of a stamped send stamped"),
    ("port_reader.sv",
     "(!builder_rd_valid || builder_lost < RUN_BITS'(GATHER_RUN));",
     "1'b1;",
     "gather always wins, template loads starve"),
    ("port_reader.sv",
     "assign slot_next = since_slot == 2'd2;",
     "assign slot_next = since_slot == 2'd1;",
     "slot given away two cycles ahead"),
]


def run_fault(index, fault, build, sim):
    name, old, new, what = fault
    work = build / f"fault{index}"
    shutil.rmtree(work, ignore_errors=True)
    rtl = work / "rtl"
    rtl.mkdir(parents=True)
    for unit in ("header_builder.sv", "port_reader.sv", "gather.sv", "stamp_return.sv"):
        shutil.copy(REPO / "rtl/core" / unit, rtl / unit)
    text = (rtl / name).read_text()
    if text.count(old) != 1:
        return index, what, "NOT PLANTED (text not found once)", False
    (rtl / name).write_text(text.replace(old, new))

    sources = [str(REPO / "rtl/common/antwren_pkg.sv")]
    sources += [str(rtl / unit) for unit in ("header_builder.sv", "port_reader.sv", "gather.sv",
                                              "stamp_return.sv")]
    sources += [str(SHARED / "cell_store_model.sv"), str(HERE / "gather_tb.sv"),
                str(SHARED / "segment_model.cpp")]
    sources += [str(REPO / "refmodel" / name) for name in MODEL]
    build_cmd = ["verilator"] + sim + ["-GVARIANT_B=1", "--top-module", "gather_tb",
                                       "-Mdir", str(work / "obj"), "-o", "V"] + sources
    result = subprocess.run(build_cmd, capture_output=True, text=True)
    if result.returncode != 0:
        return index, what, "DID NOT BUILD", False
    try:
        result = subprocess.run([str(work / "obj/V")], capture_output=True, text=True,
                                timeout=900)
        output = result.stdout + result.stderr
        caught = result.returncode != 0 or "\nPASS" not in "\n" + output
    except subprocess.TimeoutExpired:
        output = "timed out"
        caught = True
    (work / "run.log").write_text(output)
    first_error = next((line for line in output.splitlines() if "ERROR" in line), "")
    return index, what, ("caught: " + first_error[:100]) if caught else "NOT CAUGHT", caught


def main():
    build = pathlib.Path(sys.argv[1])
    sim = ["--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "-Wno-INITIALDLY", f"-I{SHARED}", str(SHARED / "package.vlt"),
           "-CFLAGS", f"-I{REPO / 'refmodel'}"]
    build.mkdir(parents=True, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        results = list(pool.map(lambda item: run_fault(item[0], item[1], build, sim),
                                enumerate(FAULTS)))
    survivors = 0
    for index, what, verdict, caught in sorted(results):
        print(f"fault {index}: {what}: {verdict}")
        survivors += not caught
    if survivors:
        print(f"FAIL: {survivors} planted faults not caught")
        sys.exit(1)
    print(f"PASS: all {len(FAULTS)} planted faults caught")


if __name__ == "__main__":
    main()
