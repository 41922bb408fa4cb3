probe-1
=======

``make eco2-probe`` at commit 26f15f8: release 1.2's bench (release 1.1's sources with
``eco/eco2/*.patch``) with ``eco/eco2/probe/crossing.patch``, the twelve runs in Verilator, all BENCH PASS, then
``tb/probe_summary.py``. The probe prints; it asserts nothing, and it is not part of ``make ci``.

Summary, as printed::

  BIST_CYCLES read after every pass: 5122; the bench's count from the start write to done: 5178 to 5179
  bist_ctrl_read core_up data 00000000 err 0 aborted 0
  bist_ctrl_read core_in_reset data 00000000 err 0 aborted 0
  cpl_err_read core_in_reset data 00000000 err 1 aborted 0
  steady pclk-side transfers: 4418, most wait states 0
  steady core-register transfers: 3046, most wait states 4
  transfers near or during a reset: 563, most wait states 6

- BIST_CYCLES read 5,122 after each of the 21 passes of the ``bist`` run, with and without a stuck bit, while the
  bench's ``bist_cycles`` (start write to the STATUS read that shows the pass done) was 5,178 or 5,179.
- A BIST_CTRL read returned 0 without wait states and without PSLVERR, with the core up and with ``rst_n`` held
  low; a CPL_ERR read beside it, in the same reset, ended with PSLVERR.
- Steady transfers are those with no reset pin low during them that completed more than 100 core cycles after both
  reset pins last rose. The worst core register access among them took 4 wait states (a DESC_CTRL write in
  ``workload``). The bench's APB master leaves an idle cycle between transfers, so no transfer was set up right
  behind a core transfer, which is the case that reaches the bound of 5 (Design plan, Clocks and crossings).
- All 63 transfers with 6 wait states completed within 100 core cycles after ``presetn`` rose: their setup phase
  came before the APB slave ran again.
