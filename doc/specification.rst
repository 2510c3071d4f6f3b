Specification
=============

Piccolo-HMAC verifies the HMAC TLV of SRv6 headers (RFC 8754, section 2.1)
at the rate of a 400GbE port. The block ``piccolo_hmac`` is built in ASAP7
and contains eight copies of one hardened partition, ``hmac_slice``, arranged
in two rows on either side of a spine of top logic. The top parses each
header, hands it to a slice, and returns the headers in arrival order with a
verdict. A slice stores up to eight headers, hashes them on its SHA-256
engines with keys from its key store, and compares the digests. What is
seen at the ports and registers, the checks and their order, and the reset
behaviour are specified in "Interface".

Units
-----

.. list-table:: Top level, ``piccolo_hmac``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Input stage
     - Registers the ``s_hdr_`` stream and captures the descriptor on the
       first beat.
   * - SRH walker
     - Reads the IPv6 and segment routing headers at the descriptor's
       offsets, walks the TLVs one step per cycle to the HMAC TLV, makes the
       checks that precede the key lookup, and writes the job word.
   * - Dispatcher
     - Holds eight credits per slice and sends each header to the next slice
       in round-robin order that has a credit. It pushes the slice number
       into the order FIFO.
   * - Broadcast chain
     - Four pipeline stages along the spine, one under each slice column,
       carrying beats and job words from west to east. Stage *k* drives
       slices *k* and *k* + 4.
   * - Merge chain
     - Four pipeline stages along the spine carrying result beats from west
       to east to the output stage, with back-pressure from
       ``m_res_tready``.
   * - Output stage
     - Registers the ``m_res_`` stream.
   * - Config
     - AXI4-Lite slave and register file on ``cfg_clk``, ``CORE_READY`` and
       ``CORE_RESET``, and the key write broadcast to the slices on ``clk``.
   * - Clock and reset
     - Reset synchronizers, the reset pipeline to the slices, and the test
       clock mux.

.. list-table:: Partition, ``hmac_slice``
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - Reorder buffer (ROB)
     - Eight slots of eight 512-bit beats in two fakeram7_64x256 macros (low
       and high halves). Slot metadata, the job word and the verdict are
       held in flops.
   * - Text builder
     - Reads the slot and delivers the HMAC text with its padding to an
       engine as 32-bit words in block order, byte-aligned from any offset.
   * - Key store
     - KEY_IN, KEY_OUT and TAG macros, read together at the start of a job.
   * - SHA-256 engines
     - ``ENGINES`` engines of two interleaved contexts each. The inner hash
       starts from the inner midstate and the outer hash from the outer
       midstate over the inner digest.
   * - Compare
     - Compares the 32-byte digest with the HMAC field and writes the
       verdict into the slot.
   * - Output
     - Sends finished slots in arrival order on ``out_`` from an output
       register backed by two skid entries, so every ``out_`` port is driven
       by a flop, and returns a credit when the last beat of a header is
       taken.

Pipeline
--------

A header enters at the west end of the spine. The input stage registers
each beat, and the walker extracts the fields of the segment routing header
while the beats pass. The dispatcher chooses a slice, and the beats follow
the broadcast chain to it. The job word follows the last beat of its header.
When the walker has already decided a verdict, the job word carries it and
the slice stores the header without hashing it.

In the slice the beats are written into a free slot. A job starts when a
context is free. Its first cycle reads KEY_IN, KEY_OUT and TAG at key ID bits
5:0 and compares the tag in the same cycle. A job that fails the tag or the
policy check is finished with its verdict and uses no engine time. Otherwise
the context takes the inner midstate, keeps the outer midstate, and hashes
the text that the builder delivers. The outer hash follows on the same
context. The compare writes the verdict into the slot, and the output sends
the slot's beats after all older slots of the slice have left.

The merge chain takes result beats from the slices in the order held by the
order FIFO. A stage inserts the next header in order only after the previous
header in order has passed it completely, or, when that header comes from a
stage further east, after that stage reports it inserted. Headers therefore
never interleave on ``m_res_``, and idle cycles may appear inside and between
headers.

Engine schedule and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round logic of an engine is split over two cycles and its two contexts
take turns, so that each context completes a round every two cycles. One
block takes 130 cycles of a context (64 rounds of two cycles, and two
cycles for load and feed-forward).

