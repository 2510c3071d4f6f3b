r09: first top run into detailed route
======================================

The top was rebuilt in the default build folder from its synthesized netlist
(the merge chain with the lighter west stage) on the routed slice views: the
abstract written at the slice's detailed route, its slow, typical and fast
timing views and its GDS. The floorplan, power grid and placement were rerun
because the abstract changed. Four causes found on the r05 placement in
trial runs were fixed first.

Hold repair and scan_en
-----------------------

The clock tree stage repaired hold a second time with ``scan_en`` free, which
adds hold checks from the ``scan_en`` port to every SE pin that neither mode
times. Hold is now repaired with ``scan_en`` at 0, each SI pin still short gets
a buffer of its own and the pass is repeated, and a last pass runs with
``scan_en`` at 1. The stage report gives both settings. In this run the first
pass met hold with its margin (11,421 buffers), no SI pin was left short and
the pass at 1 found nothing to repair::

  [INFO RSZ-0032] Inserted 11421 hold buffers.
  scan isolation: 0 SI pins got a buffer of their own
  [INFO RSZ-0033] No hold violations found.

Cells deep in the channels
--------------------------

On r05 the first global route left overflow in the south slices, on register
file and AXI4-Lite slave nets whose cells legalization had pushed about 165 um
down two channels. Each channel is now a hard placement blockage except for
its 20 um next to the spine, and the port channel also keeps its 15 um at the
south edge for the port buffers. The blockages stop at the rows' end caps, or
the placement check fails on every end cap of a channel row (DPL-0033, 7,642
cells). Before each legalization, cells that repair left over a slice or over
a blocked part are moved to that keep-out's spine edge (1,938 cells at the
first legalization of the placement), because the legalizer
does not search 200 um: with the reach raised to 200 um instead it ran for
more than five minutes without ending. No cell was left in a blocked part. The
finishing stage lifts the blockages so that the rows under them get fillers.

Clock nets and chain ends
-------------------------

The five buffers ahead of the tree's root on the ``clk`` port net came from
the tree builder's own long-wire repair, not from placement (the placed
database had the port drive all 390 sinks)::

  [INFO RSZ-0047] Found 11 long wires.
  [INFO RSZ-0048] Inserted 21 buffers in 11 nets.

They stay, since they carry the 370 um from the west edge to the root. The
clock nets are kept dont_touch during every repair, and setup repair no longer
clones clock gates. On r05 a clone of a register file counter gate was left
with a 428 ps slew on its enable. Scan chains 0 to 7 now end on a core clock
flop of the top, taken from chain 8 where the port channel meets the spine, so
the ``scan_out`` ports are driven over one short wire. The project's chain
tracer, run on the global-route database, follows every chain from its
``scan_in`` to its ``scan_out`` port with no flop left over:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Last flop
   * - 0 to 7
     - 14,915 each (14,914 in the slice)
     - a register file counter flop of the top
   * - 8
     - 10,108
     - top logic, near ``scan_out[8]``

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 trial (placed slice views)
     - r09
   * - Setup at SS after the tree (WNS / TNS)
     - -325.9 / -8,395.9 ps
     - -84.4 / -261.6 ps
   * - Worst endpoints after the tree
     - six ``scan_out`` ports, four clock gate enables
     - three clock gate enables in the output stage
   * - ``scan_out`` ports after the tree
     - down to -372.3 ps
     - +86.3 to +171.3 ps
   * - Register file counter gate enables
     - -179.6 ps
     - +18.5 ps
   * - Hold after the tree, ``scan_en`` at 0 (SS / FF)
     - +10.1 / +9.6 ps
     - +10.3 / +6.4 ps
   * - Hold after the tree, ``scan_en`` at 1 (SS / FF)
     - not read
     - +40.2 / +10.0 ps
   * - ``clk`` latency at SS
     - 667 to 892 ps
     - 487 to 703 ps
   * - Instances after the tree
     - 80,767
     - 72,144
   * - Global route overflow (first route)
     - 1,233
     - 1,503
   * - After global route: setup at SS, hold at SS / FF
     - -529 ps at the start of the setup pass
     - -153.4 ps, -37.7 / -83.6 ps (``scan_en`` at 1: +42.0 / -70.3 ps)
   * - Detailed route
     - not run
     - stopped in its first iteration

Clock gate enables
------------------

The register file's counter gates, -179.6 ps on r05, now pass (+18.5 ps at
the tree). On r05 their enables ran from ``count_verdict`` in the output
stage to a clone of the gate that the placement's setup repair had made and
left with a 428 ps slew, and the launching flop sat 269 ps later on the tree
than the gate. Without clones and with the clock nets left to the tree
builder, the same path has 242 ps between the two clock pins and meets.

Three gates in the output stage now miss instead, by up to 84.4 ps after the
tree::

  u_output_stage/g_skid[1].u_skid_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1209.37 1293.81  -84.44 (VIOLATED)
  u_output_stage/g_skid[0].u_skid_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1209.54 1292.97  -83.43 (VIOLATED)
  u_output_stage/u_output_gate/u_icg/ENA (ICGx1_ASAP7_75t_L) 1188.25 1257.80  -69.56 (VIOLATED)

