Routing trial on a stale netlist
================================

Run 5 took the flow through placement, the clock tree, global and detailed routing and the ECO stage
on the database left in the build folder by an earlier session. After the checkout was laid anew,
the source files were newer than that database, and the stages were marked current by date instead
of being run again. The logic checks of sign-off then showed that its synthesized netlist predated
ae57039 and 9bbfa8a: it still had 16 regions and a 3-bit write-queue pointer.

.. code-block:: text

   rtl: 5 of 778 outputs differ, 1,727 of 16,904 register next states differ
   gatesim: config: configuration read of 0210 returned 00000000 (resp 0), expected ... (resp 2)

None of its figures describe the frozen RTL, and run 6 repeats every stage from a fresh synthesis.
The run still served as a trial of the back-end stages.

========================  ==========  =================  =================  ===========================
Stage                     Run time    Setup SS WNS, TNS  Hold FF WNS, TNS   Other
========================  ==========  =================  =================  ===========================
placement, ideal clocks   2 min       +2.2, 0            -6.0 (ideal)       89,342 cells, SLVT 9.0%
clock tree                12 min      -22.5, -350        -27.4, -27         8,915 hold buffers
global route              18 min      -7.4, -21          -28.8, -200        overflow 0, 60% utilization
detailed route            54 min      -4.5, -11          -16.8, -33         0 violations after 34 passes
========================  ==========  =================  =================  ===========================

Detailed route ran at four threads, peaked at 16.9 GB and went from 27,343 violations to 80 in four
passes. The last three took 30 passes to clear. The trunk rule with the legal widths (0.12 um on
M5, 0.16 um on M6 and M7, double spacing) routed without a violation.

What it changed:

* The worst hold path after global route was ``scan_in[15]`` into the first flop of the
  ``cfg_clk`` chain. Its port was budgeted against ``core_clk``, and the divided clock arrives
  later, so the path needed about 330 ps at FF while setup at SS left only 56 ps above the
  nine hold buffers it already had. The ports of chain 15 are now budgeted against ``cfg_clk``.
* The M7 to M9 strap pairs started 5 um from the core's corner, which left the east 18.5 um and
  the north 20 um without M8 or M9. They are now centred on the core.
* Placement now buffers scan enable and gives each tie load its own tie cell. In this run that
  added 367 buffers on 26 nets and 867 tie cells.
