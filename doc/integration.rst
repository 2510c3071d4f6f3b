Integration notes
=================

``piccolo_hmac`` is delivered as a hardened block with its eight slices in
place. The chip supplies two clocks from one source, two active-low resets,
the header stream from a parser placed next to the west edge, a receiver at
the east edge, an AXI4-Lite master for software, and power through the bump
array over the block. Ports, registers and reset behaviour are specified in
"Interface", and sizes and timing budgets in "Specification".

The slice is signed off and the top is not. The figures below name the
run that gave them. Run r23 is the slice's final layout and its sign-off,
run r18 is the first routed top, and runs r19 and r25 are the top rebuilt
on the clock trunk and then on an even spread of the spine, measured at
their clock tree and global route stages.

Clocks
------

``cfg_clk`` is ``clk`` divided by two in the chip's clock generator, and
each of its rising edges must coincide with a rising edge of ``clk`` at the
block's ports. The block is timed with the two ports in phase, and paths
between the domains are timed as synchronous paths of one ``clk`` period
("Specification", section "Clocks"). An offset between the two clocks at the
ports reduces the setup slack of the crossings in one direction and the hold
slack in the other, and must be included when the block's timing model is
used in chip timing. Both clocks must run while either reset is asserted.
In test mode the config domain runs on ``clk`` and ``cfg_clk`` is not used.

Both clock pins stand side by side on the south edge. Inside, ``clk``
climbs the port channel between the middle slice columns to an H-tree along
the spine, and ``cfg_clk`` climbs beside it to the config clock mux. The
insertion delays below are from the clock tree stage of run r25 at SS,
before routing. The final layout's figures come with its sign-off run.

.. list-table:: Clock arrival after the pin, run r25, SS
   :header-rows: 1

   * - Sinks
     - Arrival
   * - Column taps of the H-tree
     - 370.5 to 381.0 ps
   * - Slice ``clk`` pins
     - 399.0 to 406.0 ps
   * - Top registers on ``clk``, mean of each column
     - 627.6 to 650.5 ps
   * - Top registers on ``clk``, spread inside a column
     - 556.1 to 715.6 ps
   * - Slice registers, slice pin plus the slice view's insertion of 238 ps
     - 11.7 ps before to 13.9 ps after the mean of their column
   * - Config registers on ``cfg_clk``, mean of the gated and of the others
     - 394.9 and 390.3 ps

Inside the slice, its own sign-off measured a clock latency of 357.7 ps at
SS, a skew of 93.4 ps and a skew of 38.2 ps between its port registers
against the limit of 42 ps (run r23). The skew at the top's port registers
has not been measured since run r18. Run r18, on the
clock distribution that run r19 replaced, read 70.6 ps on ``clk`` and
101.4 ps on ``cfg_clk`` at SS, against limits of 42 ps and 84 ps.

Port timing
-----------

Outside delays are counted from the mean clock arrival at the block's
registers, which the constraints take from the register nearest that mean.
The chip must therefore clock the parser's and the receiver's registers at
about the same time as the block's registers, which is about 630 to 650 ps
after the ``clk`` pin at SS (run r25). The minimum input delay is 0 ps, so inputs
must not change before that mean arrival.

.. list-table:: Outside delays in mode ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``s_hdr_`` inputs, ``m_res_tready``
     - ``clk``, 0.840 ns
     - 340 ps
     - 0 ps
   * - ``m_res_`` outputs, ``s_hdr_tready``
     - ``clk``
     - 380 ps
     - 0 ps
   * - ``s_axil_`` inputs and outputs
     - ``cfg_clk``, 1.680 ns
     - 840 ps
     - 0 ps
   * - ``rst_n``, ``cfg_rst_n``
     - none
     - 840 ps to the first synchronizer stage
     - no hold check
   * - ``test_mode``, ``scan_en``
     - none
     - static at 0
     -

.. list-table:: Outside delays in mode ``shift``
   :header-rows: 1

   * - Ports
     - Clock
     - Maximum
     - Minimum
   * - ``scan_in``, ``scan_out`` and all functional ports
     - ``clk``, 10 ns
     - 3,000 ps
     - 0 ps
   * - ``test_mode``, ``scan_en``
     - none
     - static at 1
     -

The budgets are not yet met on a routed top. Run r18's sign-off missed
setup by 141.0 ps from ``m_res_tready``, and run r19 registers that ready.
At global route run r19 read setup -9.5 ps in the core clock (inside the
walker) and -93.5 ps in the config clock (worst at ``s_axil_rdata[25]``),
and hold -9.0 ps at FF. Run r25 reads -143.6 ps in the core clock (in the
walker and at ``m_res_tdata``), +125.4 ps in the config clock and hold
+7.5 ps at FF at global route.

Resets
------

Both resets may be asserted and released asynchronously to the clocks.
``rst_n`` must be held for at least 16 ``clk`` cycles and ``cfg_rst_n`` for
at least 8 ``cfg_clk`` cycles, with both clocks running ("Interface",
section "Resets").

