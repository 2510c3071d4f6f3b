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
       last beats over results 48 to 251, and fails above the
       specification's 13.0 cycles. Then slot reuse after the last context's
       verdict.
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

Figures from ``signoff run --only mutants`` and ``--only coverage`` at
commit b5e4086.

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants caught, all modules
     - Mutants caught, control
     - Line coverage
     - Branch coverage
   * - ``piccolo_hmac``
     - 28 of 30
     - 18 of 20
     - 100% (1,141 lines)
     - 99.60% (498 of 500)
   * - ``hmac_slice``
     - 30 of 30
     - 19 of 20
     - 100% (641 lines)
     - 100% (291 branches)

At the slice, two mutants of all modules and one of control are set aside
by rule. The sustained run catches ``fetch_grant`` stuck at 1 in one
context, which takes that context out of service and raises the packet
interval to 16.31 cycles.

Survivors that no test at the ports can catch, with the reason:

- ``context_idle`` stuck at 1 in one context of an engine. The context's own
  ``running`` flag rises and falls on the same edges as the engine's
  ``busy`` flag for that context, so the signal is redundant in every
  reachable state.
- The room constant of the output stage of one slice, lowered from three
  places to two. That slice then reads fewer beats ahead, which only adds
  idle cycles inside its headers, as "Interface" allows (section "Result
  stream"). The sustained run measures 12.40 cycles per header with it and
  12.37 without, both within the specification's limit of 13.0. The same
  change in every slice gives 13.99, and the sustained run fails.
- ``field_full`` inverted in ``registers_free`` of a slice context. While
  the HMAC field is loaded, it only delays the next key lookup by one cycle.
  It changes a verdict only if the field is still not loaded when the outer
  digest is done, 132 cycles after the outer start. The field read waits
  only behind ROB writes, output reads and the fetches of lower contexts.
  The eight slots limit writes and reads together to 112 cycles in that
  time, and even that needs seven older headers of the slice to leave in a
  row and seven new ones to arrive in a row. No sequence at the ports has
  been found that holds the field read back for the whole outer hash.
- ``key_ready`` stuck at 1 in the key store of slice 0. Slice 0 is in the
  first column of the reset pipeline, so its tag clear ends before those of
  columns 1 to 3, and ``CORE_READY`` follows the last of them. No header or
  key write reaches the slice before ``CORE_READY`` rises, and the lookup
  gate that also reads the flag never meets a request during the clear.
- ``key_result_valid`` inverted as the load condition of
  ``key_verdict_slot`` in a slice context. The register then loads
  ``hash_slot`` in every cycle but that of the lookup result. ``hash_slot``
  changes only when the context claims a job, which it cannot do between a
  lookup and the grant of its key verdict. The register therefore holds the
  right slot whenever it is read.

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
   * - Scan shift through every chain, in Verilator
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
   * - Every n-well of each level's GDS reaches a tap
     - ``make well-taps``

The scan shift runs the final netlists in Verilator, which has no unknown
value. The model is therefore built once and run three times, with every
flop, latch and undriven net starting at zeros, at ones and at random
values, and each run must shift the pattern through every chain with its
counted length and inversions. A net with two drivers fails before the
build. The n-well check stands in for the sign-off lvs item on wells at the
top (see ``signoff/pending``). It merges the n-well layer over the whole
hierarchy and counts a tap by its n+ contact in the well, wherever the tap
cell sits.

``make signoff`` runs these checks beside and after the sign-off runs of
both levels. On the routed slice of run r15 the scan shift passes on its
chain of 15,038 flops and the SLVT share is within its limit (21.50%), the
clock-slew script finds no clock-path slew limit in the slice's SDC and so
measures nothing there, and the four-state simulation passes on the RTL of
commit 647f41e and on the registered-ready output stage of commit 868efad.
On the slice rebuilt in run r20 the scan shift passes again from three
initial states and the SLVT share is 21.51%, and after the last ECO of run
r23, which signed the slice off, 21.47% with the scan shift passing again.
On the routed top of run r18 the scan shift passes through all nine chains
(11 min 33 s for both levels, against about 4.6 hours in Icarus), every
n-well reaches a tap (5,796 of 5,796), and flat timing and the IR sum fail
(see ``signoff/pending``).
On the finished top of run r28 with the slice of run r23, the scan shift
passes through all nine chains from zeros, ones and random values, the
four-state simulation passes, the SLVT share is 18.95% at the top, every
n-well reaches a tap in both GDS, and each ``scan_in`` reaches only its
slice pin or one SI pin behind ``scan_en``. Flat timing reads func setup
-390.0 ps at SS, as sign-off does, and func hold -2.4 ps at FF. It showed
that the slice's timing views had been written without the slice's wires
(see run r28's record). In ``shift`` the same session left 25,635 of the
top's 26,807 endpoints untimed, because the clock gates' arcs are
disabled in OpenSTA when their SE input is held at 1, and still passed.
The check now sets the gates' SE pins don't-care ahead of the SDC and
fails on any endpoint that has neither a setup nor a hold slack, listing
those held at a constant or cut off by one (commit 23b14d3). On run r28 it
then times 270,734 of 401,323 endpoints in ``shift``, leaves none untimed,
and reads shift hold -0.7 ps at FF, as sign-off does with the rewritten
slice views.
