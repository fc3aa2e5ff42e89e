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

Not run: no tree was built with the larger lead, so its effect on the flop skew, the insertion and
the hold buffers at the SRAM inputs is not measured.
