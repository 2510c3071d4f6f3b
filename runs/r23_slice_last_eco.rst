r23: slice, last ECO with only the changed nets routed
======================================================

Run r20's slice failed sign-off on slack, clocks and record. Its second
timing ECO round routed every net again, and on the new wires setup fell
to -45.8 ps at SS from ``out_ready`` into ``u_output/user_value`` (run r15
on the same scripts: +2.2 ps). One clock pin,
``u_output/in_credit$_SDFF_PN0_/CLK``, read 63.2 ps at TT against 60 ps.
This run adds a last ECO stage (``slice-eco-final``,
``flow/hmac_slice/eco_final.tcl``) on the twice-rerouted layout. It repairs
what is left and routes only the nets on changed cells, with the method of
run r22 (a scratch session in which every other net is held as special
wires), so every other wire stays exactly as it was. The stages before it
were not run again, since their inputs are unchanged.

Causes read on run r20's layout
-------------------------------

The far clock pin is an output port register 99.0 um from its clock buffer
(``clock_split_221813``), which the second round's clock split had placed
at the centre of its 21 registers; the other 20 lie within 20 um of it.
The setup paths run from the input port through a buffer tree of fanout 38
whose last wire alone took 80.4 ps (248.8 ps slew at its end).

Changes
-------

- A register clock pin over 60 ps at SS and more than 40 um from its
  driver gets a repeater (BUFx8) halfway along its wire. One pin qualified.
- Setup repair with a 15 ps margin, hold repair with 12 ps (as in round 2),
  then legalization with every unchanged cell locked.
- The changed nets are routed in the scratch session, at most eight
  iterations per session; the held nets named in markers that remain are
  opened and routed in the next session.
- The stage reads the previous stage's extraction (``5_eco_timing2.spef``)
  instead of extracting again. Extraction puts every net's wire into
  connected order, and the DEF written from such a wire drops the end
  extension at a point inside a path. The first attempt of this run
  extracted in the session and saved the reordered wires of every net. Its
  sign-off (same output folder, since overwritten) failed lvs on 17 M2 ends
  of untouched nets missing from the GDS, drc on 16,311 V1 enclosures and
  1,543 M3 corner spacings, and routing on 21,478 M2 minimum areas. The
  router and the splice had seen none of them, because both read the
  database's own shapes.

Results
-------

From ``reports/eco_final.rpt`` (OpenROAD extraction, 8 threads)::

  before: setup WNS -49.2 ps, TNS -623.7 ps at SS; hold WNS 19.8 ps at SS, 10.8 ps at FF
  clock slew: u_output/in_credit$_SDFF_PN0_/CLK (69.9 ps at SS, 99.0 um from clock_split_221813)
              given a repeater at 53.2 30.6 um
  reroute: 317 cells changed on 836 nets, 703 routed nets opened
  scratch route: markers on 2 held nets
  scratch route: 2 held nets opened for run 2
  after: setup WNS 13.2 ps, TNS 0.0 ps at SS; hold WNS 19.9 ps at SS, 11.4 ps at FF
  0 markers in the last scratch route, 0 antenna violations, 2 scratch route runs
  instances 84037

Setup repair resized 15 cells; hold repair at the 12 ps margin added the
rest of the 317 changed cells. The stage took 20 minutes (18:33 to 18:53,
beside other runs that oversubscribed the machine), of which the two scratch
sessions' detailed routes took 436 s and 420 s, against 37 to 44 minutes
for one full reroute of the slice.

Sign-off
--------

``signoff run signoff/hmac_slice.toml -j 4 --record --out
build/signoff/hmac_slice_r23`` on the finished layout (commit 360f0e3),
started at 19:03 and done at 19:47 beside the top's rebuild::

  SIGNOFF PASS hmac_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r20
     - This run
   * - setup WNS at SS, func
     - -45.8 ps (15 endpoints)
     - +13.2 ps
   * - hold WNS at FF, both modes
     - +10.8 ps
     - +11.4 ps
   * - clock pin slew at TT
     - 63.2 ps (``u_output/in_credit``)
     - 52.0 ps (``u_rob/in_beat[457]``)
   * - port skew at SS
     - 37.3 ps
     - 38.2 ps (at most 42)
   * - clock latency at SS
     - 357.7 ps
     - 357.7 ps
   * - static IR drop
     - 0.48%
     - 0.48%
   * - utilization
     - 54.90%
     - 54.94%
   * - placed cells
     - 80,245
     - 80,378
   * - drc, lvs, routing
     - pass
     - pass (0 database shapes missing from the GDS)

The record check wrote the run's 13 figures to ``runs/signoff.csv``. The
own checks on this layout (``make scan-shift-slice`` and
``scripts/check_slvt.tcl``)::

  pass random: scan_in -> scan_out: 15038 flops, true, 15295 bits checked
  scan shift: 1 chains from 3 initial states, 0 failing, pattern 15294 bits, 30332 cycles
  slvt share of hmac_slice: 17248 of 80328 standard cells, 21.47% (limit 35%)

The slice's hand-off views were written from this layout
(``make handoff-slice HANDOFF=build/handoff_r23
HANDOFF_SLICE_SIGNOFF=build/signoff/hmac_slice_r23``) and pass their
checks: the LEF and GDS read back against the database's pins, the pin
order (1,378 pins on the south edge), and Liberty at SS and FF loaded with
the netlist in both modes (80,383 instances linked, 15,043 registers).

What was not run
----------------

The slice's first ECO and its two timing rounds still route every net
again, and a hold round's change set (about 1,000 buffers) has not been
routed this way (run r22). The stage's clock-pin rule was seen to act on
one pin only.
