r10: slice ECO and full sign-off
================================

The routed slice of r08 went through a full ``signoff run`` first, on a copy
of its database and GDS taken before any ECO (``-D build=build/hmac_slice_r08``).
That run ended ``SIGNOFF FAIL`` with 21 checks passed and these failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - What followed
   * - ``rtl``
     - 350 of 14,837 registers' next states differ, all fed by ten flops
       that synthesis replaced with a constant 1
     - Listed as retimed with their reasons; the check passes on the same
       netlist (7 of 7 items)
   * - ``structure``
     - ``out_user[71:68]`` constant
     - Listed as allowed constant outputs: the verdict codes fit in four bits
   * - ``electrical``
     - 58 pins over the 320 ps slew limit at SS, on the output stage's select
       nets; 91 ports wired straight to logic
     - Ports buffered and slew repaired in the ECO
   * - ``slack``
     - output setup -34.5 ps (``out_data[75]``, 52 endpoints), setup
       -12.0 ps (6 endpoints), hold -4.7 ps at FF (16 endpoints, SI pins)
     - Setup and hold repaired in the ECO
   * - ``clocks``
     - port skew 60.1 ps against 42 ps at SS, four key-store write-phase
       flops at 386.8 ps against a mean of 326.7 ps
     - Not fixed
   * - ``ir``
     - 1.16% on VDD and 1.25% on VSS against 0.6%, worst at the tag SRAM
       on the north edge
     - Not fixed
   * - ``record``
     - no row in ``runs/signoff.csv``
     - The final run records its figures

The ECO stage (``flow/hmac_slice/eco.tcl``) reads the routed database,
extracts it, buffers every port, repairs slew, setup and hold on the
extracted parasitics in both ``scan_en`` settings, and reroutes. A first
version rerouted only the nets of new or moved cells. Its removal loop found
no wire to remove, and legalization had moved 3,934 cells, so the version
that ran removes every signal wire and runs both routers again. A 15 ps hold
margin reached the buffer cap (``RSZ-0060``); 8 ps needed 240 buffers.
The reroute came out with 0 DRC markers, but the output stage's select path
got slower::

  routed:        hold WNS 4.5 ps at SS, -4.7 ps at FF with scan_en at 0, setup WNS -57.6 ps at SS
  after the eco: hold WNS 9.8 ps at SS, -12.0 ps at FF with scan_en at 0, setup WNS -114.9 ps at SS

Those figures come from the ECO session with both corners loaded. The worst
path runs from ``u_output/head[0]`` through five buffers and an AND2 of
182 ps to ``out_data[405]``: the head pointer selects one of eight slots
for all 649 output bits, and the port budget leaves 540 ps. Only a register
at the outputs fixes it, which is an RTL change to the output stage.

The final layout was finished from the ECO database by
``make -o slice-eco slice-finish SLICE_BUILD=build/hmac_slice_final``, so
that the top, which was placed meanwhile against the views of r08, kept its
inputs. It has 86,204 instances at 55.06% utilization and 21.0% SLVT.