Their enables (``skid_write``, ``output_load``) depend on the
``m_res_tready`` port through four gates. With the port's 340 ps budget, the
uncertainty and the gate's setup, 420 ps are left after the mean register
clock for the port wire and those gates. Each gate heads a branch of about
650 flops, so the tree clocks it about 210 ps ahead of that mean. No
placement or sizing recovers that. Delaying the three gates' clocks would move
about 1,950 flops that drive the ``m_res_`` ports by the same amount. The fix
belongs in the RTL: the gate enables must come from registers, with
``m_res_tready`` acting only on the data side.

Global route
------------

Far channel cells are gone, but the first global route still left overflow,
now in the slices' M6 band next to the spine::

  M6             3575908        524302           14.66%             5 /  0 / 1097
  M7             4248184         23701            0.56%             0 /  3 / 314
  Total         15299232       2785502           18.21%            10 /  5 / 1503

Of its 1,159 congested cells, 1,077 have no capacity at all. The horizontal
ones lie on the columns of the slice's M7 supply straps, the vertical ones
within 2.2 um of the slice's spine edge and on the rows of the band's M6
strap pairs. The slice's abstract leaves the band's M6 free between those
pairs. The top's own supply shapes are the main cause: the same global
route on the clock tree database with every special wire of VDD and VSS
removed left 100 overflow in 76 cells instead of 1,503 in 1,159. Over the
slices those shapes are the M8 mesh and the M7 to M8 via arrays on the
slice's supply pins (2.2 million V7 shapes in the router's count). Which of
them takes the band's capacity was not found. The setup pass on global-route
parasitics had not finished after 15 minutes (560 endpoints, -153.4 ps at
its start, worst ``u_srh_walker/sid_equal[0]``), so it was stopped. The stage
now repairs only slew and capacitance there and judges the first route's
congestion report. Its timing summary was then lost to EST-0005, since the
estimate came after the antenna step, and it has since been moved ahead of
that step.

The global route stage was repeated in a trial folder on the same clock tree
database with the reordered reports. On global-route parasitics setup reads
-153.4 ps (TNS -17,518.4 ps) at SS, and hold, which the clock tree stage met
on placement estimates, misses again::

  hold WNS -37.7 ps at SS, -83.6 ps at FF
  hold WNS with scan_en at 1 42.0 ps at SS, -70.3 ps at FF

The worst hold endpoints are ``g_broadcast[0]`` job and beat targets, the key
bridge and SI pins in the register file and order FIFO, so the clock tree's
balance shifts once its nets take their routed layers. The stage needs at
least a hold pass on global-route parasitics.

Detailed route was started on this database with the overflow left and setup
far from met, because there was no time for another global route.

Detailed route
--------------

Pin access took 5.5 minutes and track assignment 4, both on 4 threads. The
first routing iteration then advanced by about 10% of its tiles every
6 minutes, with violations growing as it went::

  Completing 10% with 5518 violations.
  Completing 50% with 42472 violations.
  Completing 80% with 58844 violations.

The run was stopped after 66 minutes, before the first iteration ended, so
no routed database exists. The fill and GDS steps were run instead on the
global-route database (no signal wires), which placed 1,028,791 fillers with
both supplies connected and merged the slice's GDS into a 249 MB GDS. The
extraction there found nothing to extract, so the stage stopped at the SPEF.
Those files stand in the build folder as ``6_final.odb``, ``6_final.def`` and
``6_final.gds`` so that sign-off can be run, and every routing, DRC, LVS and
extracted timing result from them is meaningless.

Not run or not checked
----------------------

- Timing on extracted parasitics, at either corner, in either mode.
- Sign-off on the top.
- The scan shift simulation. Only the chain tracer ran.
- Timing repair on global-route parasitics (see above).
- The top was built on the slice views written from the slice's detailed
  route. The slice flow now writes them after its ECO, so the top must be
  rebuilt on the new views.

Partial sign-off on the unrouted database
-----------------------------------------

``signoff run --only structure,crossings,placement,macros,grid,sdc,constrained,exceptions``
ran on the global-route database written as ``6_final.odb``, with the
slice's final views (``-D slice=build/hmac_slice_final``). The timing checks
stopped at extraction (``extraction found no routed net``). The structure
check named two constant response bits (``s_axil_bresp[0]``,
``s_axil_rresp[0]``, since listed as allowed), drivers that can fight on every
``scan_out`` port (cause not traced yet), and an
undriven B1 pin on a placement clone of the configuration clock mux.
Placement and grid passed on that database. The macros check found the
slice abstract that the top was built with different from the final one in
11 obstruction layers, because the top was built before the slice's ECO. The
crossings check named 40 unlisted crossings: ``scan_in[7]`` into
``u_slice_7.scan_in``, and the slices' constant ``out_user[71:68]``, for which
the slice views give no timing arc. All of these are open.
