r30: both levels rebuilt with scan_en timed in shift
===================================================

The build folder was empty on a new machine, so run r30 rebuilds both
levels from their sources with ``make slice-finish`` and then the top. It
carries three changes:

- commit 62031a8, the key bridge answers a key request with ``SLVERR``
  while the core is in reset;
- commit fa4d040, ``scan_en`` free in mode ``shift`` at both levels, a
  buffer at the slice's ``scan_en`` pin with the tree built from it, no
  ``dont_touch`` on the top's nets into the slices, and the shift hold
  passes of every stage with ``scan_en`` free;
- commit 60863e4, the top's tree and global route changes of run r29.

Until this run, ``scan_en`` was held at 0 in ``func`` and at 1 in
``shift``, so no run reported its paths or its nets. Run r28 is the last
run in which sign-off timing and electrical checks did not report them.

Key write cut by ``rst_n``
--------------------------

New bench run ``+test=key_write_reset`` (52 key writes taken 1 to 13
cycles before ``rst_n`` falls, alone and behind another key write, with
``rst_n`` held 300 and 16 cycles)::

  bridge of commit 1ba60c0   104 errors, cut writes answered up to 307 cycles after rst_n
  bridge of commit 62031a8   0 errors, cut writes answered at most 8 cycles after rst_n

The other eleven bench runs pass with the new bridge, and the sustained
interval stays at 12.37 cycles. ``signoff --only mutants`` at commit
62031a8: top 28 of 30 and 18 of 20 caught, as before.

Slice
-----

The resizer never buffers a net driven by a port, so the slice's
``scan_en`` net ran from its pin to all 15,038 scan flops and 50 clock
gates, and the slice views gave that pin 18 pF. With the buffer at the pin,
placement's repair built the tree (257 buffers in the two nets of its last
pass, ``logs/place.log``), and the placed view gives the pin 1.22 fF with
setup and hold arcs.

Stage reports at SS on estimates, hold at SS and FF::

  stage       setup WNS   hold WNS (func)    hold WNS (shift, scan_en free)
  placement   +26.1 ps    -                  -
  clock tree  -3.9 ps     +13.5 / +9.8 ps    -61.0 / -39.3 ps
  global      +0.3 ps     +14.8 / +10.0 ps   +14.8 / +10.0 ps

The tree stage's shift pass left the paths that ``scan_en`` now opens
short of hold, and the global route stage's pass closed them. A scratch
timing session on ``4_cts.odb`` (placement estimates, SS) reads the worst
at -63.4 ps on the SE pin of ``engine[1]``'s context ``age`` registers. The
pin buffer, sized up to a BUFx12, drives 47 of the SE pins directly, so
``scan_en`` reaches them 66.8 ps after the port, which the budget puts at
the mean clock arrival (333.7 ps), while their clock arrives at 445.3 ps. The detailed route took 1 h 04 min on 8
threads and ended with no violation. The first ECO stage
(``reports/eco.rpt``), on extracted parasitics::

  routed      setup -27.1 ps, TNS -614.8 ps at SS; hold +1.2 ps at FF, the same with scan_en free
  after ECO   setup -22.8 ps, TNS -418.4 ps at SS; hold +3.2 ps at FF, the same with scan_en free
              0 DRC markers, 0 antenna violations, 81,619 instances

The machine stopped in the second ECO stage; ``make slice-finish``
resumed there after the restart, since every stage before it was up to date by
content. The later stages (``reports/eco_timing.rpt``, ``eco_timing2.rpt``,
``eco_final.rpt``, OpenROAD extraction)::

  eco_timing    setup -16.4 ps, TNS -55.0 ps at SS; hold +0.2 ps at FF, the same with scan_en free
                3 clock nets split for clock-pin slew (93.3 to 125.2 ps at SS before)
                395 cells changed, every net routed again, 0 DRC markers (1 h 17 min)
  eco_timing2   setup +5.1 ps at SS; hold +10.5 ps at FF, +7.4 ps with scan_en free
                2,380 cells changed, every net routed again, 0 DRC markers (1 h 17 min)
  eco_final     setup +8.9 ps at SS; hold +11.2 ps at FF, +10.2 ps with scan_en free
                one repeater on u_output/in_credit's clock pin (119.2 ps at SS, 91.7 um away)
                522 cells changed, 1,369 nets routed in two scratch sessions, 0 markers (51 min)

