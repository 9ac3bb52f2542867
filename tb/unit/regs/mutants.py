#!/usr/bin/env python3
"""Plant known faults in copies of the register path and check that its unit test fails on each."""
import os
import subprocess
import sys

MUTANTS = [
    ("port change allowed with a send outstanding", "regs.sv",
     "if (port_change && keep)",
     "if (port_change && s1_old_enable)"),
    ("seventeenth queue allowed on a port", "regs.sv",
     "port_full[p]   <= count_places(port_places(placed, port_t'(p))) >= 6'(QUEUES_PER_PORT);",
     "port_full[p]   <= count_places(port_places(placed, port_t'(p))) > 6'(QUEUES_PER_PORT);"),
    ("an enabled queue refused on its own full port", "regs.sv",
     "if (new_enable && !(keep && !port_change) && port_full[new_port])",
     "if (new_enable && port_full[new_port])"),
    ("refused writes not counted", "regs_counters.sv",
     "increment[C_REFUSED]         = 11'(ev_refused);",
     "increment[C_REFUSED]         = 11'd0;"),
    ("ERROR cleared by writing zero", "regs.sv",
     "? s1_data[4:0] : 5'b00000)",
     "? 5'h1F : 5'b00000)"),
    ("outstanding sends kept through a flush", "regs.sv",
     "if (rst || flush) begin\n      queue_outstanding <= '0;",
     "if (rst) begin\n      queue_outstanding <= '0;"),
    ("register reads dropped by dispatch", "dispatch.sv",
     "PKT_REG_READ:                header_route = ROUTE_READ;",
     "PKT_REG_READ:                header_route = ROUTE_DROP;"),
    ("completion status in the wrong bits", "tx_arbiter.sv",
     "4'd0, granted_cpl.status, 3'd0, granted_cpl.queue",
     "3'd0, granted_cpl.status, 4'd0, granted_cpl.queue"),
    ("pending counts sized for half a scan", "regs_counters.sv",
     "localparam int VISIT_GAP   = 2 * COUNTERS;",
     "localparam int VISIT_GAP   = COUNTERS / 2;"),
    ("no forwarding from stage 2 of the counter pipeline", "counter_pipe.sv",
     "if (s2_valid && s2_index == s1_index)",
     "if (1'b0)"),
    ("no forwarding from stage 3 of the counter pipeline", "counter_pipe.sv",
     "else if (result_valid && result_index == s1_index)",
     "else if (1'b0)"),
    ("no forwarding of the word written at the read", "counter_pipe.sv",
     "else if (written_valid && written_index == s1_index)",
     "else if (1'b0)"),
    ("two link drop sources of one cycle counted once", "regs_counters.sv",
     "11'(rx_event[p][6]) + 11'(ev_rx_core_link_drop[p]);",
     "11'(rx_event[p][6] | ev_rx_core_link_drop[p]);"),
    ("event in the cycle of its counter's visit lost", "regs_counters.sv",
     "count <= BITS'(increment[n]);",
     "count <= '0;"),
]


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    repo = os.path.abspath(os.path.join(here, "..", "..", ".."))
    build = os.environ.get("BUILD_DIR", os.path.join(repo, "build", "unit", "regs"))
    failures = 0
    for number, (name, unit, old, new) in enumerate(MUTANTS):
        source = open(os.path.join(repo, "rtl", "core", unit)).read()
        if source.count(old) != 1:
            print(f"FAIL: mutant {number} ({name}): its line is not found once in {unit}")
            failures += 1
            continue
        folder = os.path.join(build, f"mutant_{number}")
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, unit), "w") as handle:
            handle.write(source.replace(old, new))
        env = dict(os.environ, BUILD_DIR=folder, VARIANTS=os.environ.get("VARIANTS", "0"))
        result = subprocess.run([os.path.join(here, "run.sh"), folder], env=env,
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
