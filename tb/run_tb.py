#!/usr/bin/env python3
"""Build and run the top-level testbench; prints 'N passed, M failed'."""

import argparse
import concurrent.futures
import fcntl
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# name, sets, variants, extra plusargs, simulated time limit (us, short set)
TESTS = [
    ("link_training", "short full", "AB", "+link_skew_words=3 +link_skew_fraction=0.9 +link_ppm=200", 600),
    ("register_access", "short full", "AB", "", 1500),
    ("send_a_short", "short full", "AB", "", 1500),
    ("send_b_short", "short full", "AB", "", 1500),
    ("short_frames", "short full", "AB", "", 1500),
    ("many_small_sends", "short full", "AB", "", 5000),
    ("sixteen_queues", "short full", "AB", "", 5000),
    ("back_to_back_sends", "short full", "AB", "", 4000),
    ("payload_parity", "short full", "AB", "", 2000),
    ("template_parity", "short full", "AB", "", 2000),
    ("link_reset", "short full", "AB", "", 8000),
    ("core_reset", "short full", "AB", "", 6000),
    ("lost_control", "short full", "AB", "", 5000),
    ("data_errors", "short full", "AB", "", 5000),
    ("lock_loss", "short full", "AB", "", 6000),
    ("outstanding_128", "short full", "AB", "", 3000),
    ("mid_word_end", "short full", "AB", "", 3000),
    ("b_template_256", "short full", "AB", "", 2000),
    ("random_stalls", "short full", "AB", "+link_skew_words=2 +link_skew_fraction=0.5", 5000),
    ("drifting_clocks", "short full",
     "AB", "+link_ppm=300 +link_drift_ppm=150 +phy_drift_ppm=100 +clk25_ppm=-70 +link_skew_words=1", 5000),
    ("descriptor_checks", "short full", "AB", "", 2000),
    ("corrupt_header_length", "short full", "AB", "", 4000),
    ("parity_mid_send", "short full", "AB", "", 2000),
    ("queue_disable", "short full", "AB", "", 2000),
    ("disabled_queue_counts", "short full", "AB", "", 4000),
    ("credit_overrun", "short full", "AB", "", 8000),
    ("full_window_ack", "short full", "AB", "", 2000),
    ("idle_link_recovery", "short full", "AB", "", 1500),
    ("both_recovery", "short full", "AB", "", 1500),
    ("ack_during_replay", "short full", "AB", "", 1500),
    ("segment_512", "short full", "AB", "", 4000),
    ("link_pll_unlock", "short full", "AB", "", 4000),
    ("descriptor_no_cell", "short full", "AB", "", 8000),
    ("template_cell_refusal", "short full", "AB", "", 8000),
    ("lock_loss_rx_in_core", "short full", "AB", "", 5000),
    ("port_speed", "short full", "AB", "", 3000),
    ("build_id", "short full", "AB", "", 600),
    ("rx_frames", "short full", "AB", "", 1500),
    ("rx_errors", "short full", "AB", "", 1500),
    ("rx_checksums", "short full", "AB", "", 1500),
    ("rx_back_to_back", "short full", "AB",
     "+phy_drift_ppm=100 +phy0_ppm=100 +phy1_ppm=-100 +phy2_ppm=45 +phy3_ppm=-70", 2000),
    ("rx_credit", "short full", "AB", "", 2000),
    ("rx_steering", "short full", "AB", "", 1500),
    ("mdio", "short full", "AB", "+mdio_delay_ns=295", 2000),
    ("rxc_stop", "short full", "AB", "", 2000),
    ("rxc_phase", "short full", "AB", "+phy_drift_ppm=50", 2000),
    ("rxc_stop_forwarding", "short full", "AB", "", 2000),
    ("rx_full_all_ports", "short full", "AB", "", 2000),
    ("udp_send", "short full", "AB", "", 1500),
    ("udp_checksum_zero", "short full", "AB", "", 1500),
    ("udp_checksum_ffff", "short full", "AB", "", 1500),
    ("udp_odd_header", "short full", "AB", "", 1500),
    ("udp_descriptor_invalid", "short full", "AB", "", 2000),
    ("udp_mixed", "short full", "AB", "", 5000),
    ("udp_tunnel", "short full", "B", "", 1500),
    ("phy_reset", "full", "AB", "+phy_honour_reset", 1600),
    ("stamp_registers", "short full", "AB", "", 600),
    ("stamp_traffic", "short full", "AB", "", 2000),
    ("stamp_rollover", "short full", "AB", "", 2000),
    ("stamp_increment", "full", "AB", "", 4000),
    ("stamp_plain", "short full", "AB", "", 2000),
    ("stamp_lock_loss", "short full", "AB", "", 8000),
    ("stamp_backpressure", "short full", "AB", "", 3000),
    ("stamp_fragments", "short full", "AB", "", 3000),
    ("stamp_mark_delay", "short full", "AB", "", 2000),
    ("stamp_core_reset", "short full", "AB", "", 8000),
    ("rxc_stop_first_bytes", "short full", "AB", "", 1500),
    ("link_clock_stop_retrain", "short full", "AB", "", 2000),
    ("link_clock_idle_power_up", "short full power_up", "AB", "", 2000),
    ("link_retrain_bit_phase", "short full", "AB", "+link_skew_words=2 +link_skew_bits=3", 2000),
    ("invalid_send_over_64k", "short full", "AB", "", 1500),
    ("link_counters_power_up", "short full power_up", "AB", "", 600),
    ("rate_full_segments", "rate", "AB", "", 12000),
    ("rate_one_segment", "rate", "AB", "", 12000),
    ("rate_receive_full", "rate", "AB", "+phy_drift_ppm=100", 12000),
    ("rate_receive_small", "rate", "AB", "+phy_drift_ppm=100", 12000),
    ("rate_tunnel_receive_full", "rate", "B", "+phy_drift_ppm=100", 12000),
    ("rate_tunnel_receive_small", "rate", "B", "+phy_drift_ppm=100", 12000),
    ("rate_template_256", "rate", "B", "+phy_drift_ppm=100", 12000),
    ("rate_mixed", "rate", "B", "+phy_drift_ppm=100", 12000),
    ("rate_udp_receive_full", "rate", "AB", "+phy_drift_ppm=100", 12000),
    ("rate_udp_receive_small", "rate", "AB", "+phy_drift_ppm=100", 12000),
    ("rate_stamp_peak", "rate", "AB", "+phy_drift_ppm=100", 12000),
]