The text is ``22 + 16 * (Last Entry + 1)`` bytes ("Interface", section
"Checks"). The inner hash covers the
text with its padding of at least nine bytes, because the key block is
already absorbed in the midstate. The outer hash covers the 32-byte inner
digest with padding, which is one block.

.. list-table:: Blocks per header
   :header-rows: 1

   * - SIDs
     - Text bytes
     - Inner blocks
     - Outer blocks
     - Context cycles
   * - 1
     - 38
     - 1
     - 1
     - 260
   * - 4
     - 86
     - 2
     - 1
     - 390
   * - 16
     - 278
     - 5
     - 1
     - 780

The block has ``8 * 2 * ENGINES`` contexts. The interval between headers is
at least the context cycles of one header divided by the number of
contexts, and the target is one four-SID header every 13 cycles. The table
gives that bound; the sustained four-SID run (bench ``+test=sustained``)
measures 12.4 cycles with ``ENGINES`` = 2 (12.37 at commit 62031a8).

.. list-table:: Throughput per engine count
   :header-rows: 1

   * - ``ENGINES``
     - Contexts
     - Four-SID interval, at least
     - Sixteen-SID interval
     - Four-SID target
   * - 1
     - 16
     - 24.375
     - 48.75
     - Missed
   * - 2
     - 32
     - 12.1875 (12.4 measured)
     - 24.375
     - Met with about 0.6 cycles (5%) to spare at the measured interval
   * - 3
     - 48
     - 8.125
     - 16.25
     - Met, close to the input limit of 8 cycles

``ENGINES`` is 2 or 3, not 1. At 13 cycles per header each of the 32
contexts of the planned size has ``13 * 32 = 416`` cycles per header, which
is 26 cycles more than the hashing needs. The key read, the text delivery,
the switch from inner to outer hash and the compare must fit in those 26
cycles. The next job's key read and first words therefore overlap the
current job's hashing. The sustained four-SID testbench run measures the
interval (``packet_interval_cycles``).

Each header of 512 bytes takes eight beats at the input and eight at the
output. At the target rate both streams are busy in 8 of 13 cycles
(62%).

Credits and order
~~~~~~~~~~~~~~~~~

A slice returns a credit when the last beat of a header is taken at
``out_``, and the top pops the order FIFO entry no later than the merge takes
that beat. A header therefore holds its credit from dispatch until it has
left its slice, and at most ``8 * 8 = 64`` headers are between the
dispatcher and the merge. The order FIFO has 64 entries.

At the sustained rate a slice receives one header in ``8 * 13 = 104``
cycles and keeps each four-SID header for about 430 cycles (eight writes,
the 416 cycles of a context, eight reads). About four slots are in use, and
the other four absorb the variation, such as short headers that wait behind
a long one.

Output stage
~~~~~~~~~~~~

The output stage holds three beat registers of 649 bits (data, keep, last
and user), written in turn from the east end of the merge chain, and a
one-hot read pointer of three registers that selects the beat on ``m_res_``
through an AO222 multiplexer per bit. ``m_res_tvalid`` is a register. A beat
is taken at a clock edge where ``m_res_tvalid`` and ``m_res_tready`` are both
high, and on that edge the read pointer moves to the next entry, the
occupancy falls by one and ``m_res_tvalid`` takes the next entry's state.
Only these registers, the release decision ``advance_next`` and the
counter pulse of a header's last beat see ``m_res_tready``. While it is low the read pointer and
the selected entry stay unchanged, so the beat on the port holds.

A beat register is written only when it is free, and whether it is free is
known from the occupancy and pointers of the previous cycle. The entry that
was taken on an edge is therefore written no earlier than the next edge, by
which time the pointer has moved away from it. The merge chain's advance
is decided one cycle ahead, and a released beat lands on the second edge
after the decision. The decision counts the beats already released and
not yet landed with the occupancy: a beat is released only while the
occupancy after this edge, plus the beat released in the previous cycle if
there was one, is at most two, so a beat that lands always finds a free
entry. The entry that the read pointer moves to can be written on the same
edge, and which entry that is and whether a beat lands there are known a
cycle ahead, so ``m_res_tvalid`` takes the next entry's state including a
beat that lands on that edge. Three entries then keep the stream at one
beat per cycle while ``m_res_tready`` stays high. The stage never
drops or repeats a beat for any pattern of ``m_res_tready``, including a low
ready in each beat of a header and a ready that rises in the cycle after a
beat is taken.

Memories
--------

