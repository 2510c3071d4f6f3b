Design review
=============

Each finding below is a failing case worked through the architecture and
the requirements before design work. Findings DR-1 to DR-8 concern the whole
plan and R2-1 to R2-4 the reset and credit scheme. The architecture was
changed for each finding as listed, and "Specification" and "Interface"
describe the result. Bench runs are named by their ``+test`` argument.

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
