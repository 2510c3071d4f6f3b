r14: top rebuilt on the slice views of run r11
==============================================

The top was rebuilt from synthesis in the default build folder on the RTL
of commit 647f41e and on the views of the slice of run r11, whose outline is
eight rows taller than r10's. Floorplan, placement and the clock tree ran on
the flow of commit 90e0314 (the clock tree stage with two report lines more
than that commit, added before it ran, which read the slice balance once
more at the end). The global-route stage ran with its hold pass removed
(commit 454e95b). It was stopped in its slew repair, so no global-route
database, routed database, GDS or sign-off run of this top exists.

Floorplan and placement
-----------------------

Die 744.606 x 433.080 um, the eight slices in two rows with the spine
between them 37.80 um high. Placement read (ideal clocks)::

  instances 61168 (cells 50169, taps 10991, slices 8)
  spine 37.80 um high, 28064.5 um2, utilization 26.4%
  scan flops 10116, chain 8 10100 long
  setup WNS 0.1 ps, TNS 0.0 ps at SS
  hold WNS 11.8 ps at SS

The bump map and the power sources were regenerated from this floorplan and
committed with it. The floorplan check (``make top-floorplan-check``) passes
on this placement: 23 items, the widest channel between slices 11.23 um.

Clock tree
----------

From ``reports/cts.rpt``::

  setup WNS -113.9 ps, TNS -49852.0 ps at SS, 67.6 ps at FF
  hold WNS -0.3 ps at SS, 8.4 ps at FF
  hold WNS with scan_en at 1 25.3 ps at SS, 10.3 ps at FF
  instances 79406, slew violations 47
  slice clock insertion 238.0 ps (view)
  config clock: 12 delay stages, core mean less config mean 301.6 ps before, 6.4 ps after at SS

The hold passes inserted 15,576 and then 892 buffers and stopped short of
their margin (``RSZ-0064``). Each slice's clock pin, plus the 238.0 ps of
insertion that its view gives, now lies 0.1 to 27.2 ps before the mean
clock of the 1,386 broadcast and merge registers of its column, read on the
final database of the stage; run r12 had clocked five slices 80 to 185 ps
late by the targets it printed, which were read before the stage's repairs.

All of the 200 worst setup endpoints are output registers of
``u_output_stage`` capturing from ``m_res_tready``. The worst path
(-134.7 ps on placement parasitics, read on the saved database) starts at
the input port, whose budget counts from the register nearest the mean
clock, and ends on a register that the tree clocks early: the output stage's
gated registers arrive at 664 ps mean at SS against 711 ps for all 9,999
registers of the top on ``clk``, and the capture clock takes the 5% early
derate on top. The clock-gate balance step of commit 454e95b, run on this
saved database, delayed three gates (the output gate by two stages of
37.1 ps, a skid gate by two of 28.4 ps, an input-stage entry gate by one of
37.8 ps) and took WNS from -113.9 to -84.9 ps, now at
``u_srh_walker/sid_equal[1]``. That step runs in the clock tree stage from
that commit on.

Global route
------------

The first route of the global-route stage took 82.5 minutes and ended with
overflow after its 20 iterations (run r12: 0 after 13 iterations, 24
minutes)::

  M2   31   M4   58   M5  100   M6  199   M7  224   total 613

Of the 413 congested cells in its report, 274 lie at x 100 to 150 um and
y 150 to 250 um, that is over the spine-facing band of slices 0 and 4 and
the spine between them, and 41 at x 500 to 550 um over slices 2 and 6. On
global-route parasitics, before any repair::

  setup WNS -683.2 ps, TNS -222808.2 ps at SS, -378.1 ps at FF
  hold WNS -203.4 ps at SS, -267.6 ps at FF
  hold WNS with scan_en at 1 -125.8 ps at SS, -197.0 ps at FF
  instances 79406, slew violations 6215

The slew repair that follows had printed no progress line after 25 minutes,
since every repaired net is routed again over the congested grid, and the
stage was stopped.

Two trials on this run's databases
----------------------------------

Both ran outside the flow, on copies, to decide the next run.

The clock tree stage of commit 454e95b, with the clock-gate balance, was run
again on this run's placement (same slice views). It delayed six gates by
one stage each (27.5 to 37.8 ps) against a mean of 692.0 ps over the top's
9,999 registers on ``clk``, and ended with::

  setup WNS -85.0 ps, TNS -31251.1 ps at SS, 83.6 ps at FF
  hold WNS 4.0 ps at SS, 8.0 ps at FF
  hold WNS with scan_en at 1 24.9 ps at SS, 10.0 ps at FF
  instances 79844, slew violations 47

against -113.9 ps and TNS -49,852.0 ps without it, with every slice within
22.1 ps of its column's exchange registers.

A first global route on this run's clock tree database, with 3 overflow
iterations instead of 20 and no repair, read on global-route parasitics::

  setup WNS -333.0 ps, TNS -161748.2 ps at SS, -7.5 ps at FF
  hold WNS -40.1 ps at SS, -87.6 ps at FF
  hold WNS with scan_en at 1 -2.3 ps at SS, -75.7 ps at FF
  instances 79406, slew violations 3829

So the 17 further overflow iterations of the stage cost about 350 ps of
setup and 180 ps of hold, through detours. The worst setup endpoints there
are the SRH walker's ``field_8_q`` registers (-333.0 ps) and 225 output
registers; the worst hold endpoints are scan inputs in ``g_merge[1]`` and
the register file (-87.6 ps at FF), where a chain link joins registers of
different clock branches. The slice clock pins arrived 50 to 101 ps later
at SS than the clock tree stage had read (517.7 to 586.4 ps against 451.4
to 494.5 ps); how far the exchange registers moved was not read.

Open
----

- The band over slices 0 and 4 and the spine between them overflow in the
  first route (1,221 congested cells after 3 iterations, 531 of them at
  x 100 to 150 um). That region holds the SRH walker (7,597 cells placed at
  x 68.8 to 185.7 um, mean 120.5 um) and the east end of ``g_broadcast[0]``
  and the west end of ``g_merge[0]``, in a spine 37.8 um high, while the
  slice pins are spread evenly over x 0 to 150 um of each slice. Whether the
  walker's local wiring is the cause was not tried.
- Repair on global-route parasitics routes every change again over the
  whole grid and does not end while overflow remains.
- Hold is now left to the top ECO stage (commit 454e95b), which has not run.
- The next run starts from the floorplan on the final slice views.

A first attempt at the overflow
-------------------------------

Placement was run once more from the floorplan on the final slice views of
run r15 with a target density of 0.50 instead of 0.70 and routability-driven
global placement (commit 561604c). The SRH walker stayed where it was
(8,180 cells at x 67.4 to 174.7 um) and placement read setup +0.7 ps and
hold +10.6 ps at SS. The tree builder then stopped with a segmentation
fault in ``cts::TritonCTS::cloneClockGaters`` (``findLongEdges``), while
cloning clock gates over the spread registers, so the change was taken out
again and the placement of this run is the one the flow gives.
