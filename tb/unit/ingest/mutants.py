#!/usr/bin/env python3
"""Plant known faults in copies of ingest.sv and check that the unit test fails on each."""
import os
import subprocess
import sys

MUTANTS = [
    ("link written where a segment ends at a cell end",
     "assign link_valid = writing && first_beat && !w_starts_here;",
     "assign link_valid = writing && first_beat && w.packet != 8'd0;"),
    ("reference count always one",
     "&& w.seg_last[7:0] != 8'hFF) ? 2'd2 : 2'd1;",
     "&& w.seg_last[7:0] != 8'hFF) ? 2'd1 : 2'd1;"),
    ("payload sum not swapped for an odd segment start",
     "s2_rec1_swap        <= w.seg_start[0];",
     "s2_rec1_swap        <= 1'b0;"),
    ("second segment of a beat loses its sum",
     "s4_rec2_total <= s3_hi_sum;",
     "s4_rec2_total <= '0;"),
    ("no credit for packets of a refused send",
     "credit_next  = stray || discard[header_queue];",
     "credit_next  = stray;"),
    ("tunnel accepted in variant A",
     "assign tunnel_ok  = !tunnel || (VARIANT_B && s1_tunnel_ok);",
     "assign tunnel_ok  = !tunnel || s1_tunnel_ok;"),
    ("ring check ignores outstanding sends",
     "ring_full[pk_queue] || queue_outstanding[pk_queue] >= 3'(RING_DEPTH);",
     "ring_full[pk_queue];"),
    ("injection never reported done",
     "assign inject_done = {poison && s2_wr_template, poison && !s2_wr_template} & {2{live}};",
     "assign inject_done = 2'b00;"),
    ("descriptor with no free cell dropped without a send record",
     "assign descriptor_accept  = decide && !d_over_ring;",
     "assign descriptor_accept  = decide && !d_over_ring && !descriptor_no_cell;"),
    ("last byte of a send dropped from a second segment in one beat",
     "&& (!send_end_beat || 3'(i) <= w.last_byte[2:0]);",
     "&& (!send_end_beat || 3'(i) < w.last_byte[2:0]);"),
    # The UDP rules are planted in the decision and in the simulation check
    # beside it, so that only the testbench can catch them.
    ("UDP template of 41 bytes accepted",
     ("&& s1_data[56:48] >= 9'(TEMPLATE_MIN_UDP)", "&& d_tlen >= 9'(TEMPLATE_MIN_UDP)"),
     ("&& s1_data[56:48] >= 9'(TEMPLATE_MIN_UDP - 1)", "&& d_tlen >= 9'(TEMPLATE_MIN_UDP - 1)")),
    ("UDP header one byte past the template accepted",
     ("? 10'(beat_data[15:8]) + 10'd8 <= 10'(s1_data[56:48])", "? 10'(l4_offset) + 10'd8 <= 10'(d_tlen)"),
     ("? 10'(beat_data[15:8]) + 10'd7 <= 10'(s1_data[56:48])", "? 10'(l4_offset) + 10'd7 <= 10'(d_tlen)")),
    ("UDP bit lost on its way to the send record",
     "s2_send.udp             <= udp;",
     "s2_send.udp             <= 1'b0;"),
    ("plain frame of exactly 1,518 bytes refused",
     "&& 18'(w1_tlen) + 18'(w0_len) <= 18'(FRAME_MAX);",
     "&& 18'(w1_tlen) + 18'(w0_len) < 18'(FRAME_MAX);"),
    ("stamp kept for an invalid or disabled send",
     "s2_send.stamp           <= stamp && descriptor_valid && d_enable;",
     "s2_send.stamp           <= stamp;"),
]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    repo = os.path.abspath(os.path.join(here, "..", "..", ".."))
    build = os.environ.get("BUILD_DIR", os.path.join(repo, "build", "unit", "ingest"))
    source = open(os.path.join(repo, "rtl", "core", "ingest.sv")).read()
    failures = 0
    for number, (name, old, new) in enumerate(MUTANTS):
        olds = (old,) if isinstance(old, str) else old
        news = (new,) if isinstance(new, str) else new
        if any(source.count(line) != 1 for line in olds):
            print(f"FAIL: mutant {number} ({name}): its line is not found once in ingest.sv")
            failures += 1
            continue
        mutated = source
        for line, replacement in zip(olds, news):
            mutated = mutated.replace(line, replacement)
        folder = os.path.join(build, f"mutant_{number}")
        os.makedirs(folder, exist_ok=True)
        path = os.path.join(folder, "ingest.sv")
        with open(path, "w") as handle:
            handle.write(mutated)
        env = dict(os.environ, BUILD_DIR=folder, SEEDS=os.environ.get("SEEDS", "1"),
                   VARIANTS=os.environ.get("VARIANTS", "0"))
        result = subprocess.run([os.path.join(here, "run.sh"), path], env=env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if "FAIL: build" in result.stdout:
            print(f"FAIL: mutant {number} ({name}) does not build")
            failures += 1
        elif result.returncode == 0:
            print(f"FAIL: mutant {number} ({name}) was not caught")
            failures += 1
        else:
            print(f"caught: mutant {number} ({name})")
    print(f"{len(MUTANTS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