# Initial-value seeds of the power_up set, which runs its tests once on each
# with random initial values. At ffbbf6c, in both variants,
# link_counters_power_up failed on seeds 2, 3, 4, 5, 7 and 8, and the
# power-up part of link_clock_idle_power_up on seeds 1, 3, 5 and 6.
POWER_UP_SEEDS = [1, 2, 3, 4, 5, 6, 7, 8]

# The RTL delays each port's delimiter mark by +stamp_mark_delay_ps<p> in
# simulation and prints one line per port, so that a run can show it was
# honoured. The delays are drawn from the run's seed within the routed
# spread of the mark (+stamp_mark_spread_ps, Specification, Time stamps).
MARK_DELAY_TEST = "stamp_mark_delay"
MARK_SPREAD_PS = 1500
MARK_DELAY_LINE = re.compile(r"stamp mark delay port (\d): (\d+) ps")


def mark_delays(seed, spread_ps):
    import random
    draw = random.Random(seed * 7919 + 17)
    return [draw.randint(0, spread_ps) for _ in range(4)]

# The behavioural card has no shared cell store that a host could run out of,
# no link boundary to watch, no speed detector, no BUILD_ID and no clock.
SELFTEST_SKIP = {"credit_overrun", "descriptor_no_cell", "template_cell_refusal", "lock_loss_rx_in_core",
                 "port_speed", "build_id", "stamp_registers", "stamp_traffic", "stamp_rollover", "stamp_increment",
                 "stamp_plain", "stamp_lock_loss", "stamp_backpressure", "stamp_fragments", "stamp_mark_delay",
                 "rate_stamp_peak"}

# short tests run on the synthesized netlist
SMOKE = ["link_training", "register_access", "send_a_short", "send_b_short"]

