r28: top with 522 nm M3 straps, wide tree nets split, and the ECO in the chain
===============================================================================

The top was rebuilt from its grid stage with ``make top-grt``, ``make
top-route`` and ``make top-finish`` on the slice views of run r23. Commit
0001df6 widens the grid's M3 straps under the M7 straps from 90 nm to
522 nm (run r27's drop estimate: 22.6 mV at 90 nm, 16.7 mV at 522 nm) and
splits every clock tree net with four loads or more that spans more than
60 um after the tree builder, a clone of the driver taking the far half
of the loads. Commit d2e1107 puts the ECO stage between routing and
finishing, routing every signal net again. Synthesis, floorplan and
placement scripts were unchanged. Every stage ran on 4 threads but the
detailed routes (11), beside run r27's drc on 4 jobs and other sessions,
so the machine carried 16 to 20 threads while the route ran.

Clock tree and global route
---------------------------

The tree stage split 135 nets (``reports/cts.rpt``). Column means after
the tree stage, at SS on placement estimates::

  column                         0      1      2      3
  run r27  mean / latest (ps)   653.6  651.1  652.5  653.4
                                715.8  694.6  695.9  673.2
  run r28  mean / latest (ps)   667.0  666.0  675.4  676.4
                                709.6  709.2  771.9  696.8

The split costs 13 to 23 ps of insertion, and it made column 2 worse: the
latest registers, at 770 to 772 ps and 96 ps after the column's mean,
are ``g_broadcast[2]``'s ``in_data``, whose beat gate (an ICGx1) sits
behind the clone ``tree_split_130`` and drives its subtree at 209 ps slew
(a scratch timing session on ``4_cts.odb``; 516 registers of the top lie
past 720 ps).
The split's clones are still placed before the gate balance, which only
delays early branches, so it cannot take that back.

Global route (``reports/grt.rpt``), no overflow on any layer::

                       setup WNS   setup TNS   hold WNS (FF)   slew pins
  run r27              -202.4 ps   -44.77 ns   -22.3 ps        345
  run r28              -164.7 ps    -4.29 ns   -22.8 ps        274

The worst setup endpoints are now the slice inputs ``in_job[141]`` of
``u_slice_3`` and ``u_slice_7`` from ``g_broadcast[3]``, and
``g_merge[2]``'s ``down_keep``.

Detailed route
--------------

The route (``logs/route.log``) ran 1 h 54 min on 11 threads of a shared
machine (run r27: 1 h 18 min) and ended at iteration 17 with two markers.
Markers after each iteration::

  iteration   0      1      2      3     4     5    6    7    8   9  10 .. 17
  run r28     59961  17961  16070  2473  1137  651  351  153  92  57  9  .. 2
  run r27     52629  12553  11139  872   275   107  68   26   21  21  20 .. 1

The two markers are an M2 short at a register file flop
(``g_counter[8].high[14]``, 364.53, 201.02 um) and, as in run r27, an M5
spacing to the north edge of ``u_slice_3`` (621.60, 251.73 um). No
antenna violation. The wider M3 straps close seven M3 tracks under each
M7 strap, and the route needed more iterations than run r27's to clear
the crowding that follows.

Extracted parasitics before the ECO (``reports/5_route_extracted.rpt``,
the extract stage): setup -238.2 ps at SS (TNS -64.0 ns; run r27 -292.4
ps and -85.5 ns), worst at ``g_merge[2]``'s ``down_keep``; hold -19.0 ps
at FF; 2,399 slew pins.

Sign-off of the routed layout before the ECO
--------------------------------------------

While the ECO ran, the finish stage was run on a copy of the routed
database in a scratch folder, and ``signoff run --only power,ir,timing``
judged it (exit 1):

=========================  ========================================  ======================
check                      run r28, routed, before the ECO           run r26
=========================  ========================================  ======================
ir                         pass: VDD 1.166%, VSS 1.156% (limit 1.8)  VDD 1.167%, VSS 1.157%
power                      198.6 mW, peak workload, TT               198 mW
slack, setup SS            -238.2 ps, 1,144 endpoints                -322.5 ps, 613
slack, output setup SS     -82.3 ps at ``m_res_tdata[230]``          -121.0 ps
slack, hold FF             -19.0 ps (func), -15.1 ps (shift)         -4.0 ps, -13.4 ps
clocks, ``clk`` port skew  109.0 ps at SS (limit 42)                 138.7 ps
clocks, clock slew TT      69.2 ps, 2 pins (limit 60)                202.5 ps, 89 pins
electrical, slew SS        2,358 pins, worst 0.889 ns                2,048 pins
constrained                pass (only the pending row failed)        fail at ``scan_in[8]``
sdc, exceptions            pass                                      pass
=========================  ========================================  ======================

The IR drop passes at the top with the wider M3 straps, its worst at a
slice as before, so the new grid costs nothing against the stacks. The
clock slew fell from 89 pins to 2 with the split. The port skew is now
set by ``u_output_stage``'s ``g_entry[1]`` registers at 821.8 ps against
the ports' mean of 712.9 ps. Since chain 8 starts on a core clock flop,
``scan_in[8]`` has a bound, and the constrained row is removed.

Run r27's drc
-------------

``signoff run --only drc`` on run r27's GDS (12,477 s on 4 jobs): no
marker in the 675 windows drawn, with 519,734 markers in the 19 rules
that stock blocks break too and that sign-off does not judge. So the M3
and M4 straps and their 78 nm cut pitch from M4 up are clean there, and
the M4.W.3 markers of run r18 (the slice's tag RAM pads, rebuilt in run
r20) are gone. The drc row is removed; run r28's wider M3 straps have
not been through drc.

The changed-net route at the top, run r27
-----------------------------------------

The ECO stage as it stood (repairs, then a scratch route of only the
changed nets) was run on run r27's routed database. Its repairs took
setup from -292.4 ps to -95.3 ps at SS on estimates for the changed nets
(1,680 buffers for slew, 992 cells resized for setup, about 100 hold
buffers), but the first scratch iteration of its 7,576 changed nets took
38 minutes and left 26,678 markers, mostly M2 to M4 shorts against held
wires, and the second had not ended 35 minutes later, so it was stopped.
The whole route of run r27 took 1 h 18 min. The ECO stage therefore
routes every signal net again by default (commit d2e1107), and the
changed-net route at the top stays open.

Logic checks of the routed layout
---------------------------------

``signoff run --only equiv,rtl,structure,crossings`` on the same copy:
equiv and rtl pass (their rows, open since run r18, are removed; rtl
rests on 20,000 random cycles for 36 of 36,955 compare points, the
``in_job[151..]`` bits of the broadcast stages), structure passes, and
crossings failed on eight crossings without an entry, each ``scan_in``
port into its slice's ``scan_in`` pin in func. Since commit eb10ffb
those ports drive the slices' pins directly, and with the setup-only
false path on ``scan_in`` in func the check takes them as asynchronous
inputs, while the scan flop behind the pin lies inside the slice view
where it cannot look. They are listed as scheme "other" for func, with
scan_en held at 0 as the reason, and ``--only crossings`` then passes (5
of 5).

Clock skew at the output stage
------------------------------

Traced in a scratch timing session on the finished copy at SS: the
latest port register, ``u_output_stage/g_entry[1].value[221]`` at 876.8
ps on the hold side, sits behind ``tree_split_83``, a clone made by the
split, which costs 116.0 ps with the wire from ``clkbuf_1_0_0`` of the
entry's beat clock out to it, and then behind a leaf buffer at 82.3 ps.
The split moves a far group's wire from the leaf net to the net above it
rather than shortening it, so the next attempt places the clones before
the tree's upper levels are built, or clusters the sinks in smaller
regions, instead of cloning drivers afterwards.

The ECO stage and finishing
---------------------------

``make top-finish`` ran the extract stage, the ECO stage (1 h 47 min
after reading, on 4 threads and 11 for its route) and the finish stage.
From ``reports/eco.rpt``:

- gate balance on extracted parasitics: 24 clock gates below the latest
  took one to three delay stages, toward a reference of 762.0 ps at SS;
- repair_design: 1,623 buffers on 1,518 nets, 544 cells resized;
- setup repair, 3 rounds: -16.1 ps, TNS -78.9 ps at SS on estimates for
  the changed nets; hold +10.0 ps at FF;
- 18,417 cells changed on 8,405 nets, 4,473 cells legalized; the new
  global route ended with overflow (GRT-0115; 92 congested cells in
  ``reports/eco_congestion.rpt``, at x 520 to 555 um in ``g_merge[2]``
  and ``g_merge[3]``), where the grt stage had none;
- the detailed route of all 67,229 signal nets converged to 2 markers at
  iteration 17 (59,930 after iteration 0), the same two places as the
  route stage's, no antenna violation.

Finished and extracted (``reports/final.rpt``)::

                          routed (extract stage)   after the ECO
  setup WNS at SS         -238.2 ps                -390.0 ps
  setup TNS at SS         -64.0 ns                 -85.8 ns
  setup WNS at FF         +30.5 ps                 -68.0 ps
  hold WNS at FF          -19.0 ps                 -5.5 ps
  slew violations         2,399                    603
  cells                   66,405                   69,688
  SLVT of placed          16.2%                    16.2%

The ECO made setup worse. The worst path, into ``g_merge[3]``'s
``down_data[252]`` (a scratch timing session at SS), runs from the stage's
``enabled`` register through its select tree, whose wires now take 92,
90, 136 and 65 ps at up to 409 ps of slew, and then through two HB4 hold
cells (108 and 114 ps) that sit on the data input it shares with the
slice outputs. The picture (``doc/images/piccolo_hmac_routed_r28.png``)
shows the cause of the long wires: M6 and M7 wires of the east half leave
the spine over slices 2, 3, 6 and 7 between x 550 and 650 um, where the
ECO's buffers crowded the merge stages and its global route overflowed.
The gate balance also moved the gates' target to the latest gate (762.0
ps against the tree stage's 666.2 ps), which makes the slices' outputs
earlier against the top's registers and keeps the hold cells on those
shared inputs. The next ECO attempt must keep the balance at the tree's
target, leave the slew repair of the dense merge stages to sizing rather
than new buffers, and route globally without overflow before the detailed
route; the routed layout before the ECO is the better one of this run.

Sign-off of the finished layout
-------------------------------

``signoff run --only placement,macros,grid,routing,antenna,lvs,timing``
on the finished layout (6 jobs, ``build/signoff/piccolo_hmac_r28``):

===========================  ==========================================
check                        run r28 after its ECO
===========================  ==========================================
placement, macros, grid      pass
routing                      2 markers, the router's last two (the M2
                             short and the M5 spacing to ``u_slice_3``)
