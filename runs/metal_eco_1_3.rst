Metal-only ECO rehearsal on the 1.3 flow, 1,200 MHz bank: failed
================================================================

The bank's rehearsal edits of release 1.2 (``metal_eco_dry_run.rst``), now committed as
``tests/cases/metal_eco_rehearsal_wsf_bank.txt``, were run on the 1,200 MHz bank of
``build/grade_1200`` (``42622cd``; its databases are byte-identical to those of the release
run of ``205acb8``, ``release_1_3.rst``), alone on the machine at 8 threads::

    make WSF_GRADE=1200 NUM_THREADS=8 metal-eco-wsf_bank \
      WSF_METAL_ECO_EDITS_wsf_bank=tests/cases/metal_eco_rehearsal_wsf_bank.txt

Result: **the stage stopped with 11 router DRC markers after 3 routing rounds** (detailed
route 13.6 min), so no changed database, views, GDS or sign-off followed. The top's
rehearsal and the 1,100 MHz rehearsal were not run.

The stage's own lines::

    wsf_bank metal eco: before setup 13.6 ps, hold 9.4 ps, 0 slew and 0 capacitance violations
    wsf_bank metal eco: 5 edits, 3 nets touched (1 new), 2 wires removed
    wsf_bank eco: round 1 stopped on u_queue.entry_rest\[301\]$_DFF_P_/SE, 288 wires removed within 3.0 um
    wsf_bank eco: round 2 stopped on u_queue.entry_rest\[15\]$_DFF_P_/SI, 191 wires removed within 3.0 um
    wsf_bank metal eco: 11 router DRC markers after 3 routing rounds, detailed route 13.6 min

The edits applied as in release 1.2 (the same synthesized names). Rounds 1 and 2 stopped on
DRT-1231 at scan pins of untouched flip-flops of the bank queue, and the access retry removed
the wires within 3 um of each. The 11 markers of round 3 lie at x 123.7 to 131.1 um, y 70.9 to
80.1 um, on M2 and M3, between nets none of which the edits touched: 6 end-of-line keep-outs
(``_04284_`` / ``_04301_``, ``_04129_`` / ``net2931``), 3 spacings of ``net2931`` to VSS and 2
shorts (``_00108_`` with ``u_queue.g_entry[3].u_entry_gate.enable``, VDD with ``net1141``).
They are the wires that the retry removed and the router laid again, not the change. The
1.2 rehearsal, on release 1.2's bank, met the same DRT-1231 once and routed clean in its second
round.

Open: the cause of DRT-1231 on untouched scan pins (listed in the README since 1.1), a retry
that frees fewer wires or routes more rounds, and the rehearsal at both levels and both grades
on the 1.3 flow.
