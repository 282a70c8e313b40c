Top placement and the core reset pipeline
=========================================

The first placement of ``wsf_top`` on its strip floorplan (656.1 x 131.2 um, banks R0, R0, MY,
MY, north channel 12.4 um, plain channels 10 um), with the bank's views from its placed
database, showed the core reset as the worst path. The fix was in the RTL.

Before
------

Scratch run of ``flow/top/floorplan.tcl``, ``power.tcl`` and ``place.tcl`` (8 threads) on the
RTL of ``af6ad84``::

  wsf_top place: slow corner WNS -247.4 ps, TNS -47688.4 ps (worst slack -247.4 ps)
  wsf_top global_route: slow corner WNS -585.6 ps, TNS -187676.2 ps (worst slack -585.6 ps)

``core_rst_n`` entered at the west edge with its 410 ps budget and reached every flip-flop
unregistered, including bank 3's pin 600 um away (-247.4 ps) and the recall-queue flip-flops
(-117.5 ps). Without the reset paths, the worst was the recall queue's round-robin pick into the
register files' read address (-42.5 ps).

Fix
---

Commit ``eb11b27``: the port flip-flops take ``core_rst_n`` directly, so no transfer is taken
or given from the first cycle of reset. Everything else takes a copy registered at the top, a
copy beside each bank and one inside it, and a drain counter holds ready low until the copies
have settled. The interface now requires a reset of at least 8 cycles. The round-robin pick
loads a held register that drives the read address.

After
-----

Scratch run of the same scripts on the RTL of ``eb11b27``::

  wsf_top place: slow corner WNS 0.0 ps, TNS 0.0 ps (worst slack 2.5 ps)
  wsf_top global_route: slow corner WNS -353.4 ps, TNS -41598.4 ps (worst slack -353.4 ps)

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - placed WNS / TNS (ps)
     - -247.4 / -47,688
     - 0 / 0 (worst +2.5)
   * - global route WNS / TNS (ps)
     - -585.6 / -187,676
     - -353.4 / -41,598
   * - core_rst_n to bank 3's pin (ps)
     - -247.4
     - +262
   * - recall-queue read address (ps)
     - -42.5
     - +516

After global route the worst paths were the register address through the read multiplexer to
the core-side read data under the 909 ps crossing bound (-353 ps), ``scan_in[13]`` to bank 3
(-276 ps) and the raw reset to the port flip-flops (-194 to -236 ps, with 748 ps of slew, since
nothing repairs after global route yet). Commit ``2ff5eb1`` takes the register access into
``core_clk`` flip-flops before decoding it. The scan pins and the post-route repair are flow
work that follows; the global route itself had no overflow.
