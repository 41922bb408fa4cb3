#!/usr/bin/env python3
"""Summary of the crossing probe (make eco2-probe): the BIST_CYCLES reads, the BIST_CTRL reads and the wait states
of every APB transfer of release 1.2's bench with eco/eco2/probe/crossing.patch applied.

A transfer counts as steady when no reset pin was low at a falling pclk edge during it and both reset pins rose
more than SETTLE core cycles before it completed, so that the APB slave had left its reset (it runs again from
the fifth or sixth pclk edge after presetn rises). The probe asserts nothing: this script prints what the logs
hold, and stops with an error on a missing log, a missing kind of probe line or a line that it cannot parse.
"""
import re
import sys
from pathlib import Path

SETTLE = 100  # core cycles, about 12 pclk periods
NQ = 48       # NUM_QUEUES of the release


def crossing(addr, write):
    """True for an access that the register map sends to the core: CPL_ERR, BIST_CTRL writes, DESC_CTRL and the
    owner halves, QSTATUS, and QCREDIT reads of a queue below NQ. Every other access, refused or not, is answered
    on the pclk side."""
    if addr & 3:
        return False
    queue = (addr >> 2) & 63
    if 0x400 <= addr < 0x800:
        return ((addr >> 2) & 3) != 1 and ((addr >> 4) & 63) < NQ
    if 0x800 <= addr < 0x900:
        return queue < NQ
    if 0xA00 <= addr < 0xB00:
        return not write and queue < NQ
    return addr == 0x008 or (addr == 0x010 and write)


WAIT = re.compile(r"^PROBE wait (\d+) addr ([0-9a-f]{3}) write ([01]) err ([01]) reset ([01]) cycle (\d+) "
                  r"since_rst (\d+) since_preset (\d+)$")
CYCLES = re.compile(r"^PROBE bist_cycles_register (\d+) measured (\d+)$")
CTRL = re.compile(r"^PROBE (bist_ctrl_read|cpl_err_read) (core_up|core_in_reset) data ([0-9a-f]{8}) err ([01]) "
                  r"aborted ([01])$")


def main(folder):
    logs = sorted(Path(folder).glob("test=*.log"))
    if len(logs) != 12:
        sys.exit(f"expected 12 run logs in {folder}, found {len(logs)}")
    steady = {"pclk-side": [], "core-register": []}
    near = []
    registers = set()
    measured = set()
    reads = []
    for log in logs:
        for line in log.read_text().splitlines():
            if not line.startswith("PROBE"):
                continue
            if m := WAIT.match(line):
                wait, addr, write, _err, reset, _cycle, since_rst, since_preset = m.groups()
                core = crossing(int(addr, 16), write == "1")
                entry = (int(wait), log.name, line)
                if reset == "0" and int(since_rst) > SETTLE and int(since_preset) > SETTLE:
                    steady["core-register" if core else "pclk-side"].append(entry)
                else:
                    near.append(entry)
            elif m := CYCLES.match(line):
                registers.add(int(m.group(1)))
                measured.add(int(m.group(2)))
            elif m := CTRL.match(line):
                reads.append(line)
            else:
                sys.exit(f"{log.name}: unparsed probe line: {line}")
    if not steady["pclk-side"] or not steady["core-register"] or not near:
        sys.exit("a class of transfers has no probe line")
    if not registers or len(reads) != 3:
        sys.exit(f"BIST_CYCLES reads: {len(registers)} values, BIST_CTRL probe reads: {len(reads)} of 3")
    print(f"BIST_CYCLES read after every pass: {', '.join(map(str, sorted(registers)))}; "
          f"the bench's count from the start write to done: {min(measured)} to {max(measured)}")
    for line in reads:
        print(line.removeprefix("PROBE "))
    for kind in ("pclk-side", "core-register"):
        worst = max(steady[kind])
        print(f"steady {kind} transfers: {len(steady[kind])}, most wait states {worst[0]} ({worst[1]}: "
              f"{worst[2].removeprefix('PROBE ')})")
    worst = max(near)
    print(f"transfers near or during a reset: {len(near)}, most wait states {worst[0]} ({worst[1]}: "
          f"{worst[2].removeprefix('PROBE ')})")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: probe_summary.py SIM_FOLDER")
    main(sys.argv[1])
