r17: top on a 54 um spine, to a routed layout
=============================================

The top was rebuilt from its floorplan on the views of the slice of run r15
(signed off in run r16), on the RTL of commit 647f41e and the synthesized
netlist of run r14, with the spine raised from 37.8 um to 54.0 um (this
run's commit).

Why the spine is taller
-----------------------

Run r14's first global route left 613 overflow (20 iterations) over the
west column. A usage map read from that run's global-route database (3
overflow iterations) showed the spine's horizontal layers full along its
whole length, not only at the walker: in the spine, M2 used 89% and M4 87
to 89% of their capacity, M6 64 to 73%, with overflow on M2, M4 and M6 at
x 100 to 175 um. Over the slices the abstract leaves M2 to M5 closed, and
the free M6 of the bands was hardly used away from the spine edge. The
spine's height had been set by the 651 stream pins of the east edge
(37.71 um); the bus estimate asks for only 17.9 um, since it counts the M6
bands, and leaves out the spine cells' own wiring.

Three placements of the same netlist on the final slice views were routed
once each with 3 overflow iterations and no repair, outside the flow, to
choose the height (ideal clocks, global-route parasitics at SS)::

  spine     overflow (first route)             setup WNS    route time
  37.8 um   159 (M2 15, M3 56, M4 12, M6 46)   -199.3 ps    223 s
  48.6 um    61 (M3 48, M5 7, M2 5, M7 1)       -81.0 ps     80 s
  54.0 um    85 (M3 71, M5 8, M2 6)             -53.6 ps     74 s

At 48.6 and 54.0 um the overflow left is on M3 only, one track at a time,
in columns 10.8 um apart, beside the spine's supply straps. The 54.0 um
spine was taken because the clock tree and the hold buffers still had to
be added; its utilization is 18.0% after placement. The die grows from
744.606 x 433.080 to 744.606 x 449.280 um, and the floorplan check's
utilization window moves with the core (now 85.9 to 86.9%).

Placement
---------

From ``reports/place.rpt``::

  instances 62133 (cells 50144, taps 11981, slices 8)
  spine 54.00 um high, 40092.1 um2, utilization 18.0%
  setup WNS 11.6 ps, TNS 0.0 ps at SS
  hold WNS 11.4 ps at SS
  unit u_srh_walker: 7712 cells, x 35.6 / 61.7 / 95.4 um

The floorplan check passes (23 items, utilization 86.20%, widest channel
11.23 um).

Clock tree
----------

From ``reports/cts.rpt``::

  setup WNS -136.6 ps, TNS -330.0 ps at SS, 165.8 ps at FF
  hold WNS 6.0 ps at SS, 9.6 ps at FF
  hold WNS with scan_en at 1 35.9 ps at SS, 10.3 ps at FF
  instances 76046, slew violations 27
  config clock: 14 delay stages, core mean less config mean 343.8 ps before, 0.3 ps after at SS

The clock-gate balance delayed eight gates by one or two stages. The hold
passes inserted 2, then 774 buffers (run r14: 15,576 and 892). Setup
misses at the end of the stage are the key bridge's ``key_data`` registers
(-136.6 ps on ``key_data[21]``, eight endpoints, TNS -330.0 ps).

Six slices lie within 15 ps of their column's exchange registers at the
end of the stage (pin plus 238.0 ps of insertion, less the registers'
mean). Slices 3 and 7, in the east column, are 103.1 ps late: the
ungated tree nets near them arrive at 487 ps or later, while their target
is 509.5 ps at the pin, and the feed chosen (``net27734``, 386 um away)
was estimated at 475 ps and measured at 612.6 ps.

A trial outside the flow chose the feeds once more on the stage's
database, connecting each of the eight best-ranked candidates and keeping
the measured best: slice 3 came to 576.2 ps (67 ps late) and slice 7 to
514.4 ps, but on a feed 371 um away. That was not taken into the flow in
this run.

Global route
------------

The first route after the clock tree, with its 20 overflow iterations,
left no overflow and read on global-route parasitics (``grt_first.rpt``)::

  setup WNS -104.8 ps, TNS -15904.6 ps at SS, 90.9 ps at FF
  hold WNS -30.5 ps at SS, -44.1 ps at FF
  hold WNS with scan_en at 1 -12.4 ps at SS, -32.3 ps at FF
  instances 76046, slew violations 726

Slew and setup repair on those parasitics, with the router updating each
change, took 3 rounds in 113 s and stopped at -78.8 ps on five endpoints
(register-file counter gate enables and two key bridge registers). The
stage of commit b3282c5, without hold repair, ended there in 6.5 minutes.
Hold repair was then put back into the stage. With the router updating each
change it printed no line in 9 minutes and was stopped; it now runs on the
global-route parasitics written as SPEF and read back, with the changed nets
estimated from placement, and inserted 6,158 hold buffers for 3,163
endpoints in about 10 minutes. The incremental route that closes the stage
left no overflow. From ``reports/grt.rpt``::

  setup WNS -83.0 ps, TNS -29701.8 ps at SS, 169.3 ps at FF
  hold WNS 12.3 ps at SS, 8.4 ps at FF
  hold WNS with scan_en at 1 12.4 ps at SS, 10.9 ps at FF
  instances 82265, slew violations 37
  global route overflow: 0 congested cells at the first route, 0 at the last

