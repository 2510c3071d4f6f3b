r25: top rebuilt on the even spread and the slice of run r23
=============================================================

The top was rebuilt with ``make top-route`` from its floorplan on commit
30295aa (placement at density 0.55 without routability inflation, and the
port channel kept free of logic, from run r24), with the slice views of
run r23 (the signed-off slice). Synthesis was up to date; the floorplan,
bumps, grid and every later stage ran again because the slice's views had
changed. The bump map and the supply source file came out unchanged. The
stages ran on their pinned thread counts (4, the detailed route 14) beside
the slice's sign-off run and top trials, on a machine shared with them.

Placement
---------

From ``reports/place.rpt``::

  instances 60635 (cells 48646, taps 11981, slices 8)
  spine 54.00 um high, 40092.1 um2, utilization 18.3%
  setup WNS -34.5 ps, TNS -280.4 ps at SS
  hold WNS 16.9 ps at SS
  unit u_input_stage: 2838 cells, x 15.4 / 32.8 / 84.2 um
  unit u_srh_walker: 7595 cells, x 68.7 / 115.3 / 188.0 um
  unit u_output_stage: 3473 cells, x 592.3 / 672.2 / 732.5 um

The picture of the placed top is ``doc/images/piccolo_hmac_place.png``.
The spine's cells fill its height evenly, the register file and the
AXI4-Lite slave sit at the port channel's spine end, and no logic is left
in the channel below it.

Clock tree
----------

From ``reports/cts.rpt``::

  setup WNS -20.5 ps, TNS -378.4 ps at SS, 96.6 ps at FF
  hold WNS 13.2 ps at SS, 9.9 ps at FF
  instances 69100, slew violations 47
  trunk: 23 repeaters; slice clock insertion 238.0 ps (view)
  config: 96 gated registers at 394.9 ps, 21 others now at 390.3 ps after 2 delay stages of 28.2 ps

The config clock's gated and free registers now lie within 5 ps of each
other (run r21's trial t2: 511 to 805 ps), since the slave and the
register file sit together at the channel's spine end.

Global route
------------

From ``reports/grt_first.rpt`` and ``reports/grt.rpt`` (global-route
parasitics, at SS; hold also at FF)::

                          first route   end of stage   trial t7 of run r24 (end)
  core clock setup WNS    -191.2        -143.6         -56.5
  core clock setup TNS    -71,378.1     -8,856.7       -398.9
  config clock setup      ``-``         +125.4         +95.8
  hold at SS / FF         -118.7/-128.0 +12.0/+7.5     +10.4/+8.9
  slew pins               2,499         157            39
  instances               69,100        71,731         71,101
  overflow                0             0              0

The first route needed 16 minutes with the router's extra iterations to
clear its overflow (trial t7: 12 minutes for the whole stage). The worst
endpoints at the end of the stage are the walker's ``field_8_q`` registers
(-143.6 ps) and the output ports ``m_res_tdata`` (-142.1 ps), where trial
t7 read -12.2 and -56.5 ps. On placement parasitics the same
``field_8_q[14]`` endpoint meets setup by 57.6 ps (trial t7: 38.3 ps), so the
loss is in the global route's wiring of the walker's window nets (fanout 57
with 165 ps of slew on placement estimates); what makes this run differ
from the trial (the slice views of run r23 against those of run r16, 4
threads against 3, a grid rebuilt by the current scripts) was not traced.

Detailed route
--------------

The detailed route stage started at 20:04 on 14 threads with at most 30
iterations; its first iteration began at about 20:20, after pin access.
Markers after each iteration, from the stage's log, against runs r19 and
r18::

  iteration      0      1      2     3     4     5     6     7     8     9    10
  this run   72996  25605  24866  5851  3138  2166  1604  1324  1163  1107   894
  run r19    48021  15480  13954  5357  3969  3522  3055  2815  2477  2133  1700
  run r18    59391  18241  15828  3647  1718  1065   641   488   433   314   167

  iteration     11    12    13    14
  this run     612   479   356   325

Run r18 was capped at iteration 10; this run may go on to 30. Iteration 14
ended at about 22:55, and the stage was still running when this record was
written, so the routed database, the antenna repair, the finish stage and
the sign-off run are not part of it.

It starts above both runs (the spread lays more wire: 2,125,361 um at
global route) and falls below run r19 from iteration 4. The walker no
longer holds the markers. After iteration 10 (``reports/route_drc.rpt-10.rpt``)
36 of the 894 lie west of x 200 um (run r19 after iteration 5: 3,395 of
3,522 west of x 100 um), and 805 lie between x 500 and 600 um, around the
channel between slice columns 2 and 3 where the last merge stage
(``g_merge[3]``) and the output stage's west end sit, between y 209 and
226 um::

  after iteration   markers   x 500-600 um   naming VDD or VSS   shorts   M3 / M2 / M4
  5                 2,166     1,758          827                 1,140    998 / 641 / 368
  10                894       805            357                 512      413 / 330 / 104

The shorts there are mostly M3 and M2 wires of ``g_merge[3]`` and the
output stage against the grid's M2 to M7 stacks under the M7 straps (for
example VDD at x 548.39 um, inside the stack's 0.5 um wide M3 pads), so
the router is short of vertical tracks between the stacks in that window.
The cell density there is not high (no 5 um bin over 0.56, at most 538
pins per bin at x 500 um), and what makes this window crowded (the merge
stage's buses from the slice pins of columns 2 and 3, the channel's open
end and the clock tap beside it) was not traced.
