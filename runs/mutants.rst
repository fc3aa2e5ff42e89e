Mutants
=======

The first mutants run (``signoff run signoff/ssf.toml --only mutants``, commit 9bbfa8a) caught 21 of
30 mutants over all modules, against the 26 that the check needs, and 17 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 268 s
            fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)

Each survivor pointed at behaviour that no run looked at closely enough.

====================================================  ============================================
Survivor                                              New bench case
====================================================  ============================================
every staging write also writes STAGE_ATTR            staging registers in every order, read back
owner bit of region 6 inverted                        a fixed owner in every region index
bit 26 of granule macro 1's write data inverted       every field value in each granule macro
``test_mode`` reset bypass stuck                      a reset under ``test_mode``
spare tag of the free-tag search not masked           fence with every tag busy in every role
every same-ID pair held (Device term stuck)           other-line and other-ID requests issue in 6
per-tag ID and Device bit written to the wrong tag    every tag in every hold role
round-robin of the B release cut at tag 64            at most 132 releases ahead of a ready B
====================================================  ============================================

The spare-tag survivors did not change allocation, as first thought. A free spare tag was counted as
busy in the fence snapshot, so ``FENCE_DONE`` never rose. The worst B wait on the RTL is 63 releases,
and the cut round-robin reached 394 to 680.

After the new cases both draws catch every mutant (30 of 30 and 20 of 20), and the twelve runs take
9.2 s of simulation together. Coverage with the new cases (commit 4f8f2ce) is 99.7% of lines and
99.2% of branches. The two lines left uncovered are the saturation of the unexpected-response
counter, which no run of under 40 s can reach.

Second draw after the kept take strobes
---------------------------------------

The draw follows the RTL's lines, so the kept take strobes and slot counts (commit b799ae0) gave a
new set of mutants. ``make mutants`` on that RTL with the old bench (the control draw shown)::

    PASS  mutants      2 of 2 items passed, 260 s
            note: survivor 110 (control): rtl/ssf_tagger.v:550: 'recent_high[index / 8] & recent_low[index % 8]'
            stuck at 0 as the condition of 'if (...) begin', in the logic of u_tagger.channel[1].tag_key

The survivor sits in the write pool's per-tag compare. The draw runs each mutant on one case, and
for this one it picked the hazards case, whose occupancy sweep covered only the read pool. A first new case (eight same-ID write pairs to one line with a write of another ID between
them) did not catch it, and it moved the hazards case's random traffic so that mutant 2 of the same
draw (``recent_conflict`` inverted in the write pool's ``kept_next``), which the old case had caught,
survived as well. That case was dropped for the two below.

=============================================================  ==================================================
Survivor                                                       New bench case
=============================================================  ==================================================
write pool: ``recent_conflict`` inverted in ``kept_next``      the hazards case sweeps the write pool's
                                                               occupancy as well as the read pool's
write pool: the per-tag store's write stuck at 0               the same hold with all but five to one tags busy
=============================================================  ==================================================

The occupancy sweep of the write pool does not catch the second survivor: the tags case, which runs
that sweep, passed with it by hand (``test=tags`` with ``+signoff_mutant=110`` on the draw's build).
The new case fails it::

    ERROR cycle 149756: mesh AW tag 62 issued while an older write of ID 20 (request 41412 tag 47
    addr 000000394000 cache 3) is outstanding: write request 41414 id 20 ...
    BENCH FAIL

With both cases, ``make mutants`` catches 30 of 30 and 20 of 20 again; the bench figures are
unchanged, and the hazards case runs 151,419 cycles (110,865 before).