# runs against the behavioural card that must fail, to show the checks work
NEGATIVE = [
    ("send_a_short", "+mutate_expected", "a flipped byte in an expected frame"),
    ("send_a_short", "+card_fault=flip_frame_byte", "a wrong byte in a frame at the pins"),
    ("send_a_short", "+card_fault=leak_cell", "one cell credit never returned"),
    ("send_a_short", "+card_fault=wrong_status", "a wrong completion status"),
    ("send_a_short", "+card_fault=link_clock_aligned", "a forwarded clock edge-aligned with the data"),
    ("send_a_short", "+card_fault=txc_aligned", "TXC edge-aligned with TXD"),
    ("send_a_short", "+card_fault=back_to_back_controls", "two control packets with no idle word between"),
    ("link_training", "+card_fault=swap_lane_numbers", "lanes 0 and 1 swapping lane numbers in training"),
    ("full_window_ack", "+host_without_ack_window", "the host without the window test of acknowledgements"),
    ("ack_during_replay", "+card_fault=no_skip_acked", "a replay that resends acknowledged packets"),
    ("rx_frames", "+card_fault=flip_rx_byte", "a wrong byte in a received frame"),
    ("rx_frames", "+card_fault=rx_record_flag", "a wrong checksum flag in a received frame's record"),
    ("rx_frames", "+card_fault=rx_reorder", "two received frames of one port swapped"),
    ("rx_errors", "+card_fault=rx_miscount", "a runt counted as an FCS error"),
    ("rx_credit", "+card_fault=rx_ignore_credit", "received frames sent without host buffers"),
    ("rx_steering", "+card_fault=rx_late_table", "INDIRECTION writes taking effect 100 us late"),
    ("rxc_stop", "+card_fault=rx_clock_uncounted", "a frame cut by a loss of RXC not counted"),
    ("mdio", "+card_fault=mdc_fast +mdio_delay_ns=295", "an MDC period of 300 ns"),
    ("mdio", "+card_fault=mdio_early_sample +mdio_delay_ns=295", "MDIO sampled 100 ns after MDC rises"),
]


def rtl_sources():
    package = ROOT / "rtl/common/antwren_pkg.sv"
    others = sorted(p for p in (ROOT / "rtl").rglob("*.sv") if p != package)
    return [package] + others


def build_id_package(build):
    """Generate antwren_build_pkg, which the RTL and the tests import for BUILD_ID."""
    command = [sys.executable, ROOT / "scripts/gen_build_id.py", build / "build_id/antwren_build_pkg.sv"]
    result = subprocess.run([str(c) for c in command], capture_output=True, text=True)
    if result.returncode != 0:
        return None, result.stderr.strip() or "gen_build_id.py failed"
    return Path(result.stdout.strip()), ""


def model_sources():
    directory = ROOT / "sim/ecp5"
    package = directory / "ecp5_sim_pkg.sv"
    return [package] + sorted(p for p in directory.glob("*.sv") if p != package)


def tb_sources(selftest, netlist=False):
    names = ["tb_pkg.sv", "host_link_pins.sv", "rgmii_phy.sv", "mdio_phy.sv"]
    if selftest:
        names.append("selftest/card_model.sv")
    elif not netlist:
        names += ["cell_monitor.sv", "coalescing_monitor.sv"]
    names.append("tb_top.sv")
    return [ROOT / "tb" / n for n in names]


def head_commit():
    """The commit the tree is built from, which BUILD_ID must carry. A tree
    that is not the top of a checkout (a planted-fault copy) takes it from
    ANTWREN_BUILD_ID, as scripts/gen_build_id.py does."""
    try:
        top = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--show-toplevel"], capture_output=True,
                             text=True, check=True).stdout.strip()
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        top, head = "", ""
    if Path(top).resolve() == ROOT and re.fullmatch(r"[0-9a-f]{40}", head):
        return head
    given = os.environ.get("ANTWREN_BUILD_ID", "").strip().lower()
    return given if re.fullmatch(r"[0-9a-f]{8}", given) else None