The hold buffers cost setup TNS (-0.9 ns before them, -29.7 ns after). The
worst endpoints are now the output stage's ``m_res_tdata`` registers at
-83.0 ps; on one of them, read on a reloaded copy of the database (whose
wires were then estimated without the global routes, so the slack read
there is not the stage's), the path from the ``m_res_tready`` port runs through
four hold buffers of about 175 ps at SS before the output stage's logic.
The port's minimum input delay is the specification's 0 ps from the clock
of the register nearest the mean, so hold there asks for delay that setup
then lacks (see the open items).

Detailed route
--------------

The detailed route of commit 6c47610 (8 threads, at most 30 iterations)
started at 19:32 on the stage's guides. Markers after each iteration, with
its time::

  iteration    0       1       2      3      4      5      6      7
  markers   67548   24748   22171   8526   6441   5531   4795   4328
  minutes      26      20      15     15     13     10     10     11

The router's report after iteration 5 places 5,531 markers almost all in
the spine: 4,082 at x 0 to 50 um (3,854 of them within 10 um of the west
edge, most on M2 to M4, end-of-line keep-outs and shorts), 325 at x 50 to
100 um on the SRH walker's cells, and about 1,050 at x 475 to 520 um on
``g_merge[2]``. Read on the global-route database, these are the densest
parts of the spine: 5 um squares at the west edge hold cells over 99% of
their area with 1,045 to 1,166 pins each, and 4,009 of the layout's hold
buffers lie within 15 um of that edge, most of them on the ``s_hdr_``
inputs.

The hold buffers at those ports were inserted by the global-route stage's
hold repair (traced back from the buffer inputs within 15 um of the west
edge: 2,738 to ``s_hdr_tdata``, 436 to ``s_hdr_tkeep``, 361 to
``s_hdr_tuser``, 8 to ``s_hdr_tlast`` and ``s_hdr_tvalid``, 466 to
registers and gates).

Trials for the next run
-----------------------

Both ran outside the flow, in copies of the checkout, on this run's
placement or floorplan.

- HB delay cells in the top's hold passes, as in the slice (clock tree and
  global-route stages run again on this run's placement). The global-route
  stage ended with 72,968 instances (this run: 82,265), setup WNS
  -111.8 ps with TNS -8,088.6 ps (this run: -83.0 ps, -29,701.8 ps), and
  1,503 hold cells within 15 um of the west edge (this run: 4,009), which
  no longer holds the densest 5 um squares. But hold was not met: each hold
  pass stopped at ``u_srh_walker/sid_equal[10]`` (``RSZ-0064``, unable to
  repair within margin) and left -124.3 ps at SS and -132.7 ps at FF. The
  same endpoint is the worst at the start of this run's hold pass too.
- The same with a second round of hold passes without the HB cells after
  the first (commit 0c29d8d, clock tree and global-route stages run
  again on this run's placement). After the clock tree: hold +5.3 ps at SS
  and +9.6 ps at FF, setup -134.4 ps, 70,142 instances (this run: 76,046).
  At the end of global route, with no overflow::

    setup WNS -73.6 ps, TNS -6567.2 ps at SS, 157.7 ps at FF
    hold WNS 10.9 ps at SS, 8.7 ps at FF
    hold WNS with scan_en at 1 36.6 ps at SS, 10.5 ps at FF
    instances 73138, slew violations 57

  with 1,537 hold cells within 15 um of the west edge (this run: 4,009).
  The flow takes this from that commit on; its detailed route has not run.
- A placement padding of one site on each side of every top cell left the
  densest 5 um squares as they were (48 over 60% of their area, against 47
  without it); the clock tree stage ran on it without the segmentation
  fault of run r14's lower-density trial.

Functional checks
-----------------

``signoff run --only lock,design,bench,coverage,mutants`` on this commit
(output in its own folder) passes all five: lock 2 of 2, design 14 of 14,
bench 15 of 15 (``bench_packet_interval_cycles`` 12.37), coverage 3 of 3,
mutants 2 of 2. The layout checks were not run, since no routed top
exists.

Open
----

- The detailed route had not converged when the session's time ran out
  (see its table); it was stopped, so no routed database, GDS or full
  sign-off run of the top exists. Its markers sit where the hold buffers of
  the input ports clump at the west edge, at the walker and at
  ``g_merge[2]``.
- Hold at the stream ports. The port registers are clocked at the mean
  after the tree: on the clock tree database with placement parasitics the
  input stage's 1,287 registers average 758.5 ps at SS, the output stage's
  1,967 average 744.7 ps, all 10,001 core registers 756.3 ps. The hold
  demand at the ports comes from the specification's 0 ps minimum input
  delay, counted from the register nearest that mean, with the 5% early and
  late derates on two clock paths of about 750 ps that share only the root.
  The hold pass met it with chains of BUFx2 (four on the ``m_res_tready``
  path read at global route), which clump at the west edge. The top's hold
  passes now use the HB delay cells first, as the slice's do (see the
  trials); that flow has not been routed yet.
- Slices 3 and 7 are clocked 103.1 ps late after the clock tree (see
  there).
- The top ECO stage is out of the chain to finishing; it routes every net
  again.
