r13: slice, second ECO on the rerouted layout
=============================================

The eco database of run r11 (``5_eco.odb``, the layout whose sign-off had
missed setup by 23.2 ps and failed port skew and clock slew) was taken
through the new ``eco_timing`` stage of commit c988baf, then finished (fill,
GDS, abstract, timing views) and signed off in full with ``--record``
(``signoff run signoff/hmac_slice.toml -j 6 --out
build/signoff/hmac_slice_r13 --record``). Stages before the eco were not
run again.

The stage
---------

On extracted parasitics of the r11 eco layout the stage

- gives the register pins on a clock net that also drives tree buffers a
  BUFx12f of their own, fed one level up, where a pin of that net is over
  the tree's 60 ps limit at SS. These are the registers that the clock tree
  stage had moved one level up;
- moves a port register more than 30 ps behind the port registers' mean
  one level up, only where the net above is within 40 um and carries fewer
  than four registers;
- repairs slew, setup with 10 ps in hand and hold with 8 ps, on both scan
  enable values;
- legalizes only new and resized cells, renews the global routes of the
  changed nets, and routes every net again along its guide.

Its report (``reports/eco_timing.rpt``)::

  before: setup WNS -23.2 ps, TNS -459.2 ps at SS; hold WNS 14.2 ps at SS, 1.5 ps at FF with scan_en at 0
  clock slew: clknet_2_2_0_clk_regs (89.2 ps at SS) gave 4 register pins to clock_split_021812, fed from clknet_1_1_0_clk_regs
  clock slew: clknet_2_1_0_clk_regs (102.9 ps at SS) gave 1 register pins to clock_split_121813, fed from clknet_1_0_0_clk_regs
  clock slew: clknet_2_0_0_clk_regs (107.5 ps at SS) gave 21 register pins to clock_split_221814, fed from clknet_1_0_0_clk_regs
  port register u_key_store/tag_write_data\[8\]$_SDFF_PN0_: 38.4 ps late, 60.6 um from clknet_2_2_0_clk_regs with 2 registers, not moved
  port registers: 2565, mean clock 387.0 ps at SS, 0 moved
  reroute: 567 cells changed on 1443 nets, 80484 routed nets opened again along their guides
  after: setup WNS 1.1 ps, TNS 0.0 ps at SS; hold WNS 12.7 ps at SS, -4.9 ps at FF with scan_en at 0, 15.2 ps at SS, -4.9 ps at FF at 1
  0 DRC markers, 0 antenna violations, 1 detailed route runs

Setup repair resized 37 cells (24 of them threshold swaps) and cloned one;
hold repair added 89 buffers. The detailed route along the old guides took
36.5 minutes on 8 threads after 4 minutes of pin access.

A first attempt reopened only the 1,443 changed nets and left every other
wire in place. The detailed router's first pass then ended with 3,951,297
markers over the whole block, so it was stopped; the stage now removes
every signal wire and keeps the guides.

Sign-off
--------

``SIGNOFF FAIL``: 25 checks pass, ``slack`` is open and ``clocks`` fails.

- ``slack``: setup passes in every mode and corner (+1.1 ps at SS, the eco's
  figure to the tenth). Hold misses by 4.9 ps at FF in both modes on five
  scan inputs of the reorder buffer (``u_rob/slot_done[2]`` to
  ``u_rob/slot_done[1]/SI`` the worst), which the reroute moved from the
  8 ps margin; the eco's own extraction read the same -4.9 ps.
- ``clocks``: every measured item passes (port skew 37.9 ps against 42 ps,
  clock slew at most 58.4 ps against 60 ps at TT), and the check fails only
  because its pending row, made obsolete by this run, was still listed.
- ``ir`` 0.49% on the worse rail, ``power`` 22.95 mW, utilization 54.60%,
  DRC, LVS, routing, electrical and every other check pass.

The finish report counts 82,898 instances (79,239 cells, 3,654 taps,
5 macros) and 17,229 SLVT cells, 20.8% of instances. The three view
sessions, whose constraints leave out ``set_driving_cell``, read setup
+127.2 ps at SS and hold down to -50.3 ps at FF on SRAM enables and scan
inputs; those figures are not sign-off's and were not compared with it.

Not run
-------

- The own checks (scan shift, SLVT share, clock slew) were not run on this
  layout.
- The top was not rebuilt on these views.