Each slice contains five SRAM macros and the top contains none, 40 in all.
Each macro is behind a wrapper (``sram_64x256`` or ``sram_64x28``) that
holds the enable off in test mode.

.. list-table:: Macros of one slice
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Address
   * - ROB low
     - fakeram7_64x256
     - Bytes 0 to 31 of each beat
     - Slot and beat
   * - ROB high
     - fakeram7_64x256
     - Bytes 32 to 63 of each beat
     - Slot and beat
   * - KEY_IN
     - fakeram7_64x256
     - Inner midstate, eight 32-bit words
     - Key ID bits 5:0
   * - KEY_OUT
     - fakeram7_64x256
     - Outer midstate, eight 32-bit words
     - Key ID bits 5:0
   * - TAG
     - fakeram7_64x28
     - Key ID bits 31:6, policy, valid
     - Key ID bits 5:0

fakeram7_64x256 measures 33.25 um by 46.8 um and fakeram7_64x28 14.63 um by
6.0 um. Both have their pins on the left edge on M4.

Key store
~~~~~~~~~

Software writes 32-bit words, and the macros have no write mask. A midstate
word is therefore merged by read-modify-write, which reads the entry in one
cycle and writes the merged entry in the next. In the cycle that a midstate
word is written, the valid bit of the entry is cleared in TAG. Only a tag
write sets it. A lookup of an entry under update finds it not valid and
gives ``UNKNOWN_KEY``, and no header hashes with a mix of two keys. Job reads
and software writes share the single port of each macro, and their order is
free ("Interface", section "Where requests meet").

ROB port budget
~~~~~~~~~~~~~~~

Each ROB macro has one port. Writes from ``in_`` have priority. The text
builder reads the beats holding the source address, the segment list and
the HMAC field, and the output reads each beat once.

.. list-table:: ROB accesses per header, at most
   :header-rows: 1

   * - Access
     - Four SIDs
     - Sixteen SIDs
   * - Writes from ``in_``
     - 8
     - 8
   * - Text and HMAC field reads, no beat reused
     - 6
     - 9
   * - Output reads
     - 8
     - 8
   * - Total
     - 22
     - 25
   * - Cycles per header per slice at full rate
     - 104
     - 195
   * - Port occupancy
     - 21%
     - 13%

The sixteen-SID rate is set by the engines (24.375 cycles per header). An
outgoing header pauses while an incoming header's beats are written, for
at most eight cycles per incoming header. Each run of idle cycles inside an
outgoing header, with ``out_ready`` high, is at most one cycle longer than
the incoming beats written from four cycles before it to its end.

Read timing
~~~~~~~~~~~

The key read and the tag compare fit in one cycle. Both macro models give
a clock-to-output of 218 ps and a setup and hold of 50 ps. The table takes
the capturing flop's setup from the SS library (SDFHx1) and applies the 5%
late derate to the data path.

.. list-table:: Key read with tag compare, SS corner
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 840
   * - Setup uncertainty
     - -25
   * - Setup of the capturing flop
     - about -35
   * - Left for the data path, derated
     - 780
   * - The same before the 5% derate (780 / 1.05)
     - 743
   * - TAG clock-to-output
     - -218
   * - Left for the compare, the valid bit and wire
     - 525
   * - 26-bit compare, XNOR and a four-level AND tree (SS library tables)
     - about -200
   * - Margin for wire and for clock skew between macro and flop
     - about 325

KEY_IN and KEY_OUT go straight from the macro to the context registers and
have more margin than TAG. The macro models have one timing table for all
corners, and these figures are estimates.

The same models require 50 ps of hold on each input at all corners, which
is more than a register's clock-to-output at the FF corner. Hold repair
therefore buffers the macro inputs, and the outline allows about five hold
buffers on each of the 1,092 macro inputs of a slice.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk``
     - 0.840 ns
     - Port ``clk``
     - Core, the slices, and the top except config
   * - ``cfg_clk``
     - 1.680 ns
     - Port ``cfg_clk``, ``clk`` divided by two outside with aligned rising
       edges
     - AXI4-Lite slave and register file