At power-up both resets are asserted together and may be released in either
order. The block then clears its key tags and raises ``CORE_READY`` within
100 ``clk`` cycles of the release of ``rst_n``. Software waits for
``CORE_READY``, clears ``CORE_RESET``, and loads the keys. Headers may be
sent as soon as ``s_hdr_tready`` is high. Those that reach the key lookup
before their keys are loaded are returned with ``UNKNOWN_KEY``.

After ``rst_n`` alone, all keys are lost and the headers inside the block
are not returned. Software finds ``CORE_RESET`` set, waits for
``CORE_READY``, clears ``CORE_RESET`` and loads all keys again.

After ``cfg_rst_n`` alone, traffic, keys, counters and ``CORE_RESET`` are
unchanged. A key entry whose update was cut by the reset between its first
midstate word and its tag write is left not valid. Software repeats that
update from its first word.

Parser and receiver after a core reset
--------------------------------------

The parser must abandon the header it is sending when ``rst_n`` is asserted
and start again with a first beat, carrying its descriptor, once
``s_hdr_tready`` is high. The block takes the first beat accepted after a
reset as the first beat of a header and cannot tell the rest of an old
header from a new one.

A header that was partly sent on ``m_res_`` when ``rst_n`` was asserted ends
without ``m_res_tlast``. The receiver must discard the beats that it holds of
such a header, and it must not wait for the headers that were inside the
block. Parser and receiver should therefore be reset together with
``rst_n``, or be told of it.

Loading a key
-------------

The block stores a key as two SHA-256 midstates. For a key *K* of at most 64
bytes, zero-padded to 64 bytes, the inner midstate is the SHA-256 state after
compressing the single block *K* XOR ipad, and the outer midstate the state
after *K* XOR opad. Longer keys are first hashed as RFC 2104 requires. Word
*w* of a midstate is the state word H\ *w*. The entry for a key is key ID
bits 5:0, and two key IDs with the same low six bits cannot be loaded at the
same time.

.. list-table:: Loading entry *e*
   :header-rows: 1

   * - Step
     - Access
     - Data
   * - 1
     - Read ``STATUS`` until ``CORE_READY`` is 1
     -
   * - 2
     - Write ``KEY_IN``\ *e*, words 0 to 7
     - Inner midstate
   * - 3
     - Write ``KEY_OUT``\ *e*, words 0 to 7
     - Outer midstate
   * - 4
     - Write ``KEY_TAG``\ *e*
     - Key ID bits 31:6, policy bit, valid bit set

Each write uses ``s_axil_wstrb`` 0xF. If a write is answered with
``SLVERR``, software waits for ``CORE_READY`` and starts again at step 2. A
write answered with ``OKAY`` has been applied in all slices.

From the first midstate word of step 2 until the tag write, headers that use
the entry are returned with ``UNKNOWN_KEY``. A key is retired by writing its
tag with the valid bit clear. To change keys without dropping traffic, the
new key is loaded under a key ID with other low bits, and the sender moves
to it before the old entry is retired.

Floorplan, pins and bumps
-------------------------

The block is a rectangle of 744.606 x 449.280 um (run r19). It routes signals on M1 to
M7 and its power on M8 and M9, which leaves no layer for chip wiring over
it.

The pin order of each level is a file in the repository, and the floorplan
of that level places its pins from it. ``constraints/piccolo_hmac/pin_order.csv``
holds the top's pins and ``constraints/hmac_slice/pin_order.csv`` the
slice's. Both are written by ``scripts/pin_order.tcl`` from the pin rules
of each level, and the hand-off delivers them as
``piccolo_hmac_pin_order.csv`` and ``hmac_slice_pin_order.csv``. The
hand-off check compares each file with the pins of the final layout (names,
edge, order along the edge, layer and shape) and with the pin labels of
its GDS, and fails on any difference.

.. list-table:: Columns of a pin order file
   :header-rows: 1

   * - Column
     - Contents
   * - ``pin``
     - Port name, one bit per row
   * - ``edge``
     - ``west``, ``south``, ``east`` or ``north``
   * - ``layer``
     - Metal of the pin shape
   * - ``position_um``
     - Centre of the pin along the edge, from the die's south-west corner
   * - ``width_um``
     - Size of the pin along the edge
   * - ``depth_um``
     - Size of the pin into the die, from the die edge

.. list-table:: Pins of ``piccolo_hmac``
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span
     - Layers
   * - West
     - ``s_hdr_*``, ``rst_n``
     - 644
     - y 198.672 to 250.620 um, along the spine
     - M4, M6
   * - East
     - ``m_res_*``
     - 651
     - y 198.672 to 250.620 um
     - M4, M6
   * - South
     - ``clk`` and ``cfg_clk`` first, then ``cfg_rst_n``, ``s_axil_*``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 133
     - x 367.312 to 377.424 um, at the port channel
     - M5, M7
   * - North
     - None
     - 0
     -
     -

The top's pins are 0.4 um deep and one track wide. The stream data of each
edge is split around the handshakes, so that the controls enter at the
middle of the spine.

