r21: top placement trials for the walker's crowding and the config logic
========================================================================

Run r19's detailed route was stopped after iteration 10,
with 1,700 markers, 1,671 of them west of x 100 um, and its finish stage
never ran. Two placement trials of the top followed, each through clock
tree and global route on run r19's grid database and the views of the slice
of run r16 (copied aside before the slice's rebuild of run r20 replaced
them). Both stages ran on 4 threads beside the slice's rebuild.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement change against run r19
   * - t1
     - a site of padding on each side of the cells of ``u_input_stage``,
       ``u_srh_walker`` and ``g_broadcast[0]`` in detailed placement; cells
       that global placement leaves in the port channel's south end moved
       to the channel's spine end; global placement density 0.55 (was 0.70)
   * - t2
     - the same padding and move; density 0.70 as before, with
       routability-driven global placement (commit c5f0a6d)

Global placement reads neither the instance padding nor placement
blockages (its instance area and counts were equal to run r19's with
both), so the padding acts only in legalization, and the move of cells out
of the port opening is done by the script after global placement.

Placement
---------

Cell spread at the west end and the densest 5 um bins west of x 130 um,
from ``reports/place.rpt`` and an odb count of cell area and pins per bin::

                        r19               t1                t2
  walker x (10/50/90%)  37.7/62.2/92.8    59.0/104.9/166.3  52.3/99.8/163.0
  most pins in a bin    910               518               577
  densest bin           0.87              0.70              0.69
  setup WNS, ideal      -63.1 ps          -10.1 ps          0.0 ps
  cells moved out of the port opening      54                27

Both trials halve the walker's pin density, which run r19's detailed route
read as its cause. The port opening still holds about 70 cells of the
AXI4-Lite slave and the register file at the end of the stage (244 in run
r19), mostly buffers that the timing-driven global placement kept and
registers that came back during the repairs. They were not traced further.

Clock tree and global route
---------------------------

From ``reports/cts.rpt``, ``reports/grt_first.rpt`` and ``reports/grt.rpt``
of each trial, at SS (hold at FF)::

                                   r19            t1              t2
  tree: setup WNS                  -116.0         -135.8          -40.5
  tree: hold WNS at FF             -22.3          +9.7            -54.6
  first global route: WNS / TNS    -84.4 / -1,070 -127.1 / -25,452 -128.5 / -14,634
  first global route: slew pins    306            1,707           1,592
  end: core clock setup            -9.5           -120.4          -68.3
  end: config clock setup          -93.5          -34.5           -123.3
  end: hold at SS / FF             +15.8 / -9.0   +13.9 / +6.5    -73.7 / -47.6
  end: slew pins                   34             18              89
  end: instances                   70,422         71,342          70,942
  overflow                         0              0               0

Trial t1's lower density spread every unit, and the output stage moved up
to 86 um further from the east edge. Its worst core paths are the register
file's counters (``g_counter[4]``, an OAI21x1 driving 30 fF with 511 ps
slew at the clock tree stage) and ``g_merge[3]``. The config clock's miss
falls from -93.5 to -34.5 ps, since the config logic stays in the spine.

Trial t2 keeps the density and meets setup with ideal clocks, but the
walker's spread costs its own paths (``field_8_q``, -68.3 ps). Its config
clock tree spreads its 117 registers from 511 to 805 ps at the clock tree
stage: the AXI4-Lite slave's read gate (an ICGx1) drives 25.4 fF to a
tree whose leaf net got a repair buffer, 178 ps at the gate alone. The
``read_select`` registers sit at the late end (hold -47.6 ps at FF from
``s_axil_araddr``) and ``s_axil_rdata`` at the early end (setup -123.3 ps
from the counters). The config delay stages after the mux did not move the
config mean (64.4 ps early before two stages, 65.8 ps after), which was not
traced.

Detailed route
--------------

Trial t2 was detailed-routed on 4 threads as a judgement of its routing
room, beside the slice's ECO stages, and stopped after iteration 3 to
land these results. Markers after each iteration, against run r19 on 14
threads::

  iteration      0       1       2       3
  trial t2     66325   24761   23670    5939
  run r19      48021   15480   13954    5357

The first iteration laid 1,843,466 um of wire (run r19: 1,508,455 um, 22%
less). After iteration 2 (``reports/route_drc.rpt-2.rpt``) only 2,021 of the
23,670 markers lie west of x 100 um, and the rest spread over the whole
spine (6,684 between x 100 and 200 um, 3,599 between 300 and 400, 3,670
between 600 and 700), mostly on M3 (9,530) and M2 (6,604). By height they
gather in the spine's middle: 20,168 between y 215 and 240 um of a spine
from 198.72 to 252.72 um, where run r19's markers also lay (2,960 of 3,522
after iteration 5 between y 215 and 225). The walker's nets are still the
most named (7,697 references), then the merge stages and the supply nets.
After iteration 3 the count is close to run r19's, with 324 markers west of
x 100 um and 2,262 between x 100 and 200 um, where the spread walker now
lies, and again 5,777 of 5,939 between y 215 and 240 um.

The spread moved the crowding rather than removing it. Cell area per
5.4 um band of the spine's height at the end of global route, as a share of
the band's area (odb count)::

  band from y (um)   198.7  204.1  209.5  214.9  220.3  225.7  231.1  236.5  241.9  247.3
  run r19            16.3   24.9   29.6   24.6   25.5   23.3   21.6   19.3   14.8    2.4
  trial t2            5.7    3.8   13.2   22.7   38.8   40.9   37.0   27.8   14.9    2.1

Trial t2's routability inflation pushed the cells to the spine's middle,
where they now fill 37 to 41% of three bands while the southern ones hold
4 to 13%. The routing room of the middle bands, not the walker's alone, is
what the next placement must give.

What follows
------------

Neither trial has timing near closure at global route, and trial t2's
detailed route converges no faster than run r19's, so neither is a run to
finish. The placement change of trial t2 is committed as the flow's
current state and is not a fix: the next placement must spread the spine's
cells over its height, and the config domain's gated trees need their gates
near their registers.
The placement picture of trial t2 is ``doc/images/piccolo_hmac_place.png`` at commit f00200f; run r25 replaced it.
