Design review
=============

Each finding below is a failing case worked through the architecture and
the requirements before design work. Findings DR-1 to DR-8 concern the whole
plan and R2-1 to R2-4 the reset and credit scheme. R3-1 to R3-7 concern
three changes made after the first routed top (run r18): the top's clock
distribution, the config clock in ``shift``, and the registered-ready output
stage. The architecture was changed for each finding as listed, and
"Specification" and "Interface" describe the result. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 14 12

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - DR-1
     - With a header from column 0 followed in order by one from column 3,
       the column 0 slice pauses its output for ROB writes and stage 3
       fills the idle cycles with the second header ahead of the first
       header's last beat, which interleaves two headers on ``m_res_``.
     - High
     - A merge stage inserts the next header in order only after the
       previous header has passed it completely, or after the stage further
       east that holds it reports it inserted. Idle cycles are allowed and
       interleaving is not.
     - ``+test=backpressure``, ``+test=sustained``
     - Passes (bench at abded16)
   * - DR-2
     - A two-engine slice that synthesizes above about 28,500 cells makes
       the sizing rule choose one engine, which gives 24.75 cycles per
       four-SID header against 13, and the rule compared a synthesized count
       with a placed estimate.
     - High
     - ``ENGINES`` is 2 or 3, whichever is nearest 26,000 placed instances,
       estimated from the first synthesis with scan, hold buffers, tree and
       repair added and confirmed at placement.
     - First synthesis and placement record, ``+test=sustained``
     - Two engines, 12.37 cycles (runs r01, r02)
   * - DR-3
     - A header that looks up an entry partway through its 17 word writes
       finds the tag valid and hashes with a mix of old and new midstate
       words, or with the retired key when the tag was written first.
     - High
     - Each midstate word write clears the entry's valid bit in TAG in the
       same cycle, only a tag write sets it, and software writes the tag
       last. A lookup during an update gives ``UNKNOWN_KEY``.
     - ``+test=keyrace``, ``+test=cfg_reset``
     - Passes (bench at abded16)
   * - DR-4
     - With D clear, a header whose destination address no longer equals
       Segment List[Segments Left] passes, because the HMAC text does not
       contain the destination address.
     - Medium
     - The walker checks D, Segments Left and the destination address and
       gives ``DA_MISMATCH``. The TAG policy bit decides whether a key
       accepts D set.
     - ``+test=malformed``
     - Passes (bench at abded16)
   * - DR-5
     - Under a policy bit that allowed truncated HMACs, an HMAC TLV of
       Length 6 holds no HMAC bytes and passes with any key, and fields of
       one to seven bytes let one forgery in 256 or more pass.
     - High
     - The HMAC field must be 32 bytes (TLV Length 38) and any other length
       gives ``HMAC_LENGTH``. The policy bit now permits the D flag instead.
     - ``+test=malformed``
     - Passes (bench at abded16)
   * - DR-6
     - When both resets are released together, config answers a tag write
       with ``OKAY`` before the slices clear their tags, and the clear then
       erases the entry. With ``rst_n`` alone, key writes are accepted while
       the core is in reset and are lost without notice.
     - High
     - ``CORE_READY`` is low while ``rst_n`` is asserted and until all
       slices have cleared their tags. Key writes while it is low get
       ``SLVERR`` and change nothing, and ``CORE_RESET`` records the reset.
     - ``+test=core_reset``, ``+test=both_resets``, ``+test=registers``
     - Passes (bench at abded16)
   * - DR-7
     - The slice's power pins are its M7 straps. With no slice M6 in the
       reserved band the cells in a band about 35 um deep are fed by M5
       alone and drop about 2.6% against the slice's share of 0.6%.
     - High
     - The slice keeps coarse M6 strap pairs with their V5 and V6 stacks in
       the band, shown as obstructions in the abstract, and the band is made
       deep enough that the top still keeps one third of the M6 tracks.
     - Slice sign-off ``ir`` check on the peak workload, floorplan check in
       CI
     - Band passes the floorplan check. The ir check passes on the final
       layouts of runs r11 and r13 (worst rail 0.49% against 0.6%), after
       the tag SRAM got straps of its own. Runs r08 and r10 had failed at
       1.16% and 1.25%.
   * - DR-8
     - An outline sized at 54% from the synthesized netlist ends at 58 to 63%
       once the scan swap, the SRAM hold buffers, and the tree and repair
       cells are added.
     - Medium
     - The outline is sized for about 48% at synthesis with allowances for
       those additions, so that the final layout reads 54% within one point.
     - Floorplan check in CI, first synthesis and placement record
     - 54.57% on the final layout of run r11 and 54.60% on that of run
       r13, within the window, with the HB delay cells freed for hold
       repair. Run r10 had read 55.06%.
   * - R2-1
     - A reset asserted asynchronously reaches synchronous reset inputs at
       any point of the cycle, where the flops of one path can enter reset on
       different edges and the timing of the reset net is not checked.
     - High
     - The two-flop synchronizer carries the assertion as well as the
       release, and only its registered output is used.
     - ``+test=both_resets``, ``+test=cfg_reset``
     - Passes (bench at abded16)
   * - R2-2
     - With short headers and ``m_res_tready`` low, credits returned when a
       header left its slot let headers pile up in the skid buffers and merge
       stages uncounted, and the 64-entry order FIFO overflows.
     - High
     - A slice returns the credit when the last beat of a header is taken at
       ``out_``, and the top pops the order FIFO entry no later than that.
     - ``+test=short_headers``
     - Passes (bench at abded16)
   * - R2-3
     - When ``rst_n`` is asserted in the middle of a header, the beats that
       the parser sends after the release would be taken as a new header,
       and a result cut by the reset reaches the receiver without its last
       beat.
     - Medium
     - Settled as an integration rule, because the block cannot tell the
       rest of an old header from a new one. The parser restarts with a
       first beat after ``rst_n`` and the receiver discards a partial result.
     - ``+test=core_reset``
     - Passes (bench at abded16)
   * - R2-4
     - With ``CORE_RESET`` in the config domain, a config reset during or
       after a core reset clears the flag, and software is not told that
       the keys were lost.
     - Medium
     - ``CORE_RESET`` is kept in the core domain. ``rst_n`` sets it, only a
       software write of 1 clears it, and ``cfg_rst_n`` leaves it alone.
     - ``+test=cfg_reset``
     - Passes (bench at abded16)
   * - R3-1
     - The port channel is kept free of logic except 20 um at each end, so
       the trunk would span at least 157 um without a repeater, with an
       estimated 86 ps of slew at SS on M7 against the 60 ps limit, and
       ``cfg_clk`` crosses the same span.
     - High
     - The channel's keep-out leaves two windows of two rows, at a third and
       two thirds of its length, for a repeater of the trunk and one of
       ``cfg_clk`` each, so no clock wire there is longer than 80 um.
     - Clock tree stage report (trunk arrivals), clock slew at sign-off
     - Trunk and config repeaters 29 to 33 ps a stage at SS, both chains 127 ps at the channel's top (run r19, clock tree stage), 127.4 and 128.4 ps in run r25; on run r28's finished layout sign-off's clock slew is 67.1 ps at TT on 6 register file clock pins (limit 60) and within the limit on every trunk and config repeater pin
   * - R3-2
     - Each path from the pin to a column tap is 507 um, not 470 um, and
       needs eight repeaters, so the taps sit near 370 ps at SS and the top
       registers near 640 ps, not 480 ps: no lower than before.
     - Low
     - The figures are restated, and the plan claims balance, not lower
       latency, as the gain.
     - Clock tree stage report (column means, slice pins)
     - Taps 373 to 379 ps, slice pins 401 to 405 ps, column means 654 to 657 ps at SS (run r19, clock tree stage); taps 370.5 to 381.0 ps, slice pins 398.0 to 405.0 ps, column means 627.6 to 650.5 ps (run r25)
   * - R3-3
     - The config clock's delay buffers are matched at SS only. Cells scale
       by about 0.49 from SS to FF and the partly wire trunk by 0.59, so at
       FF the config registers are about 40 ps early and the crossings from
       config to core lose that much hold.
     - Low
     - The offset is stated, and hold repair at FF covers the crossings.
     - Hold at FF at sign-off (slack check)
     - Fails by 2.4 ps: on run r28's finished layout, with the rewritten slice views, sign-off's worst hold at FF in ``func`` is such a crossing, ``u_axil_slave``'s ``counter_clear`` into a scan input of ``g_merge[0]`` (4 endpoints miss)
   * - R3-4
     - Fed from the trunk, the config clock mux's test input arrives at
       about 150 ps, so in ``shift`` the config registers would sit about
       390 ps before the core registers (hold about -346 ps at SS on key
       writes and the counters), the old fault in the other direction.
     - High
     - ``cfg_clk`` climbs the channel through repeaters matched to the
       trunk's, the mux sits at the channel's north end with its test input
       on the trunk at the same height, and the delay buffers follow the
       mux, so both modes reach the config registers through the same
       stages.
     - Clock tree stage report (config registers in ``shift``), hold in
       ``shift`` at sign-off
     - Config registers 646 ps against a core mean of 610 ps in shift before repair, on the trunk one window below the mux (run r19, clock tree stage), 648.3 against 600.1 ps in run r25; sign-off's hold in ``shift`` on run r28's finished layout: -0.7 ps at FF on a core path (``u_output_stage`` into a scan input of ``g_merge[2]``), none on the config registers; shift port skew 120.0 ps (limit 500)
   * - R3-5
     - A release decided from the registered occupancy alone ignores a beat
       released in the cycle before. With ready falling in cycle 6, the beat
       released at an occupancy of 2 lands on a full stage and is lost; a
       random ready lost 7,016 beats in 100,000 cycles of a model.
     - High
     - A beat is released only while the occupancy after this edge plus the
       beat already in flight is at most two.
     - ``+test=backpressure`` (stall in each beat of a header)
     - Passes: 108 of 108 stall positions held (bench at 868efad)
   * - R3-6
     - In steady state the entry that the read pointer moves to is written
       on the same edge. If ``m_res_tvalid`` takes that entry's registered
       state, it reads empty for a cycle and the stage passes 3 beats in 4.
     - Medium
     - ``m_res_tvalid`` takes the next entry's state including a beat that
       lands on that edge, which is known a cycle ahead.
     - ``+test=sustained`` (``packet_interval_cycles``)
     - Passes: 12.37 cycles per header (bench at 868efad)
   * - R3-7
     - The inside port figures derate the data path only. The port
       register's clock path at about 640 ps costs another 24 to 32 ps, so
       ``m_res_`` has 301 ps from the register, not 324 ps.
     - Low
     - The figures state the clock path's derate. The multiplexer path
       (about 317 ps at SS, estimated) still fits.
     - Port setup at sign-off (``output_setup``)
     - Fails: output setup -179.2 ps at SS on run r28's finished layout (``read_select`` to ``m_res_tdata[256]``), -82.3 ps on its routed layout before the ECO; the multiplexers sit 130 to 230 um from the east-edge ports