.. list-table:: Pins of ``hmac_slice``, on its spine-facing edge
   :header-rows: 1

   * - Group
     - Span along the edge
   * - ``key_*``, ``rst_n``, ``test_mode``
     - x 2.028 to 6.444 um
   * - ``in_*``, ``clk``, ``out_*``
     - x 24.876 to 152.268 um, centred
   * - ``scan_*``
     - x 174.924 to 175.116 um

The slice has 1,378 signal pins, all on M5 at a pitch of 0.096 um and
0.024 x 0.192 um in size. The spine-facing edge is the south edge in R0 and
the north edge in the MX copies. Its supply pins are M7 straps. The slice
abstract shows the reserved M6 band along the spine-facing edge and the
slice's coarse M6 straps in it as obstructions.

Supply enters only from the bump array of ``power/piccolo_hmac_bumps.csv``,
written by ``power/bump_map.tcl`` from the top's floorplan. It holds 112
bumps, 56 VDD and 56 VSS, at 50 um pitch in 8 rows of 14, alternating and
centred on the die. The hand-off check requires an M9 supply pin of the
same net within 10 um of every bump.

Power and IR drop
-----------------

Static IR drop may be 3% per rail at 1.25 times the peak-workload power,
shared as 0.6% in the slice from its M7 pins and 1.8% in the top from the
bumps ("Specification", section "IR budget"). The chip's own drop to the
bumps is not part of this budget.

.. list-table:: Power and IR figures
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Slice power, peak workload
     - 22.98 mW
     - r23 sign-off
   * - Slice drop, worse rail
     - 0.48%
     - r23 sign-off
   * - Both levels, 1.25 times peak power
     - VDD 2.021%, VSS 13.739% (fails)
     - r18 sign-off of the top with r16's slice
   * - Top alone, OpenROAD estimate on the changed grid
     - VDD 2.43%, VSS 1.62% (run r18's grid: 10.26%)
     - r19 trial database, not sign-off

All IR figures are estimates. The SRAMs draw 3.33 mW each in sign-off's
power, which is the Liberty figure and above the specification's 2.5 mW per
64x256 macro at one access per cycle, so the drops are pessimistic. The
OpenROAD estimate differs from sign-off's check in corner, activity, wiring
and resistance, and no sign-off ir check has run on run r19.

Scan
----

Scan is full, with nine chains. Chain *n* runs from ``scan_in[n]`` to
``scan_out[n]`` through slice *n* for *n* from 0 to 7, and chain 8 through
the top. A shift runs with ``test_mode`` and ``scan_en`` at 1 and ``clk`` at
10 ns (100 MHz). ``test_mode`` must stay at 1 for the whole test, because it
switches the config domain's clock. In operation ``test_mode`` and
``scan_en`` are tied to 0.

.. list-table:: Chain lengths
   :header-rows: 1

   * - Chains
     - Flops
     - Run
   * - 0 to 7, each
     - 15,040 (the slice's chain holds 15,038)
     - r18, traced on its global-route netlist
   * - 8
     - 10,100 in run r18, 10,111 at run r19's placement
     - r18, r19

One load of the longest chain takes 15,040 cycles, about 150 us. In run r18
all nine chains shifted correctly in simulation of the global-route
netlist. The final netlists of runs r18 and r19 have not been simulated.
The SRAM enables are held off in test mode, so scan neither tests nor
changes the memories, and the block contains no memory self-test.

Known limits of this release
----------------------------

- The top is not signed off. The slice passed its sign-off in run r23, so
  its views of that run are final.
- The top's last finished layout is that of run r18, with ``clk`` on the
  west edge. The pin order file follows the floorplan of run r19, with
  ``clk`` on the south edge, so the hand-off check fails on that layout's
  west and south edges. The slice's final layout of run r23 matches its
  file.
- The top has no finished layout after run r18. Run r19's detailed route
  was stopped with 1,700 markers after iteration 10, and run r25's stood
  at 325 after iteration 14 when this release was written, so the top's
  port skew, slack on extracted parasitics and IR drop have not been
  measured since run r18.
- The stream inputs need hold buffers at the west edge (1,391 in run r19 at
  global route), because their minimum input delay is 0 ps from the mean
  register arrival and the two clock paths share only their first part.
- IR drop of both levels failed on VSS in run r18 (13.739%). The grid change
  of run r19 is judged only by an estimate.

Hand-off views
--------------

One clean run of the Makefile produces all views below.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Contents
   * - GDS
     - Slice and top
     - Final layout
   * - LEF
     - Slice and top
     - Abstract with pins, power pins and obstructions
   * - Liberty
     - Slice and top
     - Timing model at the sign-off corners
   * - Netlist
     - Slice and top
     - Final netlist with scan chains
   * - SPEF
     - Slice and top
     - Extracted parasitics of the final layout
   * - SDC
     - Slice and top
     - Constraints for modes ``func`` and ``shift``
   * - Bump map
     - Top
     - Bump positions and rails (``piccolo_hmac_bumps.csv``)
   * - Pin orders
     - Slice and top
     - The pin order files that the floorplans read (``*_pin_order.csv``)
   * - Layout pins
     - Slice and top
     - Pin shapes read from the final database (``*_pins.csv``)
   * - IR reports
     - Slice and top
     - Static IR drop per rail on the peak workload
