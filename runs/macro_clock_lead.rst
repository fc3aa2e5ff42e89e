Macro clock lead
================

The SRAM clock pins hang on the register tree and should run about 50 ps ahead of the flop mean, so
that the macros' 50 ps of input hold is mostly covered by the clock and their 218 ps of
clock-to-output starts early. Until now the clock check printed both means and left the lead to the
reader, while the README listed the lead among the own checks that pass. The check
(``scripts/clock_groups.tcl``) now judges it: the lead is the flop mean less the macro mean, both
taken at the mid-point of early and late arrival, and "about 50 ps" is read as 40 to 60 ps at each
corner. A lead outside that range fails ``make check-clock``, and with it ``make signoff``.

The planted-fault script gained a ``lead`` fault, which feeds every macro clock buffer straight from
the ``clk`` port. On run 46's clock-tree database the check reports it as it should:

.. code-block:: text

   lead SS clock_groups: macro lead 129.7 ps outside 40 to 60 ps
   fault lead  check clock_groups SS  verdict FAIL  expected "clock_groups: macro lead" seen yes
   OWN_CHECK_FAULTS PASS

On run 48's final database with its extracted parasitics, the lead passes at SS and misses at FF:

.. code-block:: text

   SS       lead     50.2 ps ahead of the flop mean (40 to 60)
   CLOCK_GROUPS PASS
   FF       lead     36.7 ps ahead of the flop mean (40 to 60)
   clock_groups: macro lead 36.7 ps outside 40 to 60 ps
   CLOCK_GROUPS FAIL

=======================  ============  ============
Measure (run 48)         SS            FF
=======================  ============  ============
flop mean                268.1 ps      180.5 ps
macro mean               217.9 ps      143.8 ps
lead                     50.2 ps       36.7 ps
verdict (40 to 60 ps)    pass          miss
=======================  ============  ============

Cause
-----

The tree stage aims the macros at 50 ps ahead of the flop mean at SS, the corner it builds in, by
feeding each macro's clock buffer from an earlier tree net. The lead is therefore made of buffer
delay, and that shrinks with the rest of the tree at FF (the flop mean falls to 0.67 of its SS
value, the lead to 0.73). A lead made of cells cannot hold 50 ps at both corners, but one of about
57 ps at SS would keep FF above 40 ps.

That lead costs setup into the macros at SS. A timing session on run 48's final database with both
extractions read gave these worst paths:

.. code-block:: text

   setup SS into macro inputs
   u_rob.u_rob_ram_b1_0.g_macro.u_macro/ren_in (fakeregfile_128x64) 1033.28 1020.72   12.56 (MET)
   setup SS from macro outputs
   u_check.stage3_field[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1121.60  927.05  194.55 (MET)
   hold FF into macro inputs
   u_wbuf.u_wbuf_ram_4.g_macro.u_macro/raddr_in[2] (fakeregfile_64x64)  221.14  240.09   18.95 (MET)

The worst path into a macro starts at the ``rp_rready`` input, whose budget is counted from a port
register's clock, and ends at a reorder-buffer SRAM's read enable with 12.6 ps. Seven more ps of
lead at SS would leave it about 5.6 ps, while the read paths out of the macros keep 194 ps and hold
into them 19 ps at FF. The lead at FF is left as it is, and listed as a miss of the own check with
this cause. These paths rest on the macros' typical-only timing views, so their figures are
estimates.

A larger target
---------------

One tree was built with the larger lead, from run 46's placement (the same database that the flow
of this commit places, with the same global placement log), with the macro target of the tree stage
at 57 ps ahead of the flop mean in place of 50 ps. The clock check read both tree databases on
placement estimates:

=======================  ======================  ======================
Tree stage (estimates)   target 50 ps (run 46)   target 57 ps (trial)
=======================  ======================  ======================
lead, SS                 44.4 ps                 47.8 ps
lead, FF                 32.1 ps                 34.1 ps
flop skew, SS / FF       82.6 / 75.6 ps          81.7 / 75.3 ps
latest flop, SS          410.6 ps                410.6 ps
=======================  ======================  ======================

Seven ps more target moved the macros only 3.4 ps at SS and 2.0 ps at FF, because each macro buffer
takes a whole tree net, chosen by arrival and by distance at 0.5 ps a micron, and the nets near the
macros are few. Run 46's lead grew by 5.7 ps at SS and 4.4 ps at FF from the tree stage to the
extracted final route, so the trial would end near 38.5 ps at FF, still short of 40 ps, and 53.5 ps
at SS. Its global route was stopped, since the tree did not reach the range at FF.

Not run: no tree with a lead of 40 ps or more at FF has been built, so the cost to the skew, the
insertion and the setup into the SRAMs is an estimate from the paths above.