def run(command, log, cwd=None, timeout=None):
    with open(log, "a") as out:
        out.write("$ " + " ".join(str(c) for c in command) + "\n")
        out.flush()
        try:
            result = subprocess.run([str(c) for c in command], stdout=out, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            out.write("time-out\n")
            return 124
    return result.returncode


def build_refmodel(build):
    # Both variants may run at once from one build folder, so the shared
    # library is built under a lock.
    log = build / "refmodel.log"
    with open(build / ".refmodel.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        log.write_text("")
        if not (ROOT / "refmodel/Makefile").exists():
            return None, "refmodel/Makefile missing"
        code = run(["make", "-C", ROOT / "refmodel", "lib", f"BUILD_DIR={build / 'refmodel'}"], log)
    library = build / "refmodel/libantwren_model.a"
    if code != 0 or not library.exists():
        return None, f"reference model library did not build (see {log})"
    return library, ""


def yosys_cell_models():
    """Yosys's ECP5 logic cell models, without the DP16KD black box of cells_sim.v."""
    try:
        data = subprocess.run(["yosys-config", "--datdir"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return None
    models = [Path(data) / "ecp5" / name for name in ("common_sim.vh", "ccu2c_sim.vh")]
    return models if all(m.exists() for m in models) else None


def verilate(name, build, library, build_id, variant_b, selftest, trace, jobs, coverage=False, netlist=None,
             random_init=False):
    directory = build / name
    log = build / f"build_{name}.log"
    log.write_text("")
    if directory.exists():
        shutil.rmtree(directory / "obj", ignore_errors=True)
    directory.mkdir(parents=True, exist_ok=True)
    sources = [build_id]
    if netlist is not None:
        # Yosys's models for the logic cells, ours for the I/O and clock
        # primitives and the block RAM, which Yosys has only as black boxes
        cells = yosys_cell_models()
        if cells is None or not netlist.exists():
            with open(log, "a") as out:
                out.write(f"netlist {netlist} or Yosys's ECP5 cell models are missing\n")
            return None
        sources += cells + [ROOT / "tb/netlist/DP16KD.v", ROOT / "tb/netlist/TBUF.v", netlist]
    elif not selftest:
        top = ROOT / "rtl/top/antwren_top.sv"
        if not top.exists():
            with open(log, "a") as out:
                out.write("rtl/top/antwren_top.sv does not exist yet\n")
            return None
        sources += rtl_sources()
    sources += model_sources() + tb_sources(selftest, netlist is not None)
    cpp = sorted((ROOT / "tb/host").glob("*.cpp"))
    if selftest:
        cpp.append(ROOT / "tb/selftest/card.cpp")
    obj = directory / "obj"
    command = [
        "verilator", "--main", "--exe", "--timing", "--top-module", "tb_top", "-Mdir", obj,
        "-o", "tb_sim", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        # FPGA flops power up at zero; explicit X assignments still randomize
        "--x-assign", "unique", "--x-initial", "unique" if random_init else "0",
        f"-GVARIANT_B={1 if variant_b else 0}",
        "-CFLAGS", f"-I{ROOT / 'refmodel'} -I{ROOT / 'tb/host'}",
        "-LDFLAGS", str(library),
        "-I" + str(ROOT / "tb"),
    ]
    if selftest:
        command += ["-DTB_SELFTEST"]
    if random_init:
        command += ["-DTB_RANDOM_INIT"]
    if netlist is not None:
        # NO_INCLUDES leaves out the Diamond flip-flop and I/O wrappers,
        # which the netlist does not use. The netlist makes about 100 MB of
        # C++. Grouped and at -O2 one compile ran past 25 minutes, so each
        # file is compiled on its own and at -O1 (about 4 minutes in all).
        command += ["-DTB_NETLIST", "-DNO_INCLUDES", "--output-groups", "0"]
    if trace:
        # Verilator 5.046 faults in V3Localize when tracing this design with
        # its optimizations on, so a traced build turns them off.
        command += ["--trace-fst", "-O0"]
    if coverage:
        command += ["--coverage-line"]
    command += sources + cpp
    if run(command, log) != 0:
        return None

    programs = test_program_files(obj)
    if len(programs) != 1:
        with open(log, "a") as out:
            out.write(f"expected one file holding the test program, found {len(programs)}\n")
        return None
    (obj / "test_program.mk").write_text(
        f"{programs[0].stem}.o: override OPT_FAST = {PROGRAM_OPT}\n"
        f"{programs[0].stem}.o: VK_PCH_I_FAST = -include Vtb_top__pch.h\n")
    optimization = ["OPT_FAST=-O1", "OPT_SLOW=-O1", "OPT_GLOBAL=-O1"] if netlist else \
        ["OPT_FAST=-O2", "OPT_SLOW=-O1", "OPT_GLOBAL=-O2"]
    compile_command = ["make", "-C", obj, "-f", "Vtb_top.mk", "-f", "test_program.mk", "-j", str(jobs)] + \
        optimization + ["tb_sim"]
    if run(compile_command, log) != 0:
        return None
    binary = obj / "tb_sim"
    return binary if binary.exists() else None


# Verilator inlines every test into the initial block that picks the test,
# so the test program is one coroutine of about 110,000 lines of C++, which
# cannot be split (a task left out of line may not touch the testbench's
# signals in Verilator 5.046). That one file was the build's longest step:
# 4 min 20 s at -Og on an idle machine, and past 15 minutes with CI's
# other stages running. At -O0 it compiles in 50 s, and four tests of the
# short set ran 0 to 15% longer (many_small_sends 71 s against 62 s,
# credit_overrun, sixteen_queues and stamp_traffic within 3 s), because
# the simulation of the card is in the other files, still at -O2. It is
# compiled without the PCH, which is -O2's.
PROGRAM_OPT = "-O0"
PROGRAM_LINES = 10000


def test_program_files(obj):
    """Generated files holding an initial-block coroutine of PROGRAM_LINES or more."""
    start = re.compile(r"^VlCoroutine \w+___eval_initial__\w+\(")
    found = []
    for path in sorted(obj.glob("Vtb_top___024root__*.cpp")):
        if "__Slow" in path.name:
            continue
        first = None
        for number, line in enumerate(path.read_text(errors="replace").splitlines()):
            if start.match(line):
                first = number
            elif line == "}" and first is not None:
                if number - first >= PROGRAM_LINES:
                    found.append(path)
                    break
                first = None
    return found


def build_primitives(build, jobs):
    directory = build / "primitives"
    log = build / "build_primitives.log"
    log.write_text("")
    shutil.rmtree(directory, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "--top-module", "prim_check", "-Mdir", directory,
               "-o", "prim_sim", "--timescale", "1ps/1fs", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--build-jobs", str(jobs), "-MAKEFLAGS", "OPT_FAST=-O2"]
    command += model_sources() + [ROOT / "tb/prim/prim_check.sv"]
    if run(command, log) != 0:
        return None
    binary = directory / "prim_sim"
    return binary if binary.exists() else None


def simulate(job):
    label, binary, test, plusargs, limit_us, log, wall_limit, expect_fail = job
    start = time.time()
    if binary is None:
        return label, False, "build failed", 0.0
    # Verilator takes seed 0 as "pick one", so seeds start at 1.
    arguments = [binary, f"+test={test}", f"+timeout_us={limit_us}", "+verilator+rand+reset+2",
                 f"+verilator+seed+{job_seed(label)}"] + plusargs.split()
    if STOP.is_set():
        return label, False, "not run, the run stopped at an earlier failure", 0.0
    with open(log, "w") as out:
        out.write("$ " + " ".join(str(a) for a in arguments) + "\n")
        out.flush()
        process = subprocess.Popen([str(a) for a in arguments], stdout=out, stderr=subprocess.STDOUT,
                                   cwd=log.parent)
        code = None
        while code is None and time.time() - start < wall_limit and not STOP.is_set():
            try:
                code = process.wait(timeout=1)
            except subprocess.TimeoutExpired:
                pass
        if code is None:
            process.kill()
            process.wait()
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    verdict = re.search(rf"^TEST {re.escape(test)} (PASS|FAIL)(.*)$", text, re.M)
    if code is None and STOP.is_set():
        passed, reason = False, "stopped at another test's failure"
    elif code is None:
        passed, reason = False, f"wall-clock time-out after {wall_limit} s"
    elif verdict is None:
        passed, reason = False, f"no result line (exit code {code})"
    elif verdict.group(1) == "PASS" and code != 0:
        passed, reason = False, f"PASS printed but exit code {code}"
    else:
        passed = verdict.group(1) == "PASS"
        reason = verdict.group(2).strip(": ")
        if not passed:
            first = re.search(r"ERROR: (.*)$", text, re.M)
            if first:
                reason += f"; first: {first.group(1)[:160]}"
    if passed and test == MARK_DELAY_TEST:
        wanted = {}
        for argument in plusargs.split():
            found = re.fullmatch(r"\+stamp_mark_delay_ps(\d)=(\d+)", argument)
            if found:
                wanted[int(found.group(1))] = int(found.group(2))
        seen = {int(p): int(d) for p, d in MARK_DELAY_LINE.findall(text)}
        if len(wanted) != 4 or seen != wanted:
            passed, reason = False, (f"the RTL did not report the mark delays asked for: asked {wanted}, "
                                     f"reported {seen or 'none'}")
    if expect_fail:
        if passed:
            passed, reason = False, "expected a failure and got a pass"
        else:
            passed, reason = True, f"failed as it must ({reason[:100]})"
    if not passed and STOP_AT_FAILURE:
        STOP.set()
    return label, passed, reason, elapsed


def coverage_exclusions():
    """Lines left out of the measure, as (file, first line text, last line text, reason)."""
    path = ROOT / "tb/coverage_exclusions.txt"
    entries = []
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 4:
            raise ValueError(f"{path}: bad line: {line}")
        entries.append(tuple(fields))
    return entries


def excluded_lines(source, entries):
    """Numbers of the excluded lines of one file. Each entry must name exactly
    one block: a line holding the first text and, within eight lines, the
    first line after it holding the last text."""
    text = source.read_text(errors="replace").splitlines()
    lines = set()
    for name, first, last, _ in entries:
        if source != ROOT / name:
            continue
        blocks = []
        for start, line in enumerate(text):
            if first not in line:
                continue
            for end in range(start, min(start + 8, len(text))):
                if last in text[end]:
                    blocks.append((start + 1, end + 1))
                    break
        if len(blocks) != 1:
            raise ValueError(f"coverage exclusion '{first}' .. '{last}' matches {len(blocks)} blocks of {name}")
        lines.update(range(blocks[0][0], blocks[0][1] + 1))
    return lines


def report_coverage(files, report, minimum):
    """Line coverage of rtl/ over every run, merged by verilator_coverage."""
    if not files:
        print("coverage: no coverage data written")
        return False
    info = report.with_suffix(".info")
    merged = subprocess.run(["verilator_coverage", "--write-info", str(info)] + [str(f) for f in files],
                            capture_output=True, text=True)
    if merged.returncode != 0 or not info.exists():
        print("coverage: verilator_coverage failed: " + merged.stderr.strip()[:300])
        return False
    counts = {}
    source = None
    for line in info.read_text().splitlines():
        if line.startswith("SF:"):
            source = Path(line[3:])
        elif line.startswith("DA:") and source is not None:
            number, count = line[3:].split(",")[:2]
            counts.setdefault(source, {})
            counts[source][int(number)] = counts[source].get(int(number), 0) + int(count)
    rtl = ROOT / "rtl"
    try:
        entries = coverage_exclusions()
        excluded_by_file = {path: excluded_lines(path, entries) for path in rtl.rglob("*.sv")}
    except (OSError, ValueError) as problem:
        print(f"coverage: {problem}")
        return False
    rows = []
    total = covered = dropped = 0
    for path in sorted(rtl.rglob("*.sv")):
        lines = counts.get(path, {})
        excluded = excluded_by_file[path] & set(lines)
        kept = {n: c for n, c in lines.items() if n not in excluded}
        hit = sum(1 for c in kept.values() if c)
        missed = sorted(n for n, c in kept.items() if not c)
        total += len(kept)
        covered += hit
        dropped += len(excluded)
        share = f"{100.0 * hit / len(kept):5.1f}%" if kept else "    -  "
        rows.append(f"{hit:5d} {len(kept):5d} {len(excluded):5d}  {share}  {path.relative_to(ROOT)}"
                    + (f"  missed: {compress(missed)}" if missed else ""))
    missing = [name for name, _, _, _ in entries if not (ROOT / name).exists()]
    if missing:
        print("coverage: excluded lines name missing files: " + ", ".join(missing))
        return False
    percent = 100.0 * covered / max(total, 1)
    summary = f"rtl line coverage {covered}/{total} = {percent:.1f}% ({dropped} lines excluded), bar {minimum:.0f}%"
    header = "  hit lines  excl  share  file (lines with no coverage point, such as assigns, are not counted)"
    report.write_text("\n".join([header] + rows + [summary]) + "\n")
    print(summary + f" (per file in {report})")
    return percent >= minimum


def compress(numbers):
    runs = []
    for n in numbers:
        if runs and n == runs[-1][1] + 1:
            runs[-1][1] = n
        else:
            runs.append([n, n])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in runs)


SEEDS = {}
STOP = threading.Event()
STOP_AT_FAILURE = False


def job_seed(label):
    return SEEDS.get(label, 1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--variant", choices=["A", "B", "both"], default="both")
    parser.add_argument("--set", dest="test_set", choices=["short", "full", "selftest", "rate", "smoke", "power_up"],
                        default="short", help="power_up: random initial values, each test once per init seed")
    parser.add_argument("--netlist", type=Path, help="gate-level netlist to run instead of the RTL (smoke set)")
    parser.add_argument("--test", action="append", help="run only these tests")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=min(15, os.cpu_count() or 4))
    parser.add_argument("--trace", action="store_true", help="build with FST tracing and dump waves")
    parser.add_argument("--no-build", action="store_true", help="reuse the binaries already built")
    parser.add_argument("--coverage", action="store_true", help="measure line coverage of rtl/")
    parser.add_argument("--coverage-minimum", type=float, default=90.0, help="coverage bar in percent")
    parser.add_argument("--plusargs", default="", help="extra plusargs for every test (debug)")
    parser.add_argument("--stop-at-failure", action="store_true",
                        help="end the run at the first failing test (planted faults)")
    parser.add_argument("--random-init", action="store_true",
                        help="build with random initial values (--x-initial unique) instead of zeros")
    parser.add_argument("--init-seed", type=int,
                        help="seed of the random initial values (default: a new one each run)")
    parser.add_argument("--init-seeds", help="comma-separated init seeds, each test run once on each "
                        "(random initial values; the power_up set's default is its own list)")
    parser.add_argument("--stamps", choices=["on", "off"], default="off",
                        help="receive stamps on and one send in four stamped in every test")
    parser.add_argument("--mark-spread-ps", type=int, default=MARK_SPREAD_PS,
                        help="routed spread of the delimiter mark, for stamp_mark_delay")
    options = parser.parse_args()
    global STOP_AT_FAILURE
    STOP_AT_FAILURE = options.stop_at_failure

    build = Path(os.environ.get("BUILD_DIR", ROOT / "build/tb"))
    if not build.is_absolute():
        build = ROOT / build
    build.mkdir(parents=True, exist_ok=True)
    logs = build / "logs"
    logs.mkdir(exist_ok=True)
    if options.coverage:
        for stale in logs.glob("*.dat"):
            stale.unlink()
    variants = ["A", "B"] if options.variant == "both" else [options.variant]
    selftest = options.test_set == "selftest"
    full = options.test_set == "full"
    netlist = options.netlist.resolve() if options.netlist else None
    if (netlist is None) != (options.test_set != "smoke"):
        print("the smoke set runs on a netlist, and only it: give --set smoke with --netlist")
        print("0 passed, 1 failed")
        return 1
    if netlist is not None and len(variants) != 1:
        print("a netlist is one variant: give --variant A or B")
        print("0 passed, 1 failed")
        return 1
    prefix = "selftest_" if selftest else ("netlist_" if netlist else "variant_")
    init_seed = None
    init_seeds = None
    if options.test_set == "power_up":
        options.random_init = True
        init_seeds = POWER_UP_SEEDS
    if options.init_seeds:
        try:
            init_seeds = [int(seed) for seed in options.init_seeds.split(",") if seed.strip()]
        except ValueError:
            init_seeds = []
        if not init_seeds or min(init_seeds) < 1:
            print("--init-seeds takes a comma-separated list of seeds from 1 up")
            print("0 passed, 1 failed")
            return 1
        options.random_init = True
    if options.random_init:
        if selftest or netlist:
            print("random initial values apply to the RTL sets only")
            print("0 passed, 1 failed")
            return 1
        prefix = "random_init_"
        init_seed = options.init_seed if options.init_seed else 1 + int.from_bytes(os.urandom(4), "little") % 2**30
        if init_seeds:
            print("random initial values, seeds " + ",".join(str(seed) for seed in init_seeds))
        else:
            print(f"random initial values, seed {init_seed} (repeat with --init-seed {init_seed})")

    if shutil.which("verilator") is None:
        print("verilator is not on PATH")
        print("0 passed, 1 failed")
        return 1

    started = time.time()
    wanted = set(options.test) if options.test else None
    library, problem = build_refmodel(build)
    # read with the package, so that a commit made during the build cannot
    # part them; without a commit the build_id test finds no plusarg and fails
    head = head_commit()
    build_id, id_problem = build_id_package(build)
    if build_id is None:
        print(id_problem)
        print("0 passed, 1 failed")
        return 1
    binaries = {}
    primitives = None
    if library is None:
        print(problem)
    build_jobs = max(1, options.jobs // (len(variants) + 1))
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(variants) + 1) as pool:
        futures = {}
        for variant in variants:
            name = prefix + variant
            binary = build / name / "obj/tb_sim"
            if options.no_build:
                futures[variant] = None
                binaries[variant] = binary if binary.exists() else None
            elif library is not None:
                futures[variant] = pool.submit(verilate, name, build, library, build_id, variant == "B", selftest,
                                               options.trace, build_jobs, options.coverage, netlist,
                                               options.random_init)
        run_primitives = (options.test_set in ("short", "full") and "A" in variants
                          and (not wanted or "ecp5_models" in wanted))
        prim_future = None
        if run_primitives and options.no_build:
            primitives = build / "primitives/prim_sim"
            primitives = primitives if primitives.exists() else None
        elif run_primitives:
            prim_future = pool.submit(build_primitives, build, build_jobs)
        for variant, future in futures.items():
            if future is not None:
                binaries[variant] = future.result()
        if prim_future is not None:
            primitives = prim_future.result()
    for variant in variants:
        if binaries.get(variant) is None:
            name = prefix + variant
            print(f"build of {name} failed, see {build / ('build_' + name + '.log')}")
    print(f"build finished in {time.time() - started:.0f} s")

    jobs = []
    for variant in variants:
        for name, sets, allowed, plusargs, limit_us in TESTS:
            if wanted and name not in wanted:
                continue
            if options.test_set == "smoke":
                if name not in SMOKE:
                    continue
            elif options.test_set not in sets.split() and not (selftest and ("short" in sets.split() or wanted)):
                continue
            if variant not in allowed or (selftest and name in SELFTEST_SKIP):
                continue
            # the stamp tests set TIME_CONTROL and the latencies themselves
            if options.stamps == "on" and (name.startswith("stamp_") or name == "rate_stamp_peak"):
                continue
            if selftest:
                # the behavioural card has no input delay search, so a
                # fraction of a bit of lane skew would close its eye
                plusargs = re.sub(r"\+link_skew_fraction=\S+", "", plusargs)
            stamps = options.stamps == "on"
            log = logs / f"{prefix.replace('variant_', '')}{'stamps_' if stamps else ''}{variant}_{name}.log"
            # a full-set test named in a self-test run keeps its full size
            run_full = full or (selftest and sets.split() == ["full"])
            extra = plusargs + (" +full" if run_full else "") + f" +seed={options.seed} {options.plusargs}"
            if stamps:
                extra += " +stamps"
            if name == MARK_DELAY_TEST:
                delays = mark_delays(options.seed, options.mark_spread_ps)
                extra += "".join(f" +stamp_mark_delay_ps{port}={delay}" for port, delay in enumerate(delays))
            if head:
                extra += f" +build_id={head}"
            if options.trace:
                extra += " +trace"
            if options.coverage:
                extra += f" +verilator+coverage+file+{log.with_suffix('.dat')}"
            limit = limit_us * (8 if run_full else 1)
            label = f"{variant} {name}" + (" (stamps on)" if stamps else "")
            # The wall-clock limit only catches a hang. Under a load of 40 to 60 the
            # two longest short tests took 820 to 888 s and then over 900 s.
            wall = 3600 if full or options.test_set in ("rate", "smoke") else 1800
            if init_seeds:
                for seed in init_seeds:
                    seeded = f"{label} (init seed {seed})"
                    SEEDS[seeded] = seed
                    jobs.append((seeded, binaries.get(variant), name, extra, limit,
                                 log.with_name(f"{log.stem}_init{seed}.log"), wall, False))
                continue
            # each test gets its own initial values, all derived from the run's seed
            SEEDS[label] = init_seed + len(jobs) if init_seed else options.seed
            jobs.append((label, binaries.get(variant), name, extra, limit, log, wall, False))
        if selftest and not wanted:
            for index, (name, plusargs, what) in enumerate(NEGATIVE):
                label = f"{variant} negative {name} ({what})"
                log = logs / f"selftest_{variant}_negative_{index}.log"
                jobs.append((label, binaries.get(variant), name, plusargs + f" +seed={options.seed}", 1500,
                             log, 900, True))
    if run_primitives:
        jobs.append(("ecp5_models", primitives, "ecp5_models", "", 100, logs / "ecp5_models.log", 300, False))

    # Longest first, by the simulated-time limit, so that the run does not
    # end on one long test started last.
    jobs.sort(key=lambda job: -job[4])

    passed = failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for label, ok, reason, elapsed in pool.map(simulate, jobs):
            if ok:
                passed += 1
                print(f"PASS {label} ({elapsed:.0f} s)" + (f": {reason}" if reason else ""))
            else:
                failed += 1
                print(f"FAIL {label} ({elapsed:.0f} s): {reason}")
            if options.test_set == "rate":
                log = next((job[5] for job in jobs if job[0] == label), None)
                if log is not None and log.exists():
                    for line in log.read_text(errors="replace").splitlines():
                        if line.startswith("RATE "):
                            print("  " + line[5:])
            sys.stdout.flush()
    if not jobs:
        print("no test selected")
        failed += 1
    if options.coverage and not report_coverage(sorted(logs.glob("*.dat")), build / "coverage.txt",
                                                options.coverage_minimum):
        failed += 1
    print(f"total time {time.time() - started:.0f} s, logs in {logs}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