The finish stage (``reports/final.rpt``, one corner a session on the
extracted wires): 82,951 instances, utilization 54.17%, SLVT 20.8% of
instances; setup +9.0 ps at SS, +133.6 ps at TT, +178.5 ps at FF; hold
+22.7 ps at SS, +17.9 ps at TT, +11.2 ps at FF. The picture is
``doc/images/hmac_slice_routed_r30.png``.

Slice sign-off
--------------

``signoff run signoff/hmac_slice.toml -j 4 --out build/signoff/hmac_slice``
on the finished slice (06:08 to 07:55)::

  SIGNOFF FAIL hmac_slice (not signed off): 27 passed; failed: electrical, record

- slack passes, 36 of 36 items: setup +8.9 ps at SS, hold +11.2 ps at FF.
  In mode ``shift`` the worst setup path is now the ``scan_en`` path:
  slack +6,711 ps at SS into ``engine[0].u_engine/feed_a[17]``'s SE pin.
  ``scan_en`` reaches that pin 2,804 ps after the slice's pin, through the
  pin buffer and 23 buffers in series, most of them ``load_slew`` and
  ``wire`` repeaters of 41 to 74 loads each that placement's repair strung
  along the chain of SE pins. Shift hold is +11.2 ps at FF.
- electrical fails on slew only: 5 pins at SS (worst 323.3 ps against
  320), 6 at TT, 13 at FF (worst 337.3 ps), all A1 pins of
  ``context_unit[2].u_context``'s AO21 cells on one net, driven by a
  long-wire repeater (BUFx16f, fanout 54) that the last ECO inserted on
  estimated wires: its routed wire adds 105 ps. The flow's own extraction
  reads the same slews.
- record fails on three figures against the record of run r23: timed
  endpoints 78,817 against 63,729 (the ``scan_en`` paths now timed in
  ``shift``), two exceptions against three (the static ``scan_en`` setting
  is gone) and cell area 12,336 um2 against 12,604.

The same layout was judged again with ``signoff run
signoff/hmac_slice.toml -j 4 --record`` (14:24 to 15:55, after the
machine had been restarted), which wrote the slice's rows of ``runs/signoff.csv``::

  SIGNOFF FAIL hmac_slice (not signed off): 27 passed; failed: record; open: electrical

Every check gave the figures above; electrical stands open on its pending
row, and record failed only because its pending row no longer applied
("nothing fails under the pending row hmac_slice:record"). The row is
removed, so the slice stands open on electrical alone.

Slew ECO stage
--------------

A stage ``slice-eco-slew`` (``flow/hmac_slice/eco_slew.tcl`` at commit
3638a2e) read the last ECO's database and extraction, repaired the pins over
the Liberty limit with a 25% margin, and routed only the changed nets as
the last ECO does (1 h 36 min, ``reports/eco_slew.rpt``)::

  before   setup +8.9 ps at SS; hold +11.2 ps at FF, +10.2 ps with scan_en free
           13 slew checks over the limit at SS and FF, worst 337.3 ps
  repair   669 cells changed on 2,055 nets, three scratch route sessions, 1 marker left
  after    setup +10.2 ps at SS; hold -7.9 ps at FF, the same with scan_en free
           13 slew checks over the limit, worst 336.5 ps

The repair left the net as it was (337.3 to 336.5 ps); its 669 changes
went to other nets and cost hold. The stage left the flow, and the finish
stage reads the last ECO's database again, so the finished slice below is
the one of the sign-off run above.

A read-only timing session on the finished slice (``6_final.odb`` with
its extraction at SS and FF) shows the net,
``context_unit[2].u_context/net20449``: the repeater ``wire20469``
(BUFx16f, placed at x 121.9 um) drives the A1 pins of 54 AO21x1 cells
spread over x 130.6 to 149.3 um and y 73.7 to 102.9 um, 63.0 fF at FF. The
repeater's output slew is 7.9 ps at FF; the wire adds 111.2 ps and brings
the slew to 333.1 ps at ``_5469_/A1``. Not tried yet: splitting the 54
loads between repeaters placed among them, which changes the slice views
and therefore needs the top built again on them.

Top
---