antenna                      N/A (the kit has no antenna rules)
corners, parasitics, sdc     pass
exceptions, constrained      pass
slack, setup SS              -390.0 ps at ``g_merge[3]``, 865 endpoints
slack, output setup SS       -179.2 ps at ``m_res_tdata[256]``
slack, setup FF              -48.3 ps
slack, hold FF               -5.5 ps, ``u_slice_5/out_data[12]`` into
                             ``g_merge[1]``, 26 endpoints
clocks, ``clk`` port skew    112.8 ps at SS (limit 42), the input
                             stage's ``count[0]`` early at 635.5 ps
                             against a mean of 748.4 ps
clocks, clock slew TT        67.1 ps on 6 register file pins
electrical, slew SS          571 pins, worst 0.633 ns in ``g_merge[3]``
lvs                          1 short (the M2 short at
                             ``g_counter[8].high[14]``), and the
                             2,928 n-wells of the tool row
===========================  ==========================================

The ECO cleared three quarters of the slew pins but moved the output
port path from -82.3 to -179.2 ps and the port registers' mean from
712.9 to 748.4 ps, with the gate balance's later target.

The run's verdict is SIGNOFF PARTIAL (8 passed; routing, lvs, slack,
clocks and electrical open).

Full sign-off with the release bars
-----------------------------------

