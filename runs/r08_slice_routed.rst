r08: first routed slice
=======================

The slice was rebuilt from synthesis on the committed scripts (commits
d85a301 to c1dcdf0) in the default build folder and taken through the clock
tree, global route, detailed route, fill, GDS and the routed views. Two
causes found in run r06 were fixed first.

Detailed route near the pins
----------------------------

Run r06's detailed route held about 200 violations from iteration 13 on and
jumped to 2,345 at iteration 25. Its marker file at iteration 20 put 223 of
243 markers inside x 50 to 70 um and y 0 to 10 um, on M2 to M4, with the
input bus among the sources::

  violation type: Short
    srcs: net:in_data[352] net:in_data[354]
    bbox = (57.9190, 0.4860) - (58.0190, 0.5040) on Layer M2

The input beat flops of the ROB were packed against the pin row, where every
other M5 track carries a pin. The floorplan now puts a soft placement
blockage over the 12 rows under the middle pin row, which keeps global
placement out and lets repair buffers in. Placed setup slack was +12.7 ps,
against +18.8 ps in r07 without the blockage.

Hold repair with scan_en
------------------------

The clock tree stage of r06 left ``scan_en`` free for its hold pass. In this
run's first attempt that pass stopped at -53.4 ps at SS with
``RSZ-0064 Unable to repair all hold checks within margin``: with the case
lifted, every SE pin gets a hold check from the ``scan_en`` port, which
neither mode times. On the same database the SI hold checks read -53.8 ps
at FF with ``scan_en`` at 0 and +6.1 ps at 1, because the scan flop's SI
check depends on SE. Hold is now repaired with ``scan_en`` at 0, then at 1,
never free. After the first pass 171 SI pins were still short, all where the
chain crosses between clock-gate branches about 86 ps apart, because their
chain driver also feeds logic and the repair stopped at one buffer. Each such
pin now gets a buffer of its own before the pass is repeated.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (WNS / TNS)
     - Hold func (SS / FF)
     - Hold shift (SS / FF)
     - Instances
     - Other
   * - Placement
     - +12.7 / 0 ps
     - ``-``
     - ``-``
     - 68,571
     - 50.75% of 34,241 um²
   * - Clock tree
     - +1.8 / 0 ps
     - +22.0 / +9.5 ps
     - +31.8 / +10.2 ps
     - 84,220
     - 11,095 + 170 + 3,040 hold buffers in the func passes, 2 in shift
   * - Global route
     - -27.3 / -309.9 ps
     - +20.1 / +9.6 ps
     - +34.7 / +10.3 ps
     - 85,302
     - 0 overflow, 34.9% use
   * - Detailed route
     - see the routed views
     - 
     - 
     - 85,302
     - 0 violations after 10 iterations, 35 minutes on 8 threads

Violations per detailed-route iteration, against r06::

  r08:  32741  6113  5141  296  66  32  32  1  1  0
  r06:  37821 10056  8733 2770 1949 1725 1533 1418 1232 1132 ... 219 at 21

The worst setup paths at global route are output ports (``out_data[75]``
-27.3 ps), whose 300 ps budget leaves the slice 540 ps less the clock's
spread. The clock tree spreads 161 ps at SS between the SRAM clock pins
(278 ps) and the key store flops (439 ps), and that spread is what costs
14,307 hold buffers. Neither is fixed in this run.
