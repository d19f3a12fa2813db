.. ============================================================================
.. equiv_eco.rst  ECO netlists proved equal to the frozen netlists
.. ============================================================================

========================================================
Equivalence of the ECO netlists with the frozen netlists
========================================================

The final databases of the 1.2 GHz timing ECO were proved equivalent to the
frozen netlists and to the RTL at both levels with ``make equiv-eco``
(commit 9cf9be9). The inputs were the clean build of commit 72bbccc: the
bases of runs ring_stop-12 and ostracod_arb-10 and their ECO rounds, one
round on the stop and two on the top. The stop's round stood in that build
beside its base. The top's two rounds were made later in the same clone, at
commit 1b16447, on the base of 72bbccc. Every proof passed, and a copy of
each ECO netlist with one gate of another function was found different by
both proofs of its level.

1 Method
========

Each level gets two proofs, run one after the other with 4 threads, a 900 s
budget and 16 GB of memory. Both netlists of the frozen proof are written
from the final databases by ``scripts/write_netlist.tcl``, which leaves out
taps, fillers and decaps. The proofs are listed in the table below.

======  =====================  ======================  ========================================
Proof   Golden                 Candidate               Claim
======  =====================  ======================  ========================================
frozen  Base netlist, from     ECO netlist, from       Registers paired one to one by name and
        ``final.odb``          ``eco/final.odb``       equal from the first cycle, with no input
                                                       held, so scan mode and ``scan_out`` are
                                                       compared. No cell may be dropped and no
                                                       setting left to its default.
rtl     RTL reference, as      ECO netlist without     As ``make equiv``, with registers matched
        ``make equiv`` writes  ``scan_out``            by behaviour and ``scan_en`` and
        it                                             ``test_mode`` held at 0.
======  =====================  ======================  ========================================

The equivalence checker takes a gate netlist as its golden design when it is
given the cell libraries, so the ECO netlist is compared with the base's
netlist directly, not only through the RTL. At the top the eight stops are
black boxes in both proofs and are compared at their pins, so the ECO'd stop
is proved at its own level. The make variables ``EQUIV_STOP_BASE``,
``EQUIV_STOP_ECO``, ``EQUIV_ARB_BASE`` and ``EQUIV_ARB_ECO`` were set to the
clean build's folders, and ``EQUIV=build/h_equiv_eco`` put the outputs in
``build/h_equiv_eco/eco``. The targets read the databases as files and never
start a layout or ECO stage. With the top's ECO database still missing,
``make equiv-eco-ostracod_arb`` stopped on::

    FAIL: .../ostracod_arb/eco/final.odb is missing, run make eco-ostracod_arb first

The base databases read match, by SHA-256, the stamps (``eco/base.sum``)
that each ECO started from. Each ECO's ``final.odb`` is byte for byte its last
round's database. The RTL has not changed since 72bbccc.

2 Results
=========

``make equiv-eco`` passed both levels in 32 s of wall time, netlist writing
and RTL references included. The checker's figures for each proof are below.

============  ======  ===========  ==============  =========  ===========  ========
Level         Proof   Verdict      Compare points  Registers  Box pins     Time (s)
============  ======  ===========  ==============  =========  ===========  ========
ring_stop     frozen  equivalent   52,768          12,747     1,168        1.7
ring_stop     rtl     equivalent   2,072           12,747     1,168        12.5
ostracod_arb  frozen  equivalent   34,560          6,533      5,872        1.3
ostracod_arb  rtl     equivalent   8,712           6,533      5,872        12.3
============  ======  ===========  ==============  =========  ===========  ========

Registers are those of the ECO netlist. The frozen proofs compared every
register input, box pin and output port (686 outputs at the stop and 2,658 at
the top, ``scan_out`` included), and no point was found in one netlist only.
The target's own lines for the stop and then the top were::

    frozen: status 0 after 2 s
    rtl: status 0 after 13 s
    frozen: status 0 after 2 s
    rtl: status 0 after 12 s

The checker's verdict lines are kept in ``tools/log_excerpts.rst``.

The instance lists of the netlists differ as the round records count, as
shown in the following table.

============  ===============  ==============  =====  ==================
Level         Base instances   ECO instances   Added  Cell changed
============  ===============  ==============  =====  ==================
ring_stop     45,336           45,374          38     9 (sizes)
ostracod_arb  47,034           47,143          109    239 (205 sizes,
                                                      34 Vt swaps)
============  ===============  ==============  =====  ==================

No instance was removed or renamed at either level.

3 Bad netlist
=============

``make test-equiv-eco-LEVEL`` turns the first AND2x2 of a copy of the ECO
netlist into an OR2x2 and passes only when both proofs end as a difference
(exit 1). It was run on both levels, and it passed on each. The results are
given in the following table.

============  ==========  ======  ========  ===========================================  ========
Level         Instance    Proof   Verdict   First difference                             Time (s)
============  ==========  ======  ========  ===========================================  ========
ring_stop     _38427_     frozen  differ    ``g_response[1].u_queue.u_sram.u_high``      1.9
                                            ``wen_in`` (16 points)
ring_stop     _38427_     rtl     differ    ``g_response[1].u_queue.u_sram.u_low``       46.1
                                            ``ren_in``
ostracod_arb  _26868_     frozen  differ    ``cfg_bvalid``                               1.4
ostracod_arb  _26868_     rtl     differ    ``cfg_bvalid``                               3.5
============  ==========  ======  ========  ===========================================  ========

The test itself was seen to fail on the stop with the cell left unchanged
(AND2x2 for AND2x2), where both proofs passed and the target stopped on
``FAIL: bad_frozen was not found different, status 0``. With a 1 s budget
both of the stop's proofs ended with no answer (exit 2), and ``make
equiv-eco-ring_stop`` failed on each.

4 Limits and what was not run
=============================

- The frozen proof pairs registers by name. On a copy of the stop's ECO
  netlist with one flop renamed it ended with no answer (exit 2), which fails
  the target, so an ECO that renames or merges a register has the rtl proof
  alone.
- Taps, fillers and decaps are not in either netlist, and the proofs say
  nothing about the supply wiring, which LVS and ``make
  check-grid-frozen-LEVEL`` cover.
- The rtl proof of the top does not look for glitches on clocks and resets or
  check the crossings between ``clk`` and ``cfg_clk``, as in ``make equiv``.
  The frozen proofs look for pulses on clocks and clears that the base
  netlist lacks, as a best-effort guard and not a sign-off of crossings.
- The frozen netlist is the one written from each base's final database. Its
  own proof against the RTL is ``make equiv`` on the base. The clean build's
  reports of it read equivalent at both levels, and it was not run again
  here.
- The proofs ran on the clean build only, not on ``build/ring_stop/eco`` or
  ``build/ostracod_arb/eco``. Sign-off's own equivalence check was not run on
  the top's ECO rounds.
