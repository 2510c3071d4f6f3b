r24: top placement trials for an even spread of the spine
=========================================================

Run r21's trial t2 (routability-driven global placement at density 0.70,
the committed setting after commit c5f0a6d) packed the spine's middle and
its detailed route crowded there. These trials look for a placement that
spreads the spine's cells evenly over its height without losing the
timing that run r19 had at global route. All start from run r19's grid
database with the slice views of run r16, as in run r21, and each trial's
scripts are the committed ones with only the named change (build folders
``build/top_s9/t3`` to ``t9``).

Spread by band
--------------

Cell area as a share of each 5.4 um band of the spine's height (y from
198.7 um) west of x 130 um, where the input stage and the walker lie, and
the most pins in a 25 um2 bin of that region, from odb counts on each ``place.odb``::

  trial  global placement                  bands, south to north                                     pins
  r19    0.70                              21.4 36.7 38.4 43.5 41.6 42.6 39.8 33.3 31.8  1.0    910
  t2     0.70, routability-driven           0.8 13.1 26.9 33.5 33.3 34.3 43.9 40.2 29.0  0.7    577
  t3     0.70, one site of legalization padding: the bands of r19                              912
  t4     0.70, two sites of legalization padding: the bands of r19                             902
  t5     0.70, placement padding 1         17.7 34.4 31.5 33.0 35.1 38.0 37.8 36.6 21.4  0.5    827
  t6     0.70, placement padding 2         15.3 37.7 44.4 45.3 39.6 41.5 38.2 22.9 14.1  2.5    762
  t7     0.55, channel fix (below)          4.6 33.6 27.3 28.9 27.6 29.5 26.7 33.7 24.8  0.5    518

Padding in legalization alone moves no cell out of its bin, so the pin
count stays. Padding in global placement spreads only the bins that reach
the density target, and at two sites it emptied the middle of the spine
between x 130 and 260 um and between 520 and 650 um (1 to 9% of the middle
bands) while it filled the edges. A lower density target spreads every
unit evenly over the height (t7, and t1 of run r21 with the same setting).

Port channel
------------

Trial t1 of run r21 (density 0.55) missed setup by 120.4 ps at global
route on one register file counter, whose launch clock pin read 211 ps of
slew. Its high word lay at y 15, 70 and 124 um: global placement had put
it in the port channel, and legalization had moved it to the nearest edge
of each keep-out piece, that is into the clock trunk's two windows and onto
the port opening's edge, 100 um and more from its clock gate, with 297 ps
of slew on the gated clock. Trial t7 moves every cell that global
placement leaves anywhere in the port channel below its open end to the
channel's spine end (151 cells), and legalization sends a cell in any
keep-out piece to the channel's spine end instead of into a window
(commit 30295aa).

Global route of trial t7
------------------------

From ``reports/grt.rpt``, at SS (hold also at FF), against run r19 and the
two trials of run r21::

                          r19        r21 t1      r21 t2      t7
  core clock setup        -9.5       -120.4      -68.3       -56.5
  config clock setup      -93.5      -34.5       -123.3      +95.8
  hold at SS / FF         +15.8/-9.0 +13.9/+6.5  -73.7/-47.6 +10.4/+8.9
  slew pins               34         18          89          39
  overflow                0          0           0           0

The core clock's worst endpoints are the output ports ``m_res_tdata``
(-56.5 ps), the register file counters' gate enables (-38.1 ps) and the
walker's ``field_8_q`` (-12.2 ps). The output stage lies between x 606
and 735 um (10th and 90th percentile of its 3,455 cells), against 693 to
742 um at density 0.70, and each output bit passes a mux placed near its
skid entries, up to 210 um from the east edge. The slew pins are the two
constant response bits (439 ps) and long-wire buffers near 390 ps.

Other trials
------------

- t8 (density 0.62 with the channel fix) stopped in placement: the
  detailed placer found no site for one buffer (``DPL-0036``) after the
  repairs, when legalization had moved 1,124 cells out of the keep-outs.
- t9 (t7 with an exclusive fence for the output stage over the spine's
  last 43 um) stopped in global placement, which diverged (``GPL-0305``).
- Trial t1 of run r21 was detailed-routed on 8 threads as a judgement of
  the spread at density 0.55 and stopped during iteration 3, when the
  rebuild of run r25 took the machine. Markers after each iteration::

    iteration    0       1       2
    r21 t1     57,103  17,670  15,690
    r19        48,021  15,480  13,954
    r18        59,391  18,241  15,828

The density target of 0.55 without routability inflation and the channel
fix are the committed placement, taken on in run r25.
