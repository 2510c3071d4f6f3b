r15: slice, second round of the second ECO
==========================================

The layout of run r13 (``5_eco_timing.odb``) was taken through the same
ECO once more as its second round (commit c095e0b, ``ECO_ROUND=2``), whose
only difference is a hold margin of 12 ps instead of 8, then finished and
signed off in full with ``--record`` (``signoff run signoff/hmac_slice.toml
-j 6 --out build/signoff/hmac_slice_r15 --record``). Earlier stages were not
run again. The round ran on the script as committed in c095e0b; commit
601e652 has since moved its extraction and report line into shared
procedures without running it.

The round
---------

Its report (``reports/eco_timing2.rpt``)::

  before: setup WNS 1.1 ps, TNS 0.0 ps at SS; hold WNS 12.7 ps at SS, -4.9 ps at FF with scan_en at 0, 15.2 ps at SS, -4.9 ps at FF at 1
  port registers: 2565, mean clock 389.0 ps at SS, 0 moved
  reroute: 2365 cells changed on 5613 nets, 80588 routed nets opened again along their guides
  after: setup WNS 2.2 ps, TNS 0.0 ps at SS; hold WNS 22.2 ps at SS, 10.3 ps at FF with scan_en at 0, 36.2 ps at SS, 12.3 ps at FF at 1
  0 DRC markers, 0 antenna violations, 1 detailed route runs
  instances 83896

No clock net was over the slew limit and no port register more than 30 ps
late, so the clock steps changed nothing. Setup repair resized 11 cells
(10 threshold swaps) and cloned one; hold repair added 987 buffers. The
detailed route took 37 minutes on 8 threads.

The finish report counts 83,896 instances (80,237 cells, 3,654 taps,
5 macros), utilization 54.90% and 17,240 SLVT cells, 20.5% of instances.

Own checks on this layout
-------------------------

- SLVT share (``scripts/check_slvt.tcl`` on ``6_final.odb``): 17,240 of
  80,187 standard cells, 21.50%, against at most 35%.
- Scan shift (``make scan-shift-slice`` on ``6_final.odb``): the one chain,
  ``scan_in`` to ``scan_out`` through 15,038 flops with 15,038 inversions,
  shifts a 15,294-bit pattern correctly in 30,332 cycles (15,295 bits
  checked).

Sign-off
--------

``SIGNOFF FAIL``: 26 checks pass, and ``slack`` fails only on its pending
row, which this run made obsolete: every measured item of it passes.

- Setup +2.2 ps at SS (``context_unit[0]`` to an engine context register),
  hold +10.2 ps at FF in both modes (``in_data[444]`` to the reorder
  buffer), +22.2 ps at SS.
- ``clocks``: port skew 37.2 ps against 42 ps, clock slew at most 59.0 ps
  against 60 ps at TT, skew 86.1 ps, latency 358.5 ps at SS.
- ``ir`` 0.49% on the worse rail, ``power`` 22.97 mW, utilization 54.90%.

The row was then removed and the command run again in full on the same
layout as run r16.

The clock-slew script (``scripts/clock_slew.tcl``, the slice half of
``make clock-slew`` with the parasitics of this run) found no clock-path
slew limit in the slice's ``func`` and ``shift`` SDC and measured nothing;
sign-off's own clock slew check passed (59.0 ps against 60 ps at TT).

r16: the same sign-off again
----------------------------

With the obsolete pending row removed and nothing else changed, ``signoff
run signoff/hmac_slice.toml -j 6 --out build/signoff/hmac_slice_r16
--record`` on this layout gave::

  SIGNOFF PASS hmac_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice now has no pending row. Its figures in ``runs/signoff.csv`` are
this run's.
