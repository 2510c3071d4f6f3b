Verification
============

The top-level testbench ``piccolo_hmac_tb`` drives ``piccolo_hmac`` at its
ports only and checks every result against the reference model. It was
written from "Interface" and not from the RTL. The model computes, for each
header, descriptor and key table, the verdict, the returned beats and the job
word, and its own tests compare its HMAC with Python's ``hmac`` module. Case
sets are generated from the model with fixed seeds into ``tests/cases``, and
the bench reads them with ``$readmemh``.

The scoreboard checks that every accepted header returns once, in order,
beat for beat, with its descriptor and the expected verdict (or the
alternative where "Interface" leaves the order free). It also checks the
AXI4-Stream hold rules on ``m_res_``, that no port accepts a transfer while
the logic behind it is in reset, and every register response. Each run has
a watchdog and ends with ``BENCH PASS`` only when every check passed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it drives
   * - ``sustained``
     - Four-SID 512-byte headers as fast as they are accepted. Prints
       ``FIGURE packet_interval_cycles``, the mean interval between result
       last beats over results 48 to 251. Then slot reuse after the last
       context's verdict.
   * - ``peak_workload``
     - Sixteen-SID headers with random addresses and keys over all 64
       entries, streams at full rate. This run gives the activity for power.
   * - ``mixed``
     - Headers of one to eight beats, short behind long.
   * - ``malformed``
     - Every drop reason, HMAC TLV lengths 6, 7, 14, 22, 30, 38 and 39, the
       destination address rule, the walk bound, a header of more than eight
       beats, ``tkeep`` with holes, and every IPv6 and SRH offset mod 64.
   * - ``keyrace``
     - Entry rewrites (same ID and new ID at a used index) with lookups
       staggered over the 17 writes, and an update cut by ``cfg_rst_n``.
   * - ``backpressure``
     - Random ``m_res_tready``, and one- and two-cycle ready patterns aimed
       so that a header arrives in the slice that is sending.
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic and at its minimum length, accesses in
       the first cycle after it, a half-sent header abandoned by the parser,
       and the first header after the tag clear.
   * - ``cfg_reset``
     - ``cfg_rst_n`` alone in mid-traffic and in mid-update, at its minimum
       length, and ``CORE_RESET`` kept through it.
   * - ``both_resets``
     - Both resets at their minimum lengths, and each reset started in every
       cycle of a key write crossing.
   * - ``registers``
     - Register map, every ``SLVERR`` case, unaligned addresses,
       ``COUNTER_CLEAR`` beside a counted header, and a ``STATUS`` read and
       write together.
   * - ``short_headers``
     - Two-beat headers with ``m_res_tready`` low until every slot is full,
       then bunched outer hashes in one slice.

All runs take about 10 s together in Verilator. The slice is tested where it
stands, and its own sign-off configuration runs the same eleven runs.

Mutants and coverage
--------------------

Figures from the runs at commit 76980b6 and later, with ``signoff run
--only mutants`` and ``--only coverage``.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all modules
     - Mutants caught, control
     - Line coverage
     - Branch coverage
   * - ``piccolo_hmac``
     - 29 of 30
     - 18 of 20
     - 100%
     - 99.58%
   * - ``hmac_slice``
     - 30 of 30
     - 18 of 20
     - 100%
     - 100%

Survivors that no test at the ports can catch, with the reason:

- ``context_idle`` stuck at 1 in a slice context. The context's own running
  flag falls on the same edge as the engine's busy flag, so the signal is
  redundant in every reachable state.
- ``field_full`` inverted in ``registers_free`` of a slice context. It
  matters only when the HMAC field arrives after the outer digest, which
  would need the ROB port blocked for about 130 cycles, while credits limit
  the writes to 64 cycles.
- ``key_ready`` of slice 0 stuck at 1. All slices leave reset on the same
  cycle and finish their tag clear together, so ``CORE_READY`` does not
  change.
- ``key_result_valid`` inverted in the key verdict of a slice context, and
  ``fetch_grant`` stuck at 1 in a context's fetch. The first needs two
  back-to-back lookups with different verdicts in one context, and the
  second only takes a context out of service, which lowers throughput.
- The skid buffer's room constant in the slice output. It lowers the
  throughput (12.37 to 13.99 cycles per header) and loses no beat, so the
  sign-off goal on ``packet_interval_cycles`` catches it and the bench does
  not.

Two top branches stay uncovered and look unreachable within the contract: a
stale acknowledge after a long config reset in the AXI4-Lite slave, and the
saturation of the walk position above 1023.

Coverage is part of ``make ci`` from RTL freeze on. ``make coverage`` runs
``signoff run --only coverage`` at both levels, each into its own folder
under ``build/signoff``. The check builds the bench with coverage and
repeats all eleven runs, which takes about 1.8 minutes per level on one
core, so it adds about 3.6 minutes to the CI time.

Own checks
----------

These cover what the sign-off command does not. Each has a test in
``tests/own_checks`` that feeds it a bad input and expects it to fail.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
   * - Floorplan and scan targets on the placed slice
     - ``make floorplan-check``
   * - Flow log gates (unmatched constraints, unconstrained endpoints, errors)
     - ``make flow-gates``
   * - Scan shift through every chain
     - ``make scan-shift``
   * - Four-state reset simulation in Icarus
     - ``make four-state``
   * - SLVT share
     - ``make slvt-share``
   * - Clock-tree slew against the SDC's clock-path limit
     - ``make clock-slew``
   * - Flat timing over both levels
     - ``make flat-timing``
   * - Static IR drop of both levels added per rail
     - ``make ir-sum``

``make signoff`` runs every check in this table after the sign-off runs of
both levels. On the routed slice the scan shift passes on its chain of
14,914 flops (final netlist of run r10), the four-state simulation passes on the
frozen RTL, and the SLVT share is 21.96% of standard cells (run r10). Flat
timing, the IR sum and the top's scan shift need the routed top, which does
not exist yet, so they have not run and fail in ``make signoff``.