``make top-finish`` on the finished slice's views. Placement passed. The
tree stage stopped at its ``repair_design`` with RSZ-3006: the config clock
mux, held ``dont_touch`` so that repair cannot clone it, now stands at the
port channel's north end, and its own inverter, left where placement put
it, drove it through a wire that repair wanted to buffer in front of the
mux's pin. The inverter now moves with the mux (``flow/piccolo_hmac/cts.tcl``).
The tree stage then passed (``reports/cts.rpt``): setup -4.7 ps at SS, hold
+10.1 ps at SS and +9.9 ps at FF with ``scan_en`` at 0 and free, 30 slew
pins, slice clock insertion 345.1 ps from the views. The global route stage
stopped the same way on the mux's other select pin (B2, the ``test_mode``
net, now long from the port to the mux): RSZ-3006 at its ``repair_design``.
The tree stage now also places a buffer, ``config_clock_mux_select``,
beside the inverter; it takes ``test_mode`` and drives B2 and the
inverter, so the long wire ends on a pin that repair may buffer. With it
the tree stage's figures are as above, and the later stages ran through
(``reports/grt.rpt``, ``route.rpt``, ``5_route_extracted.rpt``)::

  global route   setup -196.9 ps at SS before repair, -57.6 ps (TNS -321.9 ps) after 6 rounds
                 hold +10.2 ps at SS, +9.1 ps at FF, the same with scan_en free
                 48 slew pins, no overflow, 70,163 instances
  detailed route 2 h 01 min on 11 threads, 6 DRC markers (M2 and M3 shorts in
                 u_srh_walker/u_window_8 and one in u_output_stage)
  extracted      setup -199.1 ps, TNS -28,508 ps at SS; hold -15.5 ps at SS, -10.1 ps at FF,
                 the same with scan_en free, -18.4 ps at FF with test_mode at 1
                 253 slew pins, worst output26547/A 526.8 ps, u_srh_walker/u_window_16 up to 511.2 ps

The ECO stage (``reports/eco.rpt``, 2 h 14 min after reading) repaired on
the extracted wires, routed every signal net again on 11 threads and ended
with 3 markers, the route stage's M2 shorts at the same two places
(``u_srh_walker/u_window_8`` at 116.1, 212.6 um and ``u_output_stage`` at
704.7, 232.3 um)::

  before        setup -199.1 ps, TNS -28,508 ps at SS; hold -10.1 ps at FF, the same with scan_en free
  after repair  on estimates for the changed nets: setup +7.6 ps at SS; hold +10.0 ps at FF, the same with scan_en free
                6,133 cells changed on 3,481 nets, 71,456 instances