The finished layout of run r28, with the slice of run r23, was judged by
``signoff run signoff/piccolo_hmac.toml --release`` (5 jobs, own output
folder), after a run with ``--only bench,size,placement,routing,power,slack
--record`` and one with ``--only exceptions --record`` had written the top's
figures to ``runs/signoff.csv`` (the record holds run r18's until then). A
first attempt of the release run was stopped by the kernel's out-of-memory
killer during drc (its own process held 30 GB beside two other sign-off
runs and a Verilator build), and was started again alone.

It ran 2 h 53 min and ended with::

  SIGNOFF FAIL piccolo_hmac (not signed off): 25 passed; failed: routing,
  lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
  faults

=============================  ================================================
check                          result
=============================  ================================================
lock, design, size, structure  pass
bench, coverage, mutants       pass (12.37 cycles a header; survivors as listed
                               in "Verification")
gatesim                        pass, 22 items on the final netlist
equiv, rtl, crossings          pass
placement, macros, grid        pass
power, ir                      198.8 mW at TT; drop VDD 1.166%, VSS 1.156%
                               (limit 1.8%), worst at ``u_slice_4`` and
                               ``u_slice_7``
corners, parasitics, sdc       pass
exceptions, constrained        pass
drc                            pass: no marker in the 675 windows drawn (10,102 s),
                               715,360 markers in the 19 rules that stock blocks
                               break too, not judged
levels, goals, record          pass (record against the figures written above)
routing                        2 markers (the router's last two)
lvs                            1 short at ``g_counter[8].high[14]``, and the
                               2,928 n-wells of the tool row
slack                          setup -390.0 ps at SS, output setup -179.2 ps,
                               hold -5.5 ps at FF (old slice views)
clocks                         ``clk`` port skew 112.8 ps at SS, clock slew
                               67.1 ps at TT on 6 pins
electrical                     571 slew pins at SS, one capacitance pin
=============================  ================================================

So run r28's wider M3 straps are clean in drc, and its IR drop, read in
the same run, passes on both rails.

Every check that failed is on the pending list, so with the release bars
each fails instead of standing open. Both record runs and the release run
read the slice's views as they were then, written without wires (next
section).

Slice views without wires
-------------------------

Sign-off's hold at FF (-5.5 ps, ``u_slice_5/out_data[12]`` into
``g_merge[1]``) and the own flat timing of the same layout (+91.0 ps at
that endpoint, -2.4 ps worst elsewhere) were traced path by path in
scratch timing sessions. Capture clock, uncertainty, the common-path
credit and hold time agree. The difference lies in the slice's Liberty
views: ``final_views.tcl`` ran ``extract_parasitics`` but never read the
result into the timer, so the views were written with no wires inside the
slice. At FF the view's clock path from the slice pin to the launching
register was 89.2 ps against 169.0 ps with the wires, and the register's
clock-to-output 54.6 ps against 70.6 ps. A view written again from the
same database without parasitics matched the delivered one value for
value. Over the 2,560 endpoints fed from slice outputs, flat timing read
0.4 to 220.7 ps more hold slack than sign-off (mean 81.3 ps).