The period of ``clk`` is two cycles of a minimum 400GbE packet slot. Both
clocks are created on their ports and timed together as synchronous clocks.
A path from ``cfg_clk`` to ``clk`` is launched on a ``cfg_clk`` edge and
captured on the next ``clk`` edge, and a path from ``clk`` to ``cfg_clk``
launched on the ``clk`` edge between two ``cfg_clk`` edges is captured on the
next ``cfg_clk`` edge. Each crossing therefore has 840 ps, the same as a
core path. Key writes, ``CORE_READY``, the counters and ``CORE_RESET`` cross
this way without synchronizers. The clock tree balances the sinks of both
clocks against each other for this reason.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the south edge at the mouth of the port channel between
the middle slice columns, beside ``cfg_clk``. From the pin a trunk of
BUFx12f repeaters climbs the channel to the middle of the spine. The
channel is kept free of logic except at its two ends, so its keep-out
leaves two windows of two rows at a third and at two thirds of its length,
which hold the trunk's repeaters. There the trunk splits into an H-tree
along the spine: the middle drives one branch west and one east to the
quarter points, and each quarter point drives the two column taps beside
it. The quarter points lie midway between the slices' clock pins and the
column taps stand at the pins' x position, so every path from the pin to a
column tap is 507 um long and has the same repeater count. No trunk wire
is longer than 80 um, which keeps its slew near 35 ps at SS.

Each column tap feeds the two slices of its column, through a clock buffer
at each slice's ``clk`` pin 28 um away, and the top registers of the column
(by x position, so the input stage, walker and dispatcher hang on column 0
and the output stage on column 3). Those registers get a local tree from
the tree builder behind a chain of delay buffers, sized so that their mean
arrival equals the slice pin arrival plus the slice's insertion from its
timing view (238 ps in the current view). The estimate at SS is about
370 ps at the column taps, 400 ps at the slice pins and 640 ps at the top
registers, much as in the one-sided distribution from the west edge (a
mean of 623 ps). What the H-tree gains is balance: every slice is clocked
at its column's latency by construction (the long feed of run r18 clocked
two slices 103 ps late), the ``s_hdr_`` and ``m_res_`` registers at the two
end columns see the same latency, and the paths between the slices and
their column registers share the whole trunk.

``cfg_clk`` climbs the channel beside the trunk through repeaters of its
own in the same windows, to the config clock mux at the channel's north
end. The mux's test input is fed from the trunk at the same height, so both
inputs of the mux arrive through the same repeater count and wire length.
Delay buffers follow the mux, ahead of the config unit's local tree, and
are added until the config registers' mean arrival equals the core
registers' mean at SS. In ``shift`` the mux passes ``clk`` through the same
delay buffers, so the config domain is clocked at the core clock's
latency in both modes, and the crossings keep their 840 ps in ``func``.
The delay buffers are cells only, while the trunk is partly wire, so at FF
the config registers sit about 40 ps before the core registers, and the
crossings from config to core get hold buffers for it.

Clock gating is used on each register bank with an enable: the context
state, the message schedule, the outer midstate holds, the ROB slot
metadata, the key read-modify-write register and the spine's pipeline
stages. Gates are the ``clock_gate`` wrapper (ICGx1, SE on ``scan_en``) or
gates inferred by Yosys.

Port budgets
~~~~~~~~~~~~

Outside delays are counted from the mean clock arrival. Each input of a
stream is registered at the port, with no logic between a port and its
register other than the load enable. The ``s_hdr_`` outputs come straight
from registers. The ``m_res_`` outputs come from the output stage's three
beat registers through a one-hot 3:1 multiplexer whose select is a
register (see "Output stage"). The inside figures are the nominal
delay allowed after the 25 ps uncertainty, a 35 ps setup or a 90 ps
clock-to-output, and the 5% derate on the data path. The 5% derate on the
port register's own clock path, about 25 ps at the top's latency, comes
off them too (for ``m_res_``, ``(840 - 380 - 25 - 24) / 1.05 - 90 = 301 ps``).

.. list-table:: Top ports
   :header-rows: 1

   * - Ports
     - Clock
     - Outside delay
     - Inside, before derate
   * - ``s_hdr_`` inputs, ``m_res_tready``
     - ``clk``
     - 340 ps
     - 419 ps to the register
   * - ``m_res_`` outputs, ``s_hdr_tready``
     - ``clk``
     - 380 ps
     - 324 ps from the register
   * - ``s_axil_`` inputs
     - ``cfg_clk``
     - 840 ps
     - 743 ps to the register
   * - ``s_axil_`` outputs
     - ``cfg_clk``
     - 840 ps
     - 686 ps from the register