The finish stage (``reports/final.rpt``, extracted wires): setup -93.0 ps,
TNS -6,736 ps at SS (worst ``u_srh_walker/field_8_q[55]``, then
``g_merge[3]``'s ``down_data``), +80.2 ps at FF; hold +9.5 ps at SS and
+5.1 ps at FF, the same with ``scan_en`` free; 184 slew pins; 59,467 cells
and 11,981 taps, SLVT 17.8% of placed instances. The picture is
``doc/images/piccolo_hmac_routed_r30.png``.

Top trial
---------

To see the top's placement and repair with the new slice pin before the
slice is finished, the top was placed in ``build/top_trial`` on the slice's
placed views (``SLICE_LIB`` set to the placed slow view). Placement reads
setup -16.4 ps and hold +16.4 ps at SS, and its repairs ran over the
``scan_en`` nets with no ``dont_touch`` and no RSZ-0090. These figures come
from an ideal slice clock and stand for nothing at sign-off. Its tree stage
(``SLICE_CLOCK_INSERTION=none``) repaired hold with ``scan_en`` at 0 and
then free, and read setup +2.7 ps at SS, hold +13.1 ps at SS and +9.9 ps
at FF in both cases, with 57 slew pins, so the top's hold repair ends with
``scan_en`` free. Its global route stage read setup -19.4 ps at SS, hold
+10.9 ps at SS and +5.4 ps at FF in both cases, 56 slew pins and no overflow.

``signoff --only crossings`` on that placement (``-D top=build/top_trial``,
with the placed slice views) failed first with three unlisted crossings in
``shift``: with ``scan_en`` free, the reset ports reach the synchronizers'
first stages in that mode too. With the reset entry extended to ``shift``
and the static entry narrowed to ``out_user[68]`` to ``out_user[71]``
(commit c765da1) it passes, 7 of 7 items, and the static entry takes 64
crossings, bits 68 to 71 of each slice in both modes.

Top sign-off
------------

``signoff run signoff/piccolo_hmac.toml -j 6`` on the finished top, with
the finished slice's views, from 16:57. Results as each check ended::

  lock, size, design, structure, equiv   pass
  bench, coverage, gatesim, rtl          pass (16, 3, 24 and 7 items)
  mutants, placement, grid, power, ir   pass
  parasitics, corners, macros            pass
  crossings                              pass, 7 of 7 items
  lvs                                    open: 3 shorts, the router's last three markers;
                                         2,928 n-wells without a tap (the tool row, as on runs r18 to r28)
  electrical                             open: slew 164 pins at SS, 133 at TT, 143 at FF in both modes,
                                         worst s_axil_bresp[0] 619.5 ps at SS; capacitance passes
  slack                                  open, 21 of 30 items:
                                         func setup -93.0 ps at SS (264 endpoints, u_srh_walker/field_8_q)
                                         func output setup -69.0 ps at SS (206 endpoints, m_res_tdata from read_select)
                                         func hold -21.6 / -10.5 / -8.9 ps at SS / TT / FF (s_hdr_tdata into
                                           u_input_stage/g_entry[0], whose ICGx1 drives its leaf at 284 ps slew)
                                         shift setup -99.4 ps at SS (scan_en into u_slice_3 and u_slice_7)
                                         shift hold -21.5 / -10.9 / -9.3 ps at SS / TT / FF (as func hold)
  exceptions, constrained, sdc           pass
  clocks                                 open: clk port skew 159.5 ps at SS (limit 42; 9 of 3,250 port
                                         registers over, u_order_fifo/g_entry[45] early), 113.6 ps at TT,
                                         86.7 ps at FF; clock slew 70.2 ps at TT on one pin (limit 60)
  routing                                open: the same 3 M2 shorts

Crossings, on this layout (``crossings/crossings.tsv``): 78 crossings, all
listed. The static entry, which now names ``out_user[68]`` to
``out_user[71]`` only, takes 64 of them, those four bits of each of the
eight slices into its merge stage's ``down_user`` in both modes; no bit
from 0 to 67 is among them. The other 14 are the two resets into their
synchronizers' first stages in both modes.

The ``scan_en`` paths, from the timing check's reports of mode ``shift``
at SS (``timing/shift/SS/setup.rpt``): the worst two setup paths of the
mode are ``scan_en`` into ``u_slice_3/scan_en`` (-99.4 ps) and
``u_slice_7/scan_en`` (-76.6 ps); ``u_slice_2``, ``u_slice_0`` and
``u_slice_4`` have +1,472 to +1,650 ps. The budget puts the change at the
port 3,000 ps after the clock at the port registers (3,773.9 ps after the
edge at the ``clk`` port); the top's tree takes 4,170.7 ps from the port
to ``u_slice_3``'s pin, through 35 buffers in series (the port's input
buffer, then ``load_slew`` and ``wire`` repeaters of up to 68 loads each
that also feed the top's own SE pins), and the slice's view requires the pin 2,488.4 ps
before its clock edge (the slice's own chain of 23 buffers, above). So a
change must reach the port at most 3,674.5 ps after a ``clk`` edge at the
port, 6,325.5 ps before the next capture edge. These paths were reported
by no run before this one (run r28 was the last without them).

Own checks on the finished layouts: ``make scan-shift`` passes, 9 chains
from 3 initial states with no failing bit (the slice's chain too);
``make slvt-share`` reads 21.74% at the slice and 21.44% at the top (limit
35%); ``make scan-in-cone`` passes at both levels; ``make well-taps`` finds no
n-well without a tap in either GDS (the top's: 5,796 n-wells, 41,213 tap
cells).

Not ended at the record's commit
--------------------------------

The top's sign-off run had not ended its drc, levels, goals and record
checks; its verdict and
those checks' figures are not in this record. Not run on this layout: the
own flat timing, clock slew and IR sum, which read the top's sign-off
outputs, and the hand-off views.