Commit a32d04d reads the extracted parasitics back before the views are
written. The slice's own view reports change accordingly::

                       without wires          with wires
  setup WNS at SS      +127.2 ps              +17.0 ps
  hold WNS at SS       -42.2 ps               +21.3 ps
  hold WNS at FF       -50.3 ps               +7.3 ps

``signoff run --only slack,clocks,electrical`` on run r28's finished top
with the rewritten views (``-D slice=`` a scratch folder holding them):

===========================  =================  =================
check                        views of run r28   rewritten views
===========================  =================  =================
setup SS                     -390.0 ps, 865     -390.0 ps, 826
output setup SS              -179.2 ps          -179.2 ps
hold FF, func                -5.5 ps, 26        -2.4 ps, 4
hold FF, shift               -5.5 ps, 25        -0.7 ps, 3
slew SS                      571 pins           773 pins
``clk`` port skew SS         112.8 ps           112.8 ps
===========================  =================  =================

With the rewritten views sign-off reads the flat check's func hold at FF
(-2.4 ps, ``u_axil_slave``'s ``counter_clear`` into a scan input of
``g_merge[0]``, a path inside the top). The top's flow ran on the old
views, whose slice outputs came 100 ps early at FF, so its hold repair
put delay cells on the merge stages' inputs from the slices. Two of them
(108 and 114 ps at SS) sit on the worst setup path of the finished
layout. The next top run on the rewritten views is expected to need far
fewer of them; that is not yet measured. The hand-off views of run r28
were written again with the rewritten slice views, and every hand-off
check passes on them.

Own checks on the finished layout
---------------------------------

``make own-checks`` with the sign-off folders of this layout and of the
slice's release run:

- scan shift: all nine chains of the final netlists (eight of 15,039
  flops through the slices, chain 8 of 10,111) from zeros, ones and random
  values; the slice's chain of 15,038 flops alone;
- four-state reset simulation: no unknown control output in 800 cycles;
- SLVT share: top 18.95% (13,202 of 69,674 standard cells), slice 21.47%;
- n-well taps: none untapped in either GDS;
- scan-input cone: each ``scan_in`` reaches only its slice pin or one SI
  pin, behind ``scan_en``;
- clock slew: the SDCs set no clock-path limit, so the script measures
  nothing (as in earlier runs);
- flat timing: func setup -390.0 ps at SS (as sign-off), func hold -2.4 ps
  at FF, shift hold +36.5 ps at SS and +12.6 ps at FF; the shift figures
  time only paths inside the slices, see below;
- IR sum with the slice's release run: VDD 2.058%, VSS 2.038% at 1.25
  times the workload's power (limit 3%), estimates with SRAM power from
  Liberty.

Flat timing in shift
--------------------

The flat check's shift sessions above held ``scan_en`` at 1 on the clock
gates' SE pins as well, which disables the gates' clock arcs in OpenSTA,
so 25,635 of the top's 26,807 endpoints went untimed and the check still
passed. Commit 23b14d3 makes the gates' SE pins don't-care ahead of the
SDC and fails the check on any endpoint without a setup or a hold slack.
On this layout the fixed check reads::

  session    timed of all        held constant   blocked   untimed   worst
  func SS    270,774 of 401,243  130,436         33        0         setup -390.0 ps
  func FF    270,774 of 401,243  130,436         33        0         hold -2.4 ps
  shift SS   270,734 of 401,323  130,516         73        0         hold +9.4 ps, setup +133.6 ps
  shift FF   270,734 of 401,323  130,516         73        0         hold -0.7 ps

The shift hold at FF is a newly timed gated register, ``u_output_stage``'s
``g_entry[0].value[164]`` into a scan input of ``g_merge[2]``, which
sign-off with the rewritten slice views reads the same.