``m_res_tready`` reaches only the output stage's control registers (the
read pointer, the occupancy, the valid register, the release decision and
the counter pulse, nine flops beside the east edge), and never the enables of its 649-bit beat registers.
Run r18 showed why: with the ready on the enables of 1,470 registers
through a buffer tree and hold cells, setup missed by 141 ps. The ``s_axil_`` ports come in from the south edge and reach
config through the channel between the middle slice columns, about one
slice height of wire, which the 686 ps easily covers.

The slice ports face registers of the spine. The broadcast stage registers
drive ``in_`` and ``key_``, the merge stage registers take ``out_``, and the
reset pipeline drives ``rst_n``. On the top's side an input of the slice
sees a register's clock-to-output of 90 ps and a buffered wire of less than
60 um (half the spine height and the spread of the pins along the edge),
about 160 ps after derate. An output sees the same wire and a setup, about
100 ps. The rest of a 300 ps outside delay covers the skew between the top's
clock at the stage register and the slice's clock at its port register.

.. list-table:: Slice ports
   :header-rows: 1

   * - Ports
     - Outside delay
     - Inside, before derate
   * - ``in_``, ``key_``, ``rst_n`` inputs, ``out_ready``
     - 300 ps
     - 457 ps to the register
   * - ``out_``, ``in_credit``, ``key_ready`` outputs
     - 300 ps
     - 400 ps from the register

The split is confirmed by flat timing of the top with the slice netlists in
place.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the config domain. Each
passes through a ``reset_sync`` wrapper, a two-flop synchronizer on the
reset's clock that carries both the assertion and the release. Only its
registered output is used, and all flops have a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. The core reset reaches the
columns through a pipeline of one register per column along the spine, west
to east, which resets that column's broadcast and merge stages and its two
slices, so no reset path crosses more than one column. The output stage at
the east end has a synchronizer of its own on ``rst_n``, so that
``m_res_tvalid`` falls two cycles after the assertion, as ``s_hdr_tready``
does at the west end. The two synchronizers can release a cycle apart, which
is harmless because no header enters the chain for at least 64 cycles after
the release.

After ``rst_n`` each slice clears the valid bits of its 64 TAG entries, one
per cycle, and then raises ``key_ready``. The top raises ``CORE_READY`` and
``s_hdr_tready`` when all slices are ready. ``CORE_READY`` and
``s_hdr_tready`` rise at most 100 ``clk`` cycles after release.

.. list-table:: Release of ``rst_n`` to ``CORE_READY``
   :header-rows: 1

   * - Step
     - ``clk`` cycles, at most
   * - Synchronizer
     - 2
   * - Reset pipeline to the slices
     - 4
   * - TAG clear
     - 64
   * - ``key_ready`` gathered along the spine and ``CORE_READY`` registered
     - 3
   * - Sampled on ``cfg_clk``
     - 2
   * - Total
     - 75

The bound of 100 cycles in "Interface", section "Resets", leaves 25 cycles.
The bench measures ``CORE_READY`` at release plus 73 cycles.

``CORE_RESET`` is a flop in the core domain. ``rst_n`` sets it, a write of 1
from software clears it, and ``cfg_rst_n`` leaves it alone. Software can
thus learn that the keys were lost even when the config domain was reset
as well.

A config reset alone leaves traffic and the key tables untouched. A key
write that has already been sent to the slices completes there, because the
core side of the key write broadcast is in the core domain.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must be held long enough for the synchronizer to capture it, for
all units of its domain to be in reset in the same cycle despite the skew
of the reset pipeline, and for the other domain to see it or to finish what
it has started.

.. list-table::
   :header-rows: 1

   * - Reset
     - Needed
     - Cycles needed
     - Minimum
   * - ``rst_n``
     - Synchronizer (2), reset pipeline skew (3), one ``cfg_clk`` edge for
       config to answer key writes with ``SLVERR`` (2)
     - 7 ``clk``
     - 16 ``clk``
   * - ``cfg_rst_n``
     - Synchronizer (2), a key write sent to the slices is applied within six
       ``clk`` cycles (3)
     - 5 ``cfg_clk``
     - 8 ``cfg_clk``

The minimum lengths are 1.6 to 2.3 times the cycles needed. The
testbench applies each reset at its minimum length, alone and together, and
in each cycle of a key write crossing between the clocks.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk`` at 0.840 ns, ``cfg_clk`` at 1.680 ns
     - 0
     - 0
   * - ``shift``
     - ``clk`` at 10 ns for all scan flops
     - free: 1 to shift, 0 for a capture edge
     - 1

In test mode the ``clock_mux`` wrapper puts the config domain on ``clk``, so
a shift has one clock. ``shift`` leaves ``scan_en`` free under the scan port
budget, so its paths through its tree to every SE pin and clock gate are
timed and its nets are judged for slew and capacitance. In each slice the
``scan_en`` pin feeds one buffer, and the tree is built from it. Scan is full. After floorplan an odb script swaps the
flops to SDFH cells, and the chains are stitched after global placement.
There are nine chains, one through each slice and one through the top. A
slice chain holds all flops of the slice, at least 7,000 at the planned
size, and one load takes at least 70 us. The first flop of a reset
synchronizer is not the last flop of a chain. SRAM enables are held off in
test mode, and scan leaves the memory contents unchanged.

Floorplan
---------

Top
~~~

The top is a rectangle. Four slices stand in the north row in R0 and four in
the south row in MX, with a horizontal spine of top logic between them and
channels of at most 12 um between neighbouring slices. The input stage,
walker and dispatcher sit at the west end of the spine, where ``s_hdr_``
and ``rst_n`` enter. The output stage sits at the east end, where
``m_res_`` leaves. The broadcast and merge stages sit under their slice
columns, and each stage-to-stage wire spans one column pitch. Config sits at
the middle of the spine above the south channel through which ``s_axil_``,
``clk``, ``cfg_clk``, ``cfg_rst_n``, ``test_mode`` and the scan ports enter
from the south edge. The clock trunk runs up the same channel (see "Clock
distribution").

.. list-table:: Horizontal wires along the spine
   :header-rows: 1

   * - Bus
     - Wires
   * - Broadcast beats (data, last, valid, slice select)
     - 517
   * - Broadcast job words and their valid
     - 161
   * - Merge beats (data, keep, user, last)
     - 649
   * - Merge handshake and insert reports
     - about 3
   * - Key write broadcast
     - 44
   * - Credits and ``key_ready`` returns
     - 16
   * - Total
     - about 1,390

The two streams account for about 1,350 of these wires. M4 and M6 give
``1 / 0.048 + 1 / 0.064 = 36.5`` horizontal tracks per um of spine height.
If half of them are left to the buses, the spine alone would have to be
about 76 um high. The reserved M6 bands over the two slice rows add about
``H / (3 * 0.064)`` tracks each for a slice of height *H*, about 625 each
for a slice 120 um high. With the bands the spine's tracks carry only
the remainder, and its height is set by its cells and by the connections to
the slice pins. The top floorplan run record gives the height chosen and the
routing overflow: the stream pins alone ask for 37.8 um, on which the first
global route overflowed along the spine, and the flow sets a floor of
54.0 um, on which it leaves none (run r17).

Slice
~~~~~

Each slice is a rectangle with all ``in_`` and ``out_`` pins on the edge
facing the spine (south in R0). The stream pins sit in the middle of that
edge and the ``key_``, scan, test and reset pins at its ends. At one pin
every second M5 track (96 nm) the 1,380 or so pins of the edge need about
133 um. The four fakeram7_64x256 stand along the far edge in two pairs, ROB
and key, each pair with its pin edges facing a channel of its interface
logic. TAG sits in the key channel. The four macros alone are 133 um wide,
and the channels add to that. The engines are placed in fences to the left
and right of the logic band, and the stream and ROB logic in its middle.

Outline
~~~~~~~

The outline is sized so that the final layout reads 54% utilization, counting
cells, taps and macros over the core, within one point. Scan swap, hold
buffers, clock tree and repair are added after synthesis, and the outline
is therefore sized for about 48% at synthesis with allowances for them.

.. list-table:: Allowances over the synthesized slice
   :header-rows: 1

   * - Allowance
     - Rule
     - Planned area
   * - Scan swap
     - Each flop grows from 1.08 um to 1.35 um (SDFHx1), at least 7,000 flops
     - 510 um\ :sup:`2`
   * - SRAM hold buffers
     - About five HB1xp67 (0.058 um\ :sup:`2`) on each of 1,092 macro inputs
     - 318 um\ :sup:`2`
   * - Clock tree and repair
     - 2 points of the core, the low end of the expected 2 to 5
     - 400 um\ :sup:`2`

The core area follows as ``A = (A_syn + A_macro + 510 + 318) / 0.52``, where
``A_syn`` is the synthesized cell area with taps and ``A_macro`` is 6,312
um\ :sup:`2` for the five macros. The two fixed allowances are 2.5 and 1.6
points of the planned core of about 20,000 um\ :sup:`2`. At that size the
macros take 31.6 points and the synthesized cells about 16.3, which is 48%
at synthesis and 54% after the allowances. The width is set by the macro row
and the pin edge, and the height is rounded up to an even number of 0.27 um
rows so that the MX copies keep their rails. The first synthesis and
placement record gives the synthesized area, the outline and the measured
utilization. When tree and repair take more than 2 points, the outline is
derived again from that record.

Reserved M6 band
~~~~~~~~~~~~~~~~

The top keeps one third of each slice's M6 tracks for its buses to the far
slices. M6 runs horizontally at a 64 nm pitch. The slice has ``H / 0.064``
M6 tracks and the top needs ``H / (3 * 0.064)`` of them, in a band along the
spine-facing edge that carries no slice signal on M6. The slice keeps a VDD
and VSS pair of M6 straps every 10 um in the band, with their V5 and V6
stacks, to avoid feeding its cells there by M5 alone. A pair of 0.288 um
straps with their spacing takes about 0.8 um, or 8% of the tracks. The band
depth is therefore ``d = H / (3 * 0.92) = 0.362 H``, rounded up to whole rows,
about 44 um for a slice 120 um high. The straps appear as obstructions in
the slice abstract, and the floorplan check in CI confirms that the band
leaves one third of the tracks free.

Power
-----

Signals use M1 to M6 in the slice and M1 to M7 in the top, and M8 and M9
carry power only. The slice grid has M1 and M2 rails, M5 and M6 straps that
are denser over the engine fences and reduced to the coarse M6 pairs in the
band, and M7 straps that are its power pins. The top grid has M8 and M9
meshes fed from a bump array at 50 um pitch that alternates VDD and VSS over
the whole die, and it connects to the M7 pins of each slice. The bump map is
a project file in ``power/``, and the top's sign-off power sources are
generated from it. One slice grid serves all eight sites, although the bumps
may fall at different places over each site.

IR budget
~~~~~~~~~

Static IR drop may be 3% per rail at 1.25 times the peak-workload power. The
drop scales with power, and the limit is therefore 2.4% at the measured peak
power. The drops of the two levels add, and the limit is shared as 0.6% in
the slice, measured from its M7 pins, and 1.8% in the top, measured from the
bumps to those pins. At a nominal 0.7 V these are 4.2 mV and 12.6 mV.

Without slice M6 in the band, a band 35 um deep fed by M5 alone drops about
18 mV (2.6%) at 1 W/mm\ :sup:`2` with stock M5 straps. The drop grows with
the square of the distance from the nearest feed. With a strap pair every
10 um no cell is more than 5 um from one, and the drop falls to about
``18 * (5 / 35)^2 = 0.37 mV`` (0.05%).

The peak workload keeps all contexts busy on sixteen-SID headers with
random addresses and keys, and the streams run as fast as the engines accept
headers. Its testbench run gives the activity for the power analysis. SRAM
power is taken as 2.5 mW per fakeram7_64x256 and 0.4 mW per fakeram7_64x28
at one access per cycle, scaled by the access rate of the peak run.

.. list-table:: Planned SRAM power per slice, peak workload
   :header-rows: 1

   * - Macros
     - Accesses per cycle
     - Power
   * - ROB low and high
     - 0.13 each (25 per 195 cycles)
     - 0.64 mW
   * - KEY_IN and KEY_OUT
     - 0.005 each (one per header)
     - 0.03 mW
   * - TAG
     - 0.005
     - 0.002 mW

IR figures that rest on these values are estimates. The measured rates and
the per-rail IR results are kept in the run records.

Size
----

The planned size is 26,000 placed instances per slice and 16,000 in the top,
224,000 in all. The locked cell limit of each level is twice its estimate.
``ENGINES`` is set after the first synthesis to 2 or 3, whichever gives a
placed count nearest 26,000, estimated from the synthesized count with scan,
hold buffers, tree and repair added and confirmed at placement. The choice
and the counts are kept in the first synthesis and placement record.

Measured figures
----------------

Cell counts, outline, utilization, band depth, spine height, slack and IR
come from runs. They are recorded in the run table and the run records in
``runs/``, and the figures above are planned values until then.
